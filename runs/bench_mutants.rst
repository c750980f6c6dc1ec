Mutants and coverage of the testbench
=====================================

We ran the function checks with mutants and coverage on the RTL of this
commit::

    signoff run signoff/par.toml --only lock,design,bench,coverage,mutants -j 8

.. list-table::
   :header-rows: 1

   * - draw
     - all modules
     - control logic
     - lines
     - branches
   * - default, first bench
     - 28 of 30
     - 18 of 20 (two survivors over both parts)
     - not run
     - not run
   * - default, bench with the rate check
     - 30 of 30
     - 19 of 20
     - 100%
     - 100%
   * - ``--seed 2``
     - 30 of 30
     - 20 of 20
     - 100%
     - 100%

The first bench left two survivors. The tool's lines were::

    note: survivor 21 (all): rtl/par_rob.sv:101: bit 5 of 'read_pointer + 6'd1' inverted, in the logic of u_rob0.source_last_flit
    note: survivor 109 (control): rtl/par_xbar.sv:152: '|request[o]' stuck at 1, in the logic of u_xbar.g_output[0].u_icg.en

Survivor 21 delays the reorder buffer's move to the next source after some
records, and cost the workload only 2.000 to 1.992 primitives per cycle,
still above the limit. ``+test=batch_end`` now ends with a rate check taken
from the throughput rules: traffic for one raster at a time, one primitive a
batch so that the reorder buffer changes source after every record, region
pointers wrapping, and runs of batches with nothing for the raster. Each
record is allowed two cycles and each empty batch one. The RTL meets the
allowance exactly (92 descriptors in 184 cycles at every raster); the mutant
took 207 cycles and is now caught by that run.

Survivor 109 holds the enable of the clock gate of output 0's crossbar
registers high. Those registers then also load in cycles in which output 0
sends nothing, and the reorder buffer reads them only while their valid bit
is high. No port can see it. A side-by-side simulation of the RTL and the
mutant over the twelve runs and five more seeds found the register different
in 81 to 3,762 cycles a run, never while valid was high, and no output
different in any cycle. It is kept as a known survivor: an equivalent mutant
that the tool's proof did not settle within its time, with no test that could
catch it.

The ordering model's counterexamples are replayed at full size at the end of
``+test=credits`` (the S1 deadlock traffic and the two overflow cases),
``+test=batch_end`` (a batch ending on a unicast PRIM) and ``+test=bank``
(a free while all slots are free). Each replay was seen to fail on a scratch
copy of the RTL with the matching rule broken.

Clock gate check
----------------

Survivor 109 shows only at the clock gate, so we now check the gates
themselves. The specification opens every clock gate for its functional
enable or its unit's reset. Out of reset, a gate of a crossbar output or a
reorder buffer may therefore open only for work that the links have
delivered, as below.

.. list-table::
   :header-rows: 1

   * - gates (32 in all)
     - rising edges allowed out of reset
   * - crossbar output ``r``
     - two for each PRIM copy taken for raster ``r``
   * - reorder buffer ``r``, RAM write and RAM read
     - two for each PRIM copy taken for raster ``r``
   * - reorder buffer ``r``, header register
     - one for each PRIM copy taken for raster ``r``
   * - reorder buffer ``r``, boundary queue of source ``s``
     - one for each batch end taken from source ``s``

The check decodes the transfers on the ``geo`` links and compares the
allowance with the gated clock's edges in every cycle. An edge beyond the
allowance fails the run in the cycle it appears. Cycles from the first with
``rst_n`` low to the fifth rising edge that samples it high again are left
out on both sides. A mutant that holds one of these gates open in every
cycle fails in the first cycle out of reset, when nothing has been allowed
yet.

The sign-off rules keep the design's bench at the ports, since the design
check rejects any name inside ``dut`` and the netlist simulations reuse the
bench. The check is therefore in ``tb/par_tb_gate_check.sv``, bound into
``par_tb``, and runs as a second bench (``[[extra_bench]]`` in
``signoff/par.toml``) with ``+test=workload`` and ``+test=credits +seed=5``.
It counts for coverage and mutants but not at a release. A ``gatesim`` run
on the synthesized netlist built and ran only the design's bench. The mutant
netlists flatten the ``par_icg`` wrappers, so the edges are counted at the
kit cell inside each wrapper, found by its instance path. A path that
matches no cell or two cells fails the run, which we saw once with a
misspelt gate name.

On the RTL both runs meet the allowance exactly. The workload gives 2,048
edges at each crossbar output and RAM port, 1,024 at each header register
and 32 at each boundary queue. We also ran the tool's netlist of mutant 109
by hand with the counts printed. The gate of crossbar output 0 opened in
2,132 cycles against 2,048 allowed in ``+test=workload``, and in 3,729
against 1,334 in ``+test=credits``, where raster 0 is held not ready for
500 cycles. The tool's lines before and after::

    note: survivor 109 (control): rtl/par_xbar.sv:152: '|request[o]' stuck at 1, in the logic of u_xbar.g_output[0].u_icg.en

    109,control,caught,par_tb.test=workload,"rtl/par_xbar.sv:152: '|request[o]' stuck at 1, in the logic of u_xbar.g_output[0].u_icg.en"
    BENCH FAIL cycle 17: crossbar output 0: clock gate open in 1 of the cycles out of reset, the traffic taken allows 0
    PASS  mutants      2 of 2 items passed, 284 s
            note: all: 100.0% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release

We ran the same command as above, at ``-j 8``, once for each draw. The
first row is the configuration without the second bench, run on a copy of
the tree without the lock check.

.. list-table::
   :header-rows: 1

   * - draw
     - all modules
     - control logic
     - lines, branches
     - wall time
   * - default, design's bench alone
     - 30 of 30 (2 proved equivalent)
     - 19 of 20 (survivor 109)
     - 100%, 100%
     - 3 min 24 s
   * - default, with the clock gate check
     - 30 of 30 (2 proved equivalent)
     - 20 of 20
     - 100%, 100%
     - 4 min 51 s
   * - ``--seed 2``, with the clock gate check
     - 30 of 30 (2 proved equivalent)
     - 20 of 20 (1 proved equivalent)
     - 100%, 100%
     - 4 min 23 s

Mutant 109 is the only one of either draw that the second bench caught
alone. The extra time is mostly its two Verilator builds, for coverage and
for the mutants. Its two runs take about 0.2 s each, and the design's twelve
runs still take 2.1 s together.

Later runs: ``make check`` on a clean clone of commit 4b42f5d passed its
five steps in 871 s, and the closing ``make signoff`` at the same commit
(``runs/signoff_closing.rst``) caught 30 of 30 and 20 of 20 mutants and
passed ``gatesim`` on the final netlist, which runs the design's bench only.
The release run (``make signoff SIGNOFF_FLAGS=--release`` at commit
8faea6d, ``runs/release_1.0.rst``), where the second bench does not count,
caught 30 of 30 mutants (2 proved equivalent) and 19 of 20 control
mutants, 100% and 95% against 85% and 70%; mutant 109 survived there, as
the design's bench alone does not observe the clock gates.
