Port reference register in the timing ECO
=========================================

The port budgets count from the mean clock arrival at the registers. The
SDC of each mode takes its reference from the sign-off command's
``at_mean_arrival``, which picks the register whose clock arrival is
nearest the mean when the SDC is read. Sign-off reads the extracted
parasitics before the SDC, and times one corner a session. The timing ECO
read the SDC first, with both corners loaded, and the parasitics after.

Release 1.0 passed with that order. The first full build with spares
(commit 2201caa's scripts, before the slew fix) did not. Its ECO stage read
hold at FF as +1.5 ps as routed, repaired to a 7 ps margin, and ended at
+2.9 ps in functional mode. Its own shift-mode session then read -5.7 ps::

    shift mode
      hold FF   WNS    -5.7  TNS   -252.9
    u_bank3.request_slot[6]_reg/D (SDFHx1_ASAP7_75t_L)  227.5  221.8   -5.7 (VIOLATED)

Cause
-----

All of the worst endpoints are input-port paths (``attr3_req_slot``,
``vtx0_desc``), whose launch is the reference register's clock arrival. We
read the ECO's final database in separate sessions at FF:

.. list-table::
   :header-rows: 1

   * - session
     - reference register
     - hold at FF
   * - functional, SDC before SPEF, SS and FF
     - ``u_bank0.queue_desc[19]_reg``
     - +2.9 ps (the ECO's report)
   * - functional, SDC before SPEF, FF
     - ``u_bank2.ras_desc[148]_reg``
     - -3.4 ps
   * - shift, SDC before SPEF, FF
     - ``u_bank0.ras_desc[105]_reg``
     - -5.7 ps
   * - functional, SPEF before SDC, FF (sign-off's order)
     - ``u_join1.g_record[7].entry[31]_reg``
     - -5.9 ps
   * - shift, SPEF before SDC, FF (sign-off's order)
     - ``u_bank0.ras_desc[80]_reg``
     - -5.9 ps

The sign-off command, run on the same build (``signoff run``, own
``--out``), agreed with sign-off's order::

    FAIL  slack        34 of 36 items passed, 508 s
            fail hold/func/FF: -0.005854 ns (at least 0), attr3_req_slot[6] to u_bank3.request_slot[6]_reg/D; 121 of 35507 endpoints miss, by 0.2721 ns in all
            fail hold/shift/FF: -0.005854 ns (at least 0), attr3_req_slot[6] to u_bank3.request_slot[6]_reg/D; 121 of 35507 endpoints miss, by 0.2721 ns in all

Read before the parasitics, the SDC picks its register from clock
arrivals without wire delay, and the pick moves by several ps of arrival
from one session to the next. In sign-off's order both modes agree within
0.1 ps. With both corners loaded, ``at_mean_arrival`` takes the register
that is nearest the mean at both corners at once, which need not be the
one nearest the FF mean.

Fix
---

- ``flow/par/eco.tcl`` reads the parasitics, then the SDC, then the
  parasitics again, as sign-off does, in its main session and in its
  shift-mode session.
- The SDCs take ``at_corner_mean_arrival`` (``flow/lib/flow.tcl``) where a
  flow session names ``port_reference_corner``. It picks the register
  nearest the mean at that corner alone, in the same way as
  ``at_mean_arrival`` does in a session of that corner. The ECO names FF,
  where it repairs hold. Sign-off sessions do not set the variable, so they
  read the SDC as before.

On the same build's routed database (before the ECO), with the new order:

.. list-table::
   :header-rows: 1

   * - reference corner in the ECO session
     - reference register
     - hold at FF as routed
     - setup at SS as routed
   * - old order (SDC first)
     - ``u_bank0.queue_desc[19]_reg``
     - +1.5 ps
     - +27.3 ps
   * - FF
     - ``u_join2.g_desc[1].entry[55]_reg``
     - -6.8 ps
     - +47.7 ps
   * - SS
     - ``u_input1.head_dest[2]_reg``
     - -6.2 ps
     - +46.2 ps

The FF reference costs 1.5 ps of setup against the SS one, far inside the
setup margin, so the ECO keeps FF. The full ECO with the new order was
first run in the record run of release 1.1 (``runs/release_1.1.rst``).
