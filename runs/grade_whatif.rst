What-if timing of release 1.2 at 869 ps
=======================================

Before any change to the flow for the 1.15 GHz grade, we timed release
1.2's final database (the viewport_clamp ECO's, ``build/viewport_clamp/final``
of the development build, whose DEF and netlist equal the 1.2 release run's)
with the grade's constraints: gclk at 869 ps, the port budgets of the
grade's limits (433.2, 331.8 and 391.7 ps), the same uncertainty, derates
and exceptions. Setup was timed at SS with the routed SPEF and propagated
clocks, in both modes, by ``make grade-whatif``
(``flow/scripts/path_classes.tcl``).

The script sorts every timed endpoint's worst path into a class. A path
that starts at an input or ends at an output belongs to that port's
interface, then a path that starts or ends on a RAM pin to the RAMs, and
every other path to the unit of its capturing register. In the table,
launch is the arrival at the start point (the clock arrival for a register,
the clock reference plus the input delay for a port), and cells and wire
split the rest of the worst path's delay.

Functional mode
---------------

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - violating
     - worst (ps)
     - TNS (ps)
     - launch (ps)
     - cells (ps)
     - wire (ps)
     - cell stages
   * - ras inputs (``ras{r}_ready``)
     - 648
     - 4
     - -3.9
     - -9.1
     - 737.3
     - 327.6
     - 13.9
     - 11
   * - reorder buffer
     - 2,652
     - 0
     - 124.4
     - 0
     - 381.1
     - 576.8
     - 20.6
     - 18
   * - input-unit records
     - 4,379
     - 0
     - 155.7
     - 0
     - 389.3
     - 420.6
     - 17.8
     - 12
   * - ras outputs
     - 644
     - 0
     - 159.8
     - 0
     - 402.7
     - 128.8
     - 18.6
     - 4
   * - rst_n (set_max_delay)
     - 1
     - 0
     - 165.8
     - 0
     - 0.0
     - 19.6
     - 1.9
     - 1
   * - geo inputs
     - 292
     - 0
     - 173.0
     - 0
     - 737.3
     - 178.3
     - 3.1
     - 8
   * - join queues
     - 15,295
     - 0
     - 192.0
     - 0
     - 409.1
     - 366.4
     - 94.4
     - 9
   * - attr inputs
     - 40
     - 0
     - 190.1
     - 0
     - 737.3
     - 143.0
     - 17.4
     - 5
   * - scan outputs
     - 32
     - 0
     - 193.4
     - 0
     - 443.5
     - 69.6
     - 3.3
     - 1
   * - crossbar arbitration and queues
     - 990
     - 0
     - 198.8
     - 0
     - 383.0
     - 465.3
     - 35.5
     - 12
   * - scan inputs
     - 32
     - 0
     - 220.5
     - 0
     - 737.3
     - 119.2
     - 2.9
     - 5
   * - attr outputs (read data)
     - 516
     - 0
     - 234.1
     - 0
     - 397.1
     - 112.2
     - 7.9
     - 2
   * - RAM inputs
     - 872
     - 0
     - 253.5
     - 0
     - 381.1
     - 404.1
     - 22.5
     - 10
   * - geo outputs
     - 4
     - 0
     - 257.2
     - 0
     - 382.0
     - 63.3
     - 7.4
     - 2
   * - vtx inputs
     - 516
     - 0
     - 290.6
     - 0
     - 635.9
     - 154.1
     - 2.2
     - 7
   * - bank writer
     - 6,939
     - 0
     - 298.6
     - 0
     - 402.5
     - 234.5
     - 40.1
     - 5
   * - vtx outputs
     - 4
     - 0
     - 322.0
     - 0
     - 376.1
     - 74.8
     - 38.3
     - 2
   * - RAM reads
     - 2,816
     - 0
     - 412.5
     - 0
     - 533.2
     - 0
     - 127.7
     - 0
   * - reset synchroniser
     - 36
     - 0
     - 435.0
     - 0
     - 376.6
     - 152.9
     - 120.8
     - 4

In all, 36,708 endpoints are timed in functional mode and 4 fail, all of
them ``ras3_ready`` to descriptor registers of bank writer 3, with a worst
slack of -3.9 ps and a TNS of -9.1 ps. The next class, the reorder buffer's
bound counters, has 124 ps to spare, and every internal class keeps more
than 120 ps. The 74 ps that the grade takes from the period therefore falls
on no internal path of release 1.2's layout, and the port budgets, which
shrink by 37 ps on inputs, leave every port class but ``ras`` inputs with
more than 150 ps.

Shift mode
----------

All 54,124 endpoints meet setup at 5.0 ns. The worst, ``scan_en`` to an SE
pin of join unit 3's descriptor register, has 165.6 ps to spare.

The worst path
--------------

The failing path runs from ``ras3_ready`` through the bank writer's queue
pop into the load enable of the descriptor register (lines from the
report, ps)::

    433.2  737.3 ^ input external delay
     19.5  758.3 ^ hold14559/Y (BUFx2_ASAP7_75t_L)
     18.8  777.1 ^ hold3575/Y (BUFx2_ASAP7_75t_L)
     21.0  798.1 ^ input336/Y (BUFx2_ASAP7_75t_L)
     24.1  822.2 ^ hold3576/Y (BUFx2_ASAP7_75t_L)
     16.5  838.7 v u_bank3._2365_/Y (NOR2x1_ASAP7_75t_L)
     38.7  877.3 v u_bank3._2366_/Y (OR3x1_ASAP7_75t_L)
     26.2  903.5 v u_bank3._2367_/Y (BUFx2_ASAP7_75t_SL)
     39.8  943.3 v u_bank3._2459_/Y (BUFx2_ASAP7_75t_SL)
     48.7  992.0 v u_bank3._2504_/Y (BUFx2_ASAP7_75t_SL)
     52.8 1044.9 ^ u_bank3._2523_/Y (NOR2x1_ASAP7_75t_L)
     33.8 1078.7 ^ u_bank3._2524_/Y (AO21x1_ASAP7_75t_L)
          1129.1 ^ u_bank3.ras_desc[89]_reg/CLK (capture)
           -3.9   slack (VIOLATED)

Three causes stand out:

- Three hold buffers (62 ps) sit on the port's net ahead of the fan-out.
  At FF, bank writer 3's ``queue_valid`` and ``ras_valid`` registers are
  clocked 55 ps after the reference register (234.6 against 179.8 ps), so
  their two-gate paths from the port need that delay for hold. Being
  placed ahead of the fan-out, the buffers delay the descriptor enables
  too, which need none of it at SS.
- The descriptor register is clocked 44 ps before the reference register
  at SS (260.1 against 304.1 ps), so the port path has 44 ps less than its
  budget.
- The enable fans out to 160 descriptor bits through three BUFx2 stages
  (115 ps), and the last NOR2x1 drives 7.1 fF with a 94 ps slew.

Only 226 endpoints in functional mode have less than 30 ps, all of them
``ras`` inputs.

Note on the session
-------------------

The port budgets count from the registers' mean clock arrival. A first
session that read the SDC before the SPEF took its reference register from
arrivals without wire parasitics and read +6.6 ps on the same path, 10.6 ps
better than sign-off's reference register gives. The script therefore
reads the parasitics first, and its -3.9 ps agrees with the review's
estimate of about -3.4 ps.
