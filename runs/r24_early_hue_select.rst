Run 24: the hue select register clocked early
==============================================

Run r23's tree lowered the mean register insertion, but the reserve that the base holds on the
interpolator outputs fell from 1.42 to 1.13 ns, and the ECO stage on that base missed by 0.311 ns. At the
clock-tree stage the worst reserve path ran from ``boundary.hue_select_column[2]_reg``, clocked at 3.42
to 3.50 ns at ss, to ``boundary.reciprocal_blend.value[8]_reg``, clocked at 3.37 to 3.47 ns. With the
derates the launch clock arrived at 3.671 ns and the capture clock at 3.234 ns, so the path paid 0.44 ns
to the clock before its logic. This run moves that clock time from the banks' other paths to the reserve
paths, and then routes, signs off and edits the result.

Clock-tree stage
----------------

The placement of commit cbb022c was rebuilt from scratch, since the earlier build folders were gone;
its clock-tree stage reproduced run r23's figures exactly (T0, -0.760 ns, the same at 8 and 4 threads).
Each trial ran flow/cts.tcl with one change from that placement at 4 threads. Flow slack is the stage's
worst setup slack at ss, which holds the 2.1 ns reserve on the value registers. Slew is the worst register
clock-pin slew at ss, which the stage holds to 0.22 ns.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Flow slack (ns)
     - Register slew (ns)
   * - T0
     - run r23's tree (commit cbb022c)
     - -0.760
     - 0.234
   * - T1
     - value registers behind a clkbuf_2 on each of their 7 leaves (+0.14 to +0.23 ns)
     - -0.377
     - 0.301
   * - T2
     - the same with clkbuf_1 (+0.14 to +0.44 ns)
     - -0.512
     - 0.654
   * - T3
     - the same with clkdlybuf4s25_2 (+0.5 ns), and a second sizing pass
     - -0.228
     - 0.282
   * - T4
     - the same with clkdlybuf4s50_2 (+0.93 ns), and a second sizing pass
     - -0.009
     - 0.296
   * - T5
     - hue select register on copies of its three leaf gates, one tree level up (-0.46 ns)
     - -0.043
     - 0.234
   * - T6
     - T5, and value registers behind clkdlybuf4s25_2 in groups of at most 4
     - +0.032
     - 0.234
   * - T7
     - run r21's tree (release 1.2's flow/cts.tcl), for the hold cell count
     - -0.712
     - 0.113

Delaying the value registers costs the compress stage that they launch into. Its paths into
``compress.ratio`` had 0.79 ns of setup slack without derates in T0, and 0.06 ns with them in T5, whose
value registers are clocked as in T0. Repair therefore only traded one side for the other (T3: 0.10 ns left on the compress paths, T4: 0.03 ns), and a
buffer over 8 registers broke the slew rule. The hue select register instead is fed from the hue select
read register through one gate, with 5.01 ns of setup slack in T5, and every path out of it ends at a
value register. T5 gave up none of the compress stage's slack and was kept (commit 86334a9). In T5 the
worst reserve paths start at the banks' column registers as well as at the hue select register, so
clocking it earlier still would gain little. Hold into it at ff kept 0.27 ns, and the gate copies kept
8.06 ns of gating setup and 0.71 ns of gating hold.

The second sizing pass of T3 and T4 moved the earliest register from 3.439 to 3.456 ns and left the
latest at 3.977 ns (derated arrivals), so it was not kept (DR-19). At the clock-tree stage run r21's
tree needed 112 hold buffers, run r23's 44 and this run's 48.

Routed base
-----------

The base of commit 86334a9 was built at 8 threads (the flow of the later commits is the same). Flow
slack on the reserve paths came out at -0.311 ns after detailed routing and -0.184 ns after the repair
round, against -0.975 ns in run r23. The base holds 1.916 ns of the reserve on the reciprocal bank and
2.124 ns on the limit bank (run r21: 1.42 and 1.57 ns), both from ``boundary.hue_select_column[2]_reg``.
The final database has 49 hold cells.

