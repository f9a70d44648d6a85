Run 21: room for the rounding ECO in the base, judged at placement and by the ECO stage
======================================================================================

Development trials of release 1.2's second round, each judged at placement (flow slack on the ECO
reserve, free sites round the nets that the ECO reconnects) and, where that looked worth it, by the
ECO stage's legalized timing on the finished base. Free sites are counted by scripts/eco_room.tcl:
sites in free runs of at least 8 within 10 µm of each net's pins, fill counted as free (the
specification's ECO plan derives the amounts, 2,800 in all and 100 for each of the 28 nets). Run
r19's base has none of this room:

::

   eco_room: area round the nets (1308.1, 814.4) to (1551.4, 933.4) um, 64.7% of its 23805 sites held by cells
   eco_room: 1275 free sites round the 28 nets, 2800 wanted
   eco_room: FAIL (22 nets short of 100 sites; 1275 of 2800 sites in all)

Trial A: padding, with the hue selects copied into each interpolator
--------------------------------------------------------------------

Run r19's limiting base path starts at ``boundary.hue_select_column``, whose seven bits each drive 48
multiplexer selects through three buffer levels (0.84 ns of its 1.70 ns reserve). The trial moved that
register into each interpolator as two kept copies, one for each half of the column (28 flops for 7,
latency unchanged; flow/synth.tcl put the wire's keep mark on the flop, since opt_merge merged the copies
otherwise). The bench, coverage and mutants gave the same results on the base and the patched copy.
Placement padded the 28 registers and the gates up to three levels in front of them by 8 sites on each
side before every legalization of the placement, clock-tree and route stages (about 200 cells).

.. list-table:: Trial A, flow slack against the 2.1 ns reserve (slow corner, 8 threads)
   :header-rows: 1

   * - Stage
     - Trial A
     - Run r19
   * - placement
     - -0.304 ns (TNS -2.56 ns)
     - -0.273 ns
   * - clock tree
     - -0.775 ns
     - -0.431 ns
   * - global route, before and after repair
     - -1.454 / -1.366 ns
     - -1.065 / -0.965 ns
   * - detailed route, after the repair round
     - -0.971 / -0.913 ns
     - -0.404 ns

