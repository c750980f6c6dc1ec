Second routed database and the clock at extraction
==================================================

We rebuilt the block from synthesis with the routing stages of Compiegne-PAR
global route and repair (build folder ``r2``). Global route left no overflow,
and detailed routing at eight threads reached 0 violations in 67 minutes
(44 minutes of it in the router's iterations, peak 13.8 GB):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13957.
   [INFO DRT-0199]   Number of violations = 1120.
   [INFO DRT-0199]   Number of violations = 607.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 453895 um.
   Total number of vias = 657478.

Clock insertion and skew
------------------------

The clock report on global-route parasitics gave 364.4 ps of insertion and
84.6 ps of skew at SS, both over the specification's 350 ps and 80 ps. The
same tree after detailed routing and extraction passes at every corner we
read:

.. list-table::
   :header-rows: 1

   * - parasitics
     - corner
     - insertion (ps)
     - skew (ps)
     - nominal spread (ps)
     - clock pin slew (ps)
   * - placement estimate (clock stage)
     - SS
     - 333.6
     - 65.3
     - 33.7
     - 44.6
   * - global route
     - SS
     - 364.4
     - 84.6
     - 51.1
     - 121.1
   * - extracted
     - SS
     - 323.2
     - 75.3
     - 43.1
     - 77.4
   * - extracted
     - FF
     - 234.3
     - 59.7
     - 37.7
     - 75.9

The global router's estimate is the pessimistic one. Its worst pin,
``u_bank2.write_record[82]_reg``, hangs on a last tree buffer whose eight
registers lie on both sides of bank 2 (x = 110 and 155 um). The router
estimated 35 ps of wire delay to it, against 6.6 ps on placement parasitics.
Of the 1,958 clock nets that reach two or more registers, 37 span more
than 30 um (half perimeter).

We tried two changes to the tree on the same placement and judged them on
the clock report before routing. Neither was kept.

.. list-table::
   :header-rows: 1

   * - clock stage
     - gate copies
     - insertion at SS, clock stage (ps)
     - skew, clock stage (ps)
     - insertion at SS, global route (ps)
     - skew, global route (ps)
   * - as built (clone span 60 um)
     - 49
     - 333.6
     - 65.3
     - 364.4
     - 84.6
   * - tree builder's sink clusters at most 20 um across
     - 49
     - 333.6
     - 78.0
     - 365.8
     - 99.0
   * - clone span 30 um
     - 235
     - 352.4
     - 76.6
     - not run
     -

The cluster diameter left the wide last-stage nets as they were, because
they come from the tree builder's own branches below each gate, and it
raised the spread. Splitting gates at 30 um gave 383 gates, and the later
balance target raised the insertion by 19 ps.

Timing after extraction
-----------------------

.. code-block:: text

   worst slack max 26.3
   tns max 0.0
   worst slack min -2.2
   tns min -2.2

One hold endpoint at FF is 2.2 ps short. It is left to the timing ECO.

Trunk on M6 and M7
------------------

.. code-block:: text

   clock trunk on M6/M7        99.46 % of 2186.9 um on 24 nets (136.6 um of pin access aside)
   shapes on reserved tracks   0 (of 81037 shapes on M7/M6)
   padding violations          0

The 11.8 um off M6 and M7 belong to the quadrant nets
``clock_trunk_node_0_1_net`` and ``clock_trunk_node_1_1_net`` and to one tap
net. Each drops to M4 for 0.36 um at every M5 strap between x = 27 and
175 um, where its M6 wire runs at y = 128.26 um. That lies inside the VDD
strap on M8 (y = 127.008 to 128.608 um), in a gcell (0.57 um high) that the
strap covers only in part. The region adjustment that closes M6 under the
straps left such gcells open, so the router put the trunk there and the
stack pads blocked it.

The global-route stage now closes M6 0.6 um beyond each strap edge. On the
same clock-tree database, the trunk's M6 guides over a strap fell from 163 to
84, all of them single gcells where the trunk changes layer, and none runs
along a strap. M6 keeps 338,274 of its 706,896 resources and is 16.6% used.
Global route left no overflow, with setup at +2.1 ps and hold at +7.5 ps.
This change came after the sign-off rebuild had started, and no detailed
route has confirmed it yet.

Slew after extraction
---------------------

Sign-off's timing checks on this database (``--only`` the logic, timing and
gate-level groups) passed slack, corners, parasitics, equivalence, crossings
and the gate-level bench, and failed ``electrical`` on two pins at SS:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst u_bank1.u_data_icg.u_cell/ENA 0.3651 ns (at most 0.32),
     u_bank0.attr_rsp_data[21]_reg/SI 0.3351 ns (at most 0.32)