``scripts/clock_report.tcl`` on the final database, without derates:

.. code-block:: text

   clock_report: slow registers               5327   2.727   3.257   3.581   0.854
   clock_report: slow registers, early aside  5320   2.963   3.257   3.581   0.618
   clock_report: slow early registers            7   2.727   2.757   2.769   0.042
   clock_report: fast registers               5327   1.013   1.218   1.334   0.321
   clock_report: fast registers, early aside  5320   1.120   1.218   1.334   0.214
   clock_report: boundary.reciprocal_blend.value*_reg   20   2.746   3.182   2.400   0.056   0.057
   clock_report: boundary.limit_blend.value*_reg        20   3.402   3.472   2.716   0.072   0.211

A trial E1 routed the same clock-tree database with double spacing on met3 and met4 for the 176 tree
nets above the leaves (6 threads). Mean insertion at ss came out at 3.247 ns against 3.257 ns, skew with
the early flops aside at 0.655 ns against 0.618 ns, and flow slack at -0.129 ns against -0.184 ns. The
rule changes the tree's delay by 0.01 ns, because the buffers' own delay dominates at ss, so it was not
kept.

ECO revision on this base
-------------------------

The ECO stage of commit 86334a9 added 118 cells, moved or resized 20 and removed one. Its edit session
gave +0.280 ns after sizing on estimates and -0.012 ns on the reciprocal bank after the first route. The
repair round came out at +0.158 ns once routed and extracted, and the stage kept it. The new flop
``settings.round_reg`` is clocked from ``clock_leaf_913914``, an ungated leaf buffer, beside
``flag_line[3][2]_reg``, since the patched netlist clocks it from ``clk`` with the registers that the
stage takes its neighbours from, and it joins chain 5, which now has 666 flops (DR-23).

Sign-off
--------

``signoff run`` on the base (commit 86334a9) passed every item but record, whose figure
excepted_endpoints had moved from 2,426 to 2,462. ``signoff run --record --only timing`` renewed the
timing rows of runs/signoff.csv. ``signoff run --record`` on the ECO revision passed every item but the
pending setup row, which no longer had a miss under it, and renewed the ECO rows. The row was removed
(commit d70421d). The release run r25 repeats both from a clean clone.

.. code-block:: text

   base  setup +0.159 ns, hold +0.073 ns, 135.9 mW, clock network 17.51 mW, register clock slew at
         tt 136.97 ps, port registers within 0.282 ns of the mean at ss
   ECO   setup +0.158 ns, hold +0.073 ns, 136.0 mW, 138 cells added or moved, frozen 8 of 8 items

Before and after
----------------