The select copies did reach the multiplexers 0.6 ns sooner at placement, but after the clock tree they
were clocked 0.70 ns after the value registers (4.800 against 4.103 + 0.282 ns of common path, against
0.13 ns for run r19's single register), and several stayed sdfxtp_1 behind a buf_2 and a buf_4, so the
routed base held 1.19 ns of the reserve, 0.51 ns less than run r19. The route stage's repair round first
stopped with ``DPL-0011 Padding check failed`` (a locked cell cannot keep its padding), so that round was
run without padding. The final base kept room (4,112 free sites, one net at 97), and the ECO stage
(placement only, 4 threads) then gave:

::

   eco: repaired: boundary.limit_blend.value worst setup slack 0.000 ns
   eco: repaired: boundary.reciprocal_blend.value worst setup slack -0.038 ns
   eco: legalized: boundary.limit_blend.value worst setup slack -0.808 ns
   eco: legalized: boundary.reciprocal_blend.value worst setup slack -0.404 ns
   eco: sized after legalization: boundary.limit_blend.value worst setup slack -0.612 ns

A copy of the stage that printed each legalized cell's move showed why the room did not help: the first
legalization moved 106 cells by 11.9 µm on average, and the one after repair moved 250 cells by 14.4 µm
on average and up to 69 µm (``eco_cell_85`` nand4_4, 55 µm west). The edit's cells gather at a few
points between each bank's drivers and registers, and padding spreads its room in 8-site gaps over the
whole cone, so the first cells take the gaps near those points and the rest go further. The room has to
lie where the edit's cells gather.

Placement of the same netlist without padding (4 threads) gave -0.243 ns (TNS -0.59 ns). The RTL and
synthesis change of this trial was taken back.

Trial B: padding on run r19's netlist
-------------------------------------

The same padding on run r19's netlist placed at -0.777 ns (TNS -11.0 ns), since the padded cone was
spread after global placement by the legalizer, round the fanout tree of the single select register.
The trial was stopped in the clock-tree stage.

Trial C: a soft blockage at each bank's centre
----------------------------------------------

Placement keeps a soft blockage of 1,210 sites (limit bank) and 1,610 sites (reciprocal bank) at the
centre of the bank's registers and the gates that drive them. Global placement keeps such a blockage
clear (a test on run r19's placed database: 216 cells inside a 50 µm square before, 2 after a full
global placement with a soft blockage, 4 with a hard one; ``global_placement -incremental`` moves
nothing once every cell is placed). With the centre taken after the first, wire-length placement, the
timing-driven placement moved the banks about 40 µm south of their rooms:

::

   place: ECO room of limit_blend, 15 rows of 81 sites from (1540.1, 862.2) um
   place: ECO room of reciprocal_blend, 17 rows of 95 sites from (1381.4, 878.6) um
   worst slack max -0.371
   eco_room: FAIL (13 nets short of 100 sites; 2427 of 2800 sites in all)

The registers ended at y = 821 to 841 µm. The trial was stopped in the clock-tree stage.

Trial D, the room kept, and ECO attempt 2
-----------------------------------------

The room that the flow now keeps (commit 484f08f): the centre is taken after timing-driven placement,
and before the first legalization each block is filled with fixed decap and fill cells named as fill,
so the legalizer moves the 313 cells that stood there to the nearest free sites (up to 38 µm in a test
on run r19's placed database) and no later stage places a cell in it.

::

   place: ECO room of limit_blend, 15 rows of 81 sites from (1501.0, 818.7) um
   place: ECO room of reciprocal_blend, 17 rows of 95 sites from (1335.8, 821.4) um
   place: 313 fill cells hold the ECO room
   eco_room: area round the nets (1308.1, 781.8) to (1559.2, 933.4) um, 68.3% of its 31122 sites held by cells
   eco_room: 3084 free sites round the 28 nets, 2800 wanted
   eco_room: PASS

.. list-table:: Trial D, flow slack against the 2.1 ns reserve (slow corner, 8 threads)
   :header-rows: 1

   * - Stage
     - Trial D
     - Run r19
   * - placement
     - -0.813 ns (TNS -6.68 ns)
     - -0.273 ns
   * - clock tree
     - -0.712 ns
     - -0.431 ns
   * - global route, before and after repair
     - -1.171 / -1.050 ns
     - -1.065 / -0.965 ns
   * - detailed route, after the repair round
     - -0.677 ns
     - -0.404 ns
   * - OpenSTA with the func SDC on the final database
     - reciprocal bank +1.423 to +2.227 ns, limit bank +1.573 to +1.890 ns
     - +1.696 to +2.304 ns, +1.824 to +2.144 ns

The room costs the reserve 0.27 ns: the select's buffer tree grows from three levels to five round the
blocks, and the cells moved out of them lengthen the adders' nets. A placement with seven smaller blocks,
one for each group of four bits (trial X, 6 threads), placed at -0.793 ns, since the groups' centres lie
within 15 µm of each other and the blocks merged.

ECO attempt 2 on this base (commit 0d5771c's stage, both sessions, 8 threads):

::

   eco: repaired: boundary.limit_blend.value worst setup slack 0.010 ns
   eco: repaired: boundary.reciprocal_blend.value worst setup slack 0.267 ns
   eco: legalized: boundary.limit_blend.value worst setup slack -0.036 ns
   eco: legalized: boundary.reciprocal_blend.value worst setup slack 0.003 ns
   eco: sized after legalization: boundary.limit_blend.value worst setup slack -0.152 ns
   eco: 162 cells added, 65 moved or resized, 1 removed
   eco: first route: slow corner, worst setup slack -0.353 ns
   eco: repaired on the routes: slow corner, worst setup slack -0.058 ns
   eco: 107 nets to route again after repair on the routes
   eco: 172 cells added, 80 moved or resized, 1 removed
   eco: routed: boundary.limit_blend.value worst setup slack -0.250 ns
   eco: routed: boundary.reciprocal_blend.value worst setup slack -0.291 ns

The room did what it was for: legalization now costs 0.05 ns on the limit bank and 0.26 ns on the
reciprocal bank, against 0.37 to 0.46 ns on run r19's base. But the base holds 0.28 ns less, sizing
once more after legalization lost 0.12 ns on the limit bank (it moved cells again, where run r19 had
won 0.1 ns with it), and the repair on the routes, which now runs to its end without RSZ-0074, reached
-0.058 ns on its estimates and -0.291 ns once its changed nets were routed. The edit misses by about
what it missed by on run r19.

ECO attempt 3: no second sizing where legalization costs little
----------------------------------------------------------------

Attempt 2 showed that, with the room, legalization costs little and the second sizing moved cells again.
The stage now sizes again after legalization only where legalization cost more than 0.1 ns (commit
a1cbae1); on run r19's base that step won about 0.1 ns after 0.37 to 0.46 ns of legalization.

::

   eco: legalization cost 0.046 ns, so the placement is not sized again
   eco: first route: boundary.limit_blend.value worst setup slack -0.062 ns
   eco: first route: boundary.reciprocal_blend.value worst setup slack -0.129 ns
   eco: repaired on the routes: slow corner, worst setup slack 0.023 ns
   eco: 116 nets to route again after repair on the routes
   eco: 157 cells added, 64 moved or resized, 1 removed
   eco: routed: boundary.limit_blend.value worst setup slack -0.116 ns
   eco: routed: boundary.reciprocal_blend.value worst setup slack -0.144 ns

The first route came out at -0.129 ns, 0.22 ns better than attempt 2's, and the routed edit at
-0.144 ns, the best of every attempt on either base (run r19's best was -0.292 ns), with no slew or
capacitance miss and 221 of 300 cells added or moved. The repair on the routes again looked better on
its estimates (+0.023 ns) than it came out once its 116 nets were routed, and it ended 0.015 ns below
the first route. The stage keeps the repaired result; keeping the first route where the round comes
out worse was not tried.

Three attempts in this round missed, so by the rule for release 1.2 release 1.1 stays the release that
ships, and signoff/pending carries attempt 3's figure. The causes left, for a later round, are the
reserve that the room takes from the base (0.28 ns), and the 0.15 to 0.23 ns by which the repair on
the routes misjudges its changed nets.

Pictures
--------

The area between the boundary banks (x 1,160 to 1,760 µm, y 660 to 1,060 µm) of the trial D base, with
the 313 cells that hold the room in yellow, and the same area after ECO attempt 3, with its added cells in
yellow and its moved or resized base cells in cyan (compare runs/images/eco_r19.png, where the added cells
spread over about 100 µm round each bank):

.. image:: images/room_r21.png

.. image:: images/eco_r21.png

The routed base with its signal metal, and its static drop map, VDD above VSS (11.9 and 12.4 mV at
worst, estimates):

.. image:: images/route_r21.png

.. image:: images/drop_r21.png

Before and after
----------------

``python3 scripts/compare_runs.py --rst`` with the build folders, sign-off reports (run r21: ``signoff
run --record``, SIGNOFF PASS) and clock reports of runs r08, r19 and r21. Power is the workload run at
tt_025C_1v80, split as OpenSTA groups it; the macro share rests on the SRAM's typical view, so the power
and the IR drop are estimates. The change column compares run r21 with run r08. The cell utilization
of the area round the 28 reconnected nets (scripts/eco_room.tcl, fill counted as free) is 64.7% in run
r19 and 68.3% in run r21, whose area is larger, since the room pushed the banks' cells outwards.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r08 (releases 1.0 and 1.1)
     - Run r19 (release 1.2, first round)
     - Run r21 (with the ECO room)
     - Change
   * - Synthesized cells (buffers and ties too)
     - 63,748
     - 53,670
     - 53,670
     - -10,078 (-15.8%)
   * - Synthesized logic cells (buffers and ties aside)
     - 56,074
     - 50,994
     - 50,994
     - -5,080 (-9.1%)
   * - Placed cells after routing (taps and fill aside)
     - 80,869
     - 67,365
     - 67,570
     - -13,299 (-16.4%)
   * - Standard-cell area, µm²
     - 697,085
     - 610,911
     - 612,963
     - -84,122 (-12.1%)
   * - Utilization after routing, %
     - 50.8
     - 49.2
     - 49.2
     - -1.6 (-3.2%)
   * - Wire length, mm
     - 2,560
     - 2,420
     - 2,442
     - -118 (-4.6%)
   * - Vias
     - 503,161
     - 455,094
     - 457,648
     - -45,513 (-9.0%)
   * - Global-route usage, first global route, %
     - 16.18
     - 15.35
     - 15.44
     - -0.74 (-4.6%)
   * - Global-route overflow, first global route
     - 0
     - 0
     - 0
     -
   * - Setup slack, func, ss_100C_1v60, ns
     - +0.188
     - +0.235
     - +0.216
     - +0.029 (+15.4%)
   * - Hold slack, func, ss_100C_1v60, ns
     - +0.369
     - +0.425
     - +0.362
     - -0.008 (-2.1%)
   * - Setup slack, func, tt_025C_1v80, ns
     - +3.794
     - +3.766
     - +3.742
     - -0.052 (-1.4%)
   * - Hold slack, func, tt_025C_1v80, ns
     - +0.153
     - +0.175
     - +0.138
     - -0.016 (-10.2%)
   * - Setup slack, func, ff_n40C_1v95, ns
     - +4.465
     - +4.335
     - +4.370
     - -0.095 (-2.1%)
   * - Hold slack, func, ff_n40C_1v95, ns
     - +0.070
     - +0.080
     - +0.062
     - -0.008 (-11.6%)
   * - Setup slack, shift, ss_100C_1v60, ns
     - +18.317
     - +17.884
     - +18.030
     - -0.287 (-1.6%)
   * - Hold slack, shift, ss_100C_1v60, ns
     - +0.369
     - +0.425
     - +0.362
     - -0.008 (-2.1%)
   * - Setup slack, shift, tt_025C_1v80, ns
     - +18.757
     - +18.537
     - +18.602
     - -0.156 (-0.8%)
   * - Hold slack, shift, tt_025C_1v80, ns
     - +0.153
     - +0.175
     - +0.138
     - -0.016 (-10.2%)
   * - Setup slack, shift, ff_n40C_1v95, ns
     - +18.909
     - +18.780
     - +18.815
     - -0.095 (-0.5%)
   * - Hold slack, shift, ff_n40C_1v95, ns
     - +0.070
     - +0.080
     - +0.062
     - -0.008 (-11.6%)
   * - Power in the workload run, mW (estimate)
     - 149.9
     - 146.5
     - 146.8
     - -3.1 (-2.1%)
   * - Power of the clock network, mW
     - 28.81
     - 28.14
     - 28.26
     - -0.54 (-1.9%)
   * - Power of the registers, mW
     - 15.88
     - 15.90
     - 15.90
     - +0.02 (+0.1%)
   * - Power of the combinational logic, mW
     - 20.62
     - 17.85
     - 18.03
     - -2.59 (-12.6%)
   * - Power of the macros, mW
     - 84.63
     - 84.63
     - 84.63
     - +0.00 (+0.0%)
   * - Power in leakage, mW
     - 0.096
     - 0.096
     - 0.096
     - -0.000 (-0.0%)
   * - Static IR drop, VDD, % (estimate)
     - 0.665
     - 0.658
     - 0.659
     - -0.006 (-0.9%)
   * - Static IR drop, VSS, % (estimate)
     - 0.696
     - 0.691
     - 0.692
     - -0.005 (-0.7%)
   * - Register clock skew, ss, ns (clock report)
     - 0.709
     - 0.644
     - 0.641
     - -0.068 (-9.6%)
   * - Register clock insertion, mean, ss, ns (clock report)
     - 4.119
     - 3.935
     - 3.929
     - -0.190 (-4.6%)
   * - Register clock insertion, largest, ss, ns (clock report)
     - 4.446
     - 4.241
     - 4.251
     - -0.195 (-4.4%)
   * - Register clock skew, ff, ns (clock report)
     - 0.256
     - 0.238
     - 0.231
     - -0.025 (-9.8%)
   * - Register clock insertion, mean, ff, ns (clock report)
     - 1.519
     - 1.442
     - 1.441
     - -0.078 (-5.1%)
   * - Register clock insertion, largest, ff, ns (clock report)
     - 1.629
     - 1.552
     - 1.552
     - -0.077 (-4.7%)
   * - Sign-off verdict of the report
     - PASS
     - PASS
     - PASS
     -

Not checked in this run: the own checks other than eco_room.tcl and the clock report on the trial D base,
and the ECO revision's sign-off on attempt 3. Attempt 2's ``signoff run`` passed 28 items; slack was
open at -0.291 ns (16 endpoints), electrical failed only on the slew row of signoff/pending, which no
longer had a miss under it, and record failed, since runs/signoff.csv held run r19's ECO figures. The
release run r22 runs them all.