Both are long nets from weak drivers, a NAND2x1 into a clock gate's enable
(21.9 fF) and a scan hop from bank writer 3 to bank writer 0 (23.5 fF). The
router's estimate had given them 274 and 301 ps, so extraction read up to a
third more. The global-route stage now repairs slew with a 20% margin. On
the same clock-tree database that found 59 nets, inserted 106 buffers and
took the two pins to 38 and 24 ps. Hold repair then needed 7,104 buffers
instead of 8,242, and global route gave setup +2.1 ps and hold +7.5 ps.
Like the M6 change, it awaits a detailed route.

Clock edges at the far registers
--------------------------------

Sign-off's ``clocks`` check on the rebuilt block failed the clock pin slew
at TT (75.5 ps against 60 ps on 4 of 17,220 pins), on the same last tree
buffer of bank writer 2. The clock stage now splits a last buffer whose
registers spread over more than 30 um: each further cluster of registers
gets a copy of the buffer on the same input net, and the copies move to
their registers' middle before the latency balance. On the placement of this
rebuild that made 8 copies, and no register clock net spans more than 50 um
(half perimeter) any more.

.. list-table::
   :header-rows: 1

   * - clock stage
     - insertion at TT, global route (ps)
     - skew at TT, global route (ps)
     - clock pin slew at TT, global route (ps)
   * - as built
     - 300.6
     - 77.0
     - 119.1 (``u_bank2.write_record[82]_reg``)
   * - last buffers split at 30 um
     - 290.8
     - 65.3
     - 33.2 (a RAM clock pin)

At the clock stage the split left SS insertion and skew as they were (333.6
and 65.3 ps). It has not been routed yet.

Detailed route with both global-route changes
---------------------------------------------

We routed the same clock-tree database again with the wider M6 band and the
slew margin (build folder ``g2``, without the split of last buffers).
Detailed routing reached 0 violations at eight threads (peak 14.4 GB). After
extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - first rebuild
     - both changes
   * - setup WNS at SS, flow's session (ps)
     - +26.3
     - +17.3
   * - hold WNS at FF, flow's session (ps)
     - -2.2
     - +0.6
   * - slew at ``u_bank1.u_data_icg.u_cell/ENA`` (ps)
     - 365.1
     - 31.5
   * - slew at ``u_bank0.attr_rsp_data[21]_reg/SI`` (ps)
     - 335.1
     - 22.1
   * - pins over Liberty's slew or capacitance limit at SS
     - 2
     - 0
   * - clock trunk on M6/M7
     - 99.46%
     - 99.09%

The slew margin did what it was for. The trunk share did not improve. No
trunk wire runs along an M8 strap on M6 any more, but the centre net now
runs 17.8 um on M5 at x = 52.46 um (y = 86.1 to 103.8 um), where its global
route was on M7 above an M5 strap. The stack's two M7 pads beside that strap
block a double-spaced wire at every M8 crossing, the same cause as on M6 in
the other direction. In the first rebuild 43 trunk M7 guides ran over an M5
strap and the router found room beside the pads. Here 56 did, and one did
not.

Closing M7 along every M5 strap in the same way left global route in its
overflow iterations (36 of 100 after 10 minutes, against 5 without it), so
we stopped that run and kept the change out. Closing M7 only over the stack
pads at each M8 crossing cost far less capacity (M7 kept 529,484 of 539,616
derated resources) but still left global route in its overflow iterations
(27 after 5 minutes), and we stopped that run too. Why the trunk, which may
use only M6 and M7, overflows there is not found yet.

Detailed route with all three changes
-------------------------------------

We then routed the clock-stage database with split last buffers through the
current global-route stage (wider M6 band and slew margin), to a detailed
route with 0 violations and extraction (build folder ``split``). The timing
ECO was not run on it.

.. list-table::
   :header-rows: 1

   * - figure
     - first full run (bf39290)
     - all three changes
   * - insertion SS / TT / FF (ps)
     - 322.7 / 263.3 / 234.6
     - 322.7 / 262.5 / 233.8
   * - skew SS / TT / FF (ps)
     - 74.5 / 63.7 / 60.2
     - 75.9 / 64.7 / 60.5
   * - clock pin slew at TT (ps, limit 60)
     - 75.5
     - 31.0
   * - pins over 320 ps slew at SS
     - 2 (350.4 ps worst)
     - 1 (``u_bank3.write_desc[60]_reg/D``, 323.3 ps)
   * - setup / hold WNS, flow's session (ps)
     - +23.0 / -2.3
     - +33.6 / +3.3
   * - clock trunk on M6/M7
     - 99.47%
     - 99.98% of 2,209.6 um

The clock pin slew now passes with room. One new signal pin is 3.3 ps over
the slew limit, which the global-route margin did not catch, and the timing
ECO repairs no slew yet. The trunk has two M5 jogs of 0.216 um left, on
``clock_trunk_node_0_1_net`` at (50.88, 129.16) and
``clock_trunk_tap_2_1_net`` at (110.59, 65.09), each between two vias. They
count against the 100% target, because they are neither via nor within
1.5 um of a pin.