The columns of runs r08 and r21 are copied from the record of run r21, whose build folders no longer
exist. The column of this run is ``python3 scripts/compare_runs.py --rst`` with the base's build folder,
the report.json of its full ``signoff run`` (verdict FAIL on record only, see above) and its clock
report. Power is the workload run at tt_025C_1v80 as OpenSTA groups it. The macro share rests on the
SRAM's typical view, so the power and the IR drop are estimates. The clock report's skew over all
registers includes the seven early flops; the rows below the table give it without them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r08 (release 1.1)
     - Run r21 (release 1.2)
     - Run r24 (this run)
   * - Synthesized cells (buffers and ties too)
     - 63,748
     - 53,670
     - 53,670
   * - Synthesized logic cells (buffers and ties aside)
     - 56,074
     - 50,994
     - 50,994
   * - Placed cells after routing (taps and fill aside)
     - 80,869
     - 67,570
     - 66,512
   * - Standard-cell area, µm²
     - 697,085
     - 612,963
     - 589,834
   * - Utilization after routing, %
     - 50.8
     - 49.2
     - 48.8
   * - Wire length, mm
     - 2,560
     - 2,442
     - 2,428
   * - Vias
     - 503,161
     - 457,648
     - 453,616
   * - Global-route usage, first global route, %
     - 16.18
     - 15.44
     - 15.43
   * - Global-route overflow, first global route
     - 0
     - 0
     - 0
   * - Setup slack, func, ss_100C_1v60, ns
     - +0.188
     - +0.216
     - +0.159
   * - Hold slack, func, ss_100C_1v60, ns
     - +0.369
     - +0.362
     - +0.384
   * - Setup slack, func, tt_025C_1v80, ns
     - +3.794
     - +3.742
     - +3.803
   * - Hold slack, func, tt_025C_1v80, ns
     - +0.153
     - +0.138
     - +0.150
   * - Setup slack, func, ff_n40C_1v95, ns
     - +4.465
     - +4.370
     - +4.444
   * - Hold slack, func, ff_n40C_1v95, ns
     - +0.070
     - +0.062
     - +0.073
   * - Setup slack, shift, ss_100C_1v60, ns
     - +18.317
     - +18.030
     - +18.262
   * - Hold slack, shift, ss_100C_1v60, ns
     - +0.369
     - +0.362
     - +0.384
   * - Setup slack, shift, tt_025C_1v80, ns
     - +18.757
     - +18.602
     - +18.716
   * - Hold slack, shift, tt_025C_1v80, ns
     - +0.153
     - +0.138
     - +0.150
   * - Setup slack, shift, ff_n40C_1v95, ns
     - +18.909
     - +18.815
     - +18.889
   * - Hold slack, shift, ff_n40C_1v95, ns
     - +0.070
     - +0.062
     - +0.073
   * - Power in the workload run, mW (estimate)
     - 149.9
     - 146.8
     - 135.9
   * - Power of the clock network, mW
     - 28.81
     - 28.26
     - 17.51
   * - Power of the registers, mW
     - 15.88
     - 15.90
     - 15.87
   * - Power of the combinational logic, mW
     - 20.62
     - 18.03
     - 17.94
   * - Power of the macros, mW
     - 84.63
     - 84.63
     - 84.63
   * - Power in leakage, mW
     - 0.096
     - 0.096
     - 0.096
   * - Static IR drop, VDD, % (estimate)
     - 0.665
     - 0.659
     - 0.639
   * - Static IR drop, VSS, % (estimate)
     - 0.696
     - 0.692
     - 0.659
   * - Register clock skew, ss, ns (clock report)
     - 0.709
     - 0.641
     - 0.854
   * - Register clock insertion, mean, ss, ns (clock report)
     - 4.119
     - 3.929
     - 3.257
   * - Register clock insertion, largest, ss, ns (clock report)
     - 4.446
     - 4.251
     - 3.581
   * - Register clock skew, ff, ns (clock report)
     - 0.256
     - 0.231
     - 0.321
   * - Register clock insertion, mean, ff, ns (clock report)
     - 1.519
     - 1.441
     - 1.218
   * - Register clock insertion, largest, ff, ns (clock report)
     - 1.629
     - 1.552
     - 1.334
   * - Register clock skew, ss, early flops aside, ns (clock report)
     - not reported
     - not reported
     - 0.618
   * - Register clock skew, ff, early flops aside, ns (clock report)
     - not reported
     - not reported
     - 0.214
   * - Derate cost, reciprocal / limit bank, mean of 20 paths, ns (clock report)
     - not reported
     - 0.081 / 0.133
     - 0.056 / 0.072
   * - ECO reserve held, reciprocal / limit bank, ns (flow SDC, final database)
     - 1.47 (limit bank)
     - 1.42 / 1.57
     - 1.92 / 2.12
   * - Hold cells, clock-tree stage from one placement / final database
     - not reported
     - 112 / not recorded
     - 48 / 49
   * - Sign-off verdict of the report
     - PASS
     - PASS
     - FAIL (record only)

The routed base with its signal metal, its static drop map, VDD above VSS (11.5 and 11.9 mV at worst,
estimates), and the area between the boundary banks after the edit, with its added cells in yellow and
its moved or resized base cells in cyan:

.. image:: images/route_r24.png

.. image:: images/drop_r24.png

.. image:: images/eco_r24.png

Not checked in this run: the own checks of ``make checks`` other than the clock report, the views, and
a release run. Release run r25 covers them.
