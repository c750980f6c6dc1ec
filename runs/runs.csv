run,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
place with timing- and routability-driven global placement,place,82.9,0,11.4,,,16281,place_first.rst
place with timing-driven global placement,gpl,100.9,0,,,,,place_first.rst
place without timing-driven mode or repair_timing,place,-38.5,-1398,,,,,place_first.rst
place without timing-driven mode and with repair_timing,place,22.8,0,-9.0,,,16688,place_first.rst
clock trunk with 60 um segments and matched legs (no repair),cts,,,,,,,cts_trunk.rst
clock trunk with 100 um segments and unmatched legs (no repair),cts,,,,,,,cts_trunk.rst
clock tree with SLVT leaf trees and a 5 ps hold margin,cts,7.4,0,3.1,,,17971,cts_balance.rst
clock tree with leaf buffers moved and no hold margin,cts,2.4,0,0.0,,,17710,cts_balance.rst
global route of the clock stage database (trunk detoured),grt,,,,0,,,cts_global_route.rst
global route and hold repair with a 10 ps margin (r1),grt,6.9,0,4.0,0,,18298,route_global.rst
detailed route and extraction of r1 (nets renamed),final,34.1,0,-1.1,0,0,,route_detailed.rst
full rebuild r2: global route,grt,2.4,0,9.3,0,,18282,route_second.rst
full rebuild r2: detailed route and extraction,final,26.3,0,-2.2,0,0,18282,route_second.rst
r2 global route with M6 closed one gcell beyond the M8 straps,grt,2.1,0,7.5,0,,18230,route_second.rst
r2 global route with a 20% slew margin as well,grt,2.1,0,7.5,0,,18241,route_second.rst
r2 clock stage with last buffers split at 30 um,grt,,,,0,,,route_second.rst
g2: detailed route with the M6 band and the slew margin,final,17.3,0,0.6,0,0,18241,route_second.rst
split: detailed route with split last buffers, M6 band and slew margin,final,33.6,0,3.3,0,0,,route_second.rst
first full make signoff at bf39290,final,15.2,0,2.0,0,0,,signoff_first.rst
second full make signoff at 846dc06,final,30.6,0,3.9,0,0,,signoff_second.rst
t1: trunk routed alone before the design,drt,,,,,0,,route_trunk.rst
t2: trunk alone with M4/M5/M8 closed outside pin access,drt,,,,,0,,route_trunk.rst
t3: trunk in two passes along the tree (stopped),drt,,,,,183,,route_trunk.rst
t4: as t3 with the grid and RAMs left open (stopped),drt,,,,,649,,route_trunk.rst
f1: trunk buffers mirrored to face their drivers,drt,7.3,0,9.2,0,0,,route_trunk.rst
e1: ECO hold margin 9 ps on f1 (nets left open),eco,22.5,0,-1.4,0,43,,route_eco_hold.rst
e2: ECO hold margin 6 ps on f1 (nets left open),eco,22.5,0,-1.4,0,1,,route_eco_hold.rst
closing full make signoff at 4b42f5d,final,12.0,0,2.5,0,0,,signoff_closing.rst
e5: ECO hold margin 6 ps on f1 with neighbour guides kept (nets left open),eco,22.5,0,-1.4,0,0,,route_eco_hold.rst
r1: rebuild to detailed route; ECO with a fresh session for pin access (52 violations left),eco,19.6,0,-0.3,0,52,,route_eco_hold.rst
C: ECO on r1 with every guide kept,eco,19.6,0,5.0,0,0,,route_eco_hold.rst
B: ECO on r1 with every guide kept and every signal wire rerouted,eco,17.9,0,4.4,0,0,,route_eco_hold.rst
ECO at 7 ps on the closing run's routed database (X),eco,16.7,0,5.0,0,0,,route_eco_hold.rst
ECO at 7 ps on r1's routed database (Y; the release candidate),eco,19.6,0,5.6,0,0,,route_eco_hold.rst
release 1.0: make signoff --release at 8faea6d,final,15.1,0,5.6,0,0,,release_1.0.rst
global route with weak drivers of long nets upsized (release 1.0 clock database),grt,1.0,0,9.1,0,,18309,route_slew.rst
detailed route of that global route (flow's extraction),drt,21.4,0,,0,0,,route_slew.rst
first record run of release 1.1: make signoff --record at 9e87ab3 (sign-off figures),final,33.3,0,4.5,0,0,11552,route_trunk_stage.rst
trunk stage and ECO rounds to 6.5 ps on the 8155e2c build (by hand; signoff --only slack),final,33.4,0,6.5,0,,,route_trunk_stage.rst
record run of release 1.1: make signoff --record at 9814b39 (sign-off figures),final,32.8,0,6.75,0,0,11551,release_1.1.rst
metal-only ECO trial on the 1.1 record database (trial sign-off figures),final,33.1,0,6.35,0,0,,eco_trial.rst
release 1.1: make signoff --release at a49b00e (sign-off figures),final,32.8,0,6.75,0,0,11551,release_1.1.rst
viewport_clamp ECO on a copy of the 1.1 release build (sign-off of the changed block; record failed with no rows yet),final,33.3,0,6.32,0,0,11551,release_1.2.rst
record run of release 1.2: make signoff --record at da7df40 (sign-off figures of the changed block),final,33.3,0,6.32,0,0,11551,release_1.2.rst
release 1.2: make signoff --release at e5c3287 (sign-off figures of the changed block),final,33.3,0,6.32,0,0,11551,release_1.2.rst
what-if: release 1.2 final database timed at 869 ps with the grade's constraints (setup at SS; make grade-whatif),final,-3.9,-9.1,,,,11551,grade_whatif.rst
par_1150 first build at global route (flow estimate),grt,-7.7,-145.2,7.4,0,,18511,release_1.3.rst
par_1150 first build at sign-off (rebuilt and record failing before views and record row; clock report skew 94.0 ps at SS),final,9.4,0,7.0,0,0,11608,release_1.3.rst
CI .ci/run on a clean clone of f678918 with the grade's flow to placement beside the base's: 428 s,place,,,,,,,release_1.3.rst
par_1150 trial with overshoot removal and leaf balance in the clock stage at global route (flow estimate),grt,-1.0,-2.1,8.4,0,,18530,release_1.3.rst
CI .ci/run on a clean clone of ba61bdf (beside the trial's detailed routing): 497 s,place,,,,,,,release_1.3.rst
par_1150 trial: trunk stage stopped on DRT-1231 (u_bank2.queue_desc[123]_reg/SE) after detailed routing with 0 violations,drt,,,,0,0,,release_1.3.rst
par_1150 trial: trunk stage routed after the pin-access retry; clock report at SS on its extracted database: skew 75.9 ps with OCV (first build 94.0),trunk,,,,0,0,,release_1.3.rst
record run of release 1.3: make signoff --record at 76bf99e (sign-off figures of par_1150; clock skew 75.9 ps with OCV at SS),final,17.3,0,6.9,0,0,11628,release_1.3.rst
CI .ci/run on a clean clone of b2f3900 (after the release 1.3 record run): 523 s,place,,,,,,,release_1.3.rst
release run of release 1.3: make signoff --release at c8c8ee4 (SIGNOFF PASS for par and par_1150 and par_viewport_clamp with nothing open; databases equal to the record run's),final,17.3,0,6.9,0,0,11628,release_1.3.rst
par_1150 DRC draws beside the release 1.3 run: seeds 10 to 29 each with its own --out; 0 violations; 296 of 378 windows drawn with the run's own,final,,,,,0,,release_1.3.rst
CI .ci/run on a clean clone of 19c6fbb (after the release 1.3 release run): 634 s,place,,,,,,,release_1.3.rst
place with padding on pins of LEF USE SIGNAL only (794f861's kit rules): 4043 padded cells; 7268 padding violations by the figure that counts every pin but supplies,place,26.7,0,-8.9,,,16846,place_padding_scan_en.rst
place with padding on every pin but supplies: 21261 padded cells; start utilisation 49.5%; 0 padding violations; endpoints untimed in shift mode 0 (27412 with the old shift SDC),place,26.8,0,-8.9,,,16846,place_padding_scan_en.rst
clock stage after the padding and shift SDC change (flow's own report; shift-mode hold at FF -5.2 ps in a one-corner session as functional),cts,3.9,0,-0.1,,,17913,place_padding_scan_en.rst
release 1.4 RTL with one 64-bit bus per source and output: global route stopped after 39 extra overflow iterations,grt,18.9,0,,not converged,,,release_1.4.rst
release 1.4 RTL (allocator a cycle ahead) through global route: start utilisation 56.6%,grt,-8.5,-120.4,8.2,0,,,release_1.4.rst
release 1.4 base layout at 943 ps (development build; sign-off: shift setup at SS and the scan_en port buffer fail; skew with OCV 86.9 ps at SS),final,-202.6,,6.5,0,0,35580,release_1.4.rst
release 1.4 grade layout at 869 ps (development build; sign-off: shift setup at SS and the scan_en port buffer fail),final,-184.7,,7.1,0,0,35580,release_1.4.rst
release 1.4 base at 943 ps (second development build at 77effcf: scan_en tree; sign-off: clock pin slew at TT and the 5 ps hold goal fail),final,2.4,,4.97,0,0,35580,release_1.4.rst
release 1.4 grade at 869 ps (second development build at 774600e: scan_en tree; sign-off: clock pin slew at TT fails),final,11.1,,6.5,0,0,35580,release_1.4.rst
release 1.4 base at 943 ps (global route of the first batch-end RTL at 0f75c07; stopped: offer path -23.3 ps),grt,-23.3,-147.4,3.1,,,,release_1.4.rst
release 1.4 base at 943 ps (third development build at 9818751: batch ends back to back; sign-off: port-register skew fails),final,15.3,,6.5,0,0,35580,release_1.4.rst
release 1.4 grade at 869 ps (third development build at 9818751: batch ends back to back; sign-off passes but for the record),final,4.9,,7.1,0,0,35580,release_1.4.rst
release 1.4 base at 943 ps (fourth development build at a716d74: leaf drivers by RAM side; sign-off passes with the stale rows removed),final,7.8,,6.6,0,0,35580,release_1.4.rst
release 1.4 grade at 869 ps (fourth development build at a716d74: leaf drivers by RAM side; sign-off passes with the stale row removed),final,12.1,,6.7,0,0,35580,release_1.4.rst
release 1.4 base at 943 ps (make signoff on a clean checkout of c7f9348: SIGNOFF PASS; route-clock-report and start utilization miss),final,7.8,,6.6,0,0,35580,release_1.4.rst
release 1.4 grade at 869 ps (make signoff on a clean checkout of c7f9348: SIGNOFF PASS; route-clock-report and start utilization miss),final,12.1,,6.6,0,0,35580,release_1.4.rst
release 1.4 base at 943 ps (trial: clock gate copies split by RAM side; global route),grt,-7.3,-29.3,0.4,0,,,release_1.4.rst
release 1.4 grade at 869 ps (trial: clock gate copies split by RAM side; global route),grt,-12.9,-79.7,-5.6,0,,,release_1.4.rst
release 1.4 base at 943 ps (trial: clock gate copies split by RAM side; routed; sign-off passes; clock report passes),final,8.6,,6.4,0,0,35580,release_1.4.rst
release 1.4 grade at 869 ps (trial: clock gate copies split by RAM side; routed; sign-off passes; clock report passes),final,7.9,,6.8,0,0,35580,release_1.4.rst
