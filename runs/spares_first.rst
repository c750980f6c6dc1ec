Spare cells, first placement
============================

Release 1.1 adds spare clusters to the base layers (plan, section Spare
cells). They are placed by ``flow/par/spares.tcl`` in the global-placement
stage, before global placement, as fixed cells. This record covers the
first placed database with spares, built from commit 2201caa's scripts in
the working build, and the checks tried on it before the first full run.

Grid
----

The first grid had 7 by 6 sites. Sites that fall on a RAM move to the
nearest free rows, and two of them left the north end of the reorder-buffer
column uncovered. The stage stopped, as it must::

    Error: gpl.tcl, 31 a row site lies 22.7 um from the nearest spare cluster, over 20.0 um

An 8 by 6 grid (25.2 um by 28.0 um) passed:

.. list-table::
   :header-rows: 1

   * - grid
     - clusters
     - spare cells
     - largest distance from a row site
   * - 7 x 6 and 16 control sites
     - 58
     - 1,102
     - 22.7 um at (56.2, 170.2), stage failed
   * - 8 x 6 and 16 control sites
     - 64
     - 1,216
     - 19.5 um at (178.2, 2.3)

The spares are 2.4% of the 49,895 logic cells, a little more than planned,
because the RAMs push several grid sites aside.

Placement
---------

Placed timing at SS (ideal clock, placement parasitics), against release
1.0's place stage:

.. list-table::
   :header-rows: 1

   * - database
     - setup WNS
     - hold WNS (before the tree)
     - padding violations
   * - release 1.0 place stage (8faea6d)
     - +22.8 ps
     - -9.0 ps
     - 0
   * - with spares
     - +26.7 ps
     - -8.9 ps
     - 0

Sign-off checks on the placed database
--------------------------------------

``signoff run signoff/par.toml -D stage=place --only
structure,equiv,rtl,gatesim,placement,crossings`` (own ``--out``) passed
every item::

    PASS  placement    4 of 4 items passed, 8 s
    PASS  structure    6 of 6 items passed, 20 s
    PASS  crossings    4 of 4 items passed, 52 s
    PASS  equiv        6 of 6 items passed, 55 s
    PASS  rtl          6 of 6 items passed, 74 s
    PASS  gatesim      24 of 24 items passed, 162 s

The structure check does not report the spares' open outputs or tied
inputs. With ``[[allow]]`` entries for them by prefix, the same check
failed::

    FAIL  structure    6 of 7 items passed, 21 s
            fail listed: 2 [[allow]] names that match no finding: constant_output spare_*, unread_input spare_*

So the plan was at fault, not the command, and the configuration lists no
``[[allow]]`` entry for the spares. The early run (``--early`` on the placed
database) passed ``constrained`` with the spare flops unclocked.

The project's own constraint check in CI (``flow/scripts/ci_checks.tcl``)
did fail on them, since ``check_setup`` lists each spare flop's clock pin as
unclocked (128 pins). It now accepts a spare flop's clock pin only when that
pin is on its own cluster's tie net, and counts them. On a copy of the
global-placement database with ``spare_00_dff_0/CLK`` moved to cluster 01's
tie net, the check failed on that pin alone (127 accepted). The clock report
leaves spare flops out of its sinks for the same reason.

Checks added
------------

- ``make spare-check`` holds every spare of a database to the list that the
  stage wrote (master, site, orientation, fixed status, inputs on the tie
  net, outputs open). It passed on the placed database (1,280 spare and tie
  cells, 0 faults). ``make spare-check-selftest`` moves one spare by a site
  in a copy and saw the check fail on that cell.
- ``make pins-check`` compares an abstract's pin sections and outline and
  the pin-order file with release 1.0's. The committed views passed (2,089
  LEF pins, 2,087 pin-order rows, 0 differences), and the self-test, which
  moves one pin in a copy, saw it fail.
