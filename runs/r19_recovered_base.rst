Run 19: the base without its unread cells, with the ECO reserve, and the rounding ECO rebuilt on it
===================================================================================================

Development run of release 1.2 in the working build folder, 8 threads, on commits 0e4aa17 to 0f71059.
The base was built from synthesis to GDS and signed off with ``signoff run --record``; the ECO stage ran
on it in the attempts listed below. Every stage repeats exactly at 8 threads, so the clean release run
(run r20) rebuilds the same databases.

Synthesis
---------

The keep mark on the prefix adders' ``group_generate`` wires now comes off after ABC, and
``opt_clean -purge`` removes what then drives nothing (flow/synth.tcl, with the reason beside the
commands). ABC runs on the same netlist with the same mark as before, so its mapping is the same:

::

   size_table: RUN_R08_BUILD/synth/gmap.v: 63,758 cells, 10,078 driving only unread kept wires; the other 53,680 against this run's 53,680
   size_table: every one of 119 masters has as many cells in both mappings
   size_table: 0 synthesized cells drive only kept adder wires that nothing reads (0 buffers), 0 of them in the final netlist

The synthesized count fell from 63,748 to 53,670 standard cells (10 macros aside), exactly the 10,078
cells that drove only unread kept wires. No RTL changed. The tie cells after placement fell from 2,061
to 92, since most constants fed only the removed terms.

ECO reserve
-----------

The flow's bound on the interpolator outputs (constraints/gmap_flow.sdc) is now 2.1 ns, derived in the
specification's ECO plan from run r14's incrementer: 1.82 ns that the change needs beyond the base path,
and 0.3 ns for what routing costs the placement estimate. The address pins keep no reserve, since the
change adds no gate there. What the flow held, as flow slack against the bound (slow corner):

.. list-table::
   :header-rows: 1

   * - Stage
     - Flow slack
     - Reserve held
   * - placement
     - -0.273 ns
     - 1.83 ns
   * - clock tree
     - -0.431 ns
     - 1.67 ns
   * - global route (estimate), before and after repair
     - -1.065 / -0.965 ns
     - 
   * - detailed route, and after the repair round
     - -0.404 ns
     - 1.70 ns
   * - OpenSTA with the func SDC on the final database
     - reciprocal bank +1.696 to +2.304 ns, limit bank +1.824 to +2.144 ns
     - 1.70 ns

Run r08 held 1.469 ns (limit bank). Placement and sizing could not hold the whole 2.1 ns, so the base
keeps the 1.70 ns that they held, and no RTL was changed for more.

Routing: two faults found and mended
------------------------------------

First, the incremental global route after the global-route repair stopped:

::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (185, 117) usage=65534 limit=3000
   Error: route.tcl, 232 GRT-0228

65534 is a usage below zero in 16 bits. A full global route in the same session, tried next, worked,
but the antenna repair after detailed routing then rerouted every net (``GRT-0009 rerouting 64580
nets``) and the next detailed route started at 74,574 violations; that run was stopped. The route stage
now runs in three sessions: global route with its repair, written to a database; a fresh global and
detailed route of that placement; and the repair round. The antenna repair after detailed routing then
rerouted 5 nets, as expected.

Second, the repair round after routing, entered for 3 slew pins 2 ps over the limit and one SRAM output
over its capacitance limit, made the database worse. ``signoff run`` on it failed:

::

   FAIL  electrical   slew/func/ss_100C_1v60: 7 pins over; worst compress.pair_high[10]_reg/D 0.9979 ns (at most 0.75)
                      capacitance/func/ss_100C_1v60: 1 pins over; worst pq_decode.memory_a.macro/dout1[24] 33.66 fF (at most 27.56)
   FAIL  slack        setup/func/ss_100C_1v60: -0.33744 ns, compress.ratio[12]_reg/Q to compress.pair_both[14]_reg/D; 10 of 11402 endpoints miss

With the weak buffers barred, repair had taken dlymetal6s2s_1 delay cells as buffers (nine ``wire*``
and one ``max_cap*`` cell, none in run r08), and its setup repair and 30% slew margin changed cells on
1,088 nets, whose new routes came out longer: the reserve paths lost 0.25 ns (flow slack -0.404 to
-0.655 ns) and the compressor path above went from +0.237 to -0.337 ns. The SRAM output net took a
detour of about 200 µm round the crowded macro edge, which repair left as it was. The repair round now
bars the delay cells too, repairs slew and capacitance 10% below the limits and hold with no margin,
does not repair setup, and buffers an SRAM output that is over its capacitance limit beside its pin
(``route: pq_decode.memory_a.macro/dout1[24] over its capacitance limit, buffered at (2008.4, 1836.4)
um``). It then rerouted 24 nets, kept setup and hold as they were, and left no slew or capacitance miss.

Base sign-off
-------------

``signoff run -j 8 signoff/gmap.toml --record`` on the final database gave SIGNOFF PASS, and renewed the
base rows of runs/signoff.csv (commit 03343ef):

::

   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 6 of 17364 compare points rest on 20000 random cycles (linearize.eval_b.square[1], ...)
   PASS  lvs          10 of 10 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=53670 cell_area_um2=6.1091e+05 wire_length_um=2.4205e+06 power_mw=146.52 setup_slack_ns=0.23537 hold_slack_ns=0.080196
   SIGNOFF PASS gmap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The bench, coverage (100% of lines, 95.6% of branches) and mutants (28 of 30, 19 of 20 in control) are
those of release 1.1, since neither the RTL nor the testbench changed. The worst setup path is now
compress.pair_low[16] (+0.235 ns at ss_100C_1v60). scripts/measure.py gives a starting utilization of
44.68% inside the outline kept from RTL freeze and passes with that item open; make check-floorplan
passes its other items and lists the same item as open.


ECO revision
------------

The ECO stage ran on the new base database without any base name written by hand: scripts/eco_cones.py
finds every base net it reads by simulation and proves it with ABC, and scripts/eco_frozen.py writes the
frozen except list of signoff/gmap_eco.toml from the stage's change list (``make eco-signoff`` runs it
first; on run r17's change list it reproduced the list of release 1.1 exactly). The base no longer has
the unread kept prefix terms that release 1.1's late-carry incrementer was built from, so that
incrementer was removed, and the stage builds the quad incrementer behind the copied rounding carry:
100 gates and one flop, within the 60 to 120 that the requirements expect.

::

   eco_cones: 6064 endpoints proved unchanged, 30 changed (11 of them alike in simulation), 1 new registers, 0 removed
   eco_cones: 11 copied gates mapped again into 9
   eco_cones: all 31 new functions proved equal to the ECO netlist
   eco_cones: 1 registers and 100 gates to add, 30 pins to reconnect

.. list-table:: ECO trials and attempts on the run r19 base (slow corner)
   :header-rows: 1

   * - Trial or attempt
     - Commit, threads
     - Placed (repaired)
     - Routed
     - Cells added / moved
   * - trial: NAND, NOR and XOR in place of AND, NAND and XNOR (101 gates), on an earlier base whose
       repair round rerouted 1,088 nets
     - working tree of 0c76978, 4
     - limit -0.133 ns, reciprocal -0.064 ns
     - not routed
     - 202 / 55
   * - trial: AND, NAND and XNOR, on the same earlier base
     - working tree of 0c76978, 4
     - limit +0.140 ns, reciprocal +0.254 ns
     - stopped after detailed routing in the router's retry step (``eco: D has no access point``, then
       ``invalid command name "}"``); not read further, and the step is unchanged
     - 158 / 52
   * - attempt 1: AND, NAND and XNOR
     - 0c76978, 8
     - limit +0.124 ns, reciprocal +0.222 ns
     - -0.375 ns (reciprocal bit 15); 3 pins at 0.78 ns of slew
     - 153 / 52
   * - attempt 2: a second round of sizing and repair on the extracted routes, with the incremental
       global route
     - working tree of 0f71059 without the full global route, 8
     - as attempt 1
     - the second round stopped with RSZ-0074 (a global route that reaches 2 of 3 pins of an ECO net,
       since antenna repair had added a diode), and the stage ended with an error
     - 
   * - attempt 3: as attempt 2 after a full global route
     - 0f71059, 8
     - as attempt 1
     - first route -0.375 ns; the second round's setup repair reached -0.337 ns before RSZ-0074 stopped it
       again; after the second route -0.294 ns, and 3 pins at 0.79 ns of slew
     - 153 / 55
   * - attempt 4: sizing once more after legalization
     - 0cd2fe4 (after the release run's commit), 4
     - limit +0.124 ns before legalization, -0.251 ns after it, -0.127 ns after sizing again;
       reciprocal +0.222, -0.239 and -0.173 ns
     - first route -0.280 ns; the second round changed nothing; 1 pin at 0.83 ns of slew
     - 177 / 63

Two further trials at 4 threads (commit d89fe00) let base cells within a radius of each new or resized
cell shift during legalization (``ECO_NEIGHBOUR_RADIUS``; flip-flops, clock cells, ties and diodes stay
locked). With 6 µm the legalization cost fell to 0.06 ns on the reciprocal bank and 0.27 ns on the limit
bank (-0.014 ns after sizing again), but 540 base cells moved, and 693 cells added or moved break the
limit of 300; with 2 µm, 184 moved (348 in all) and the limit bank stood at -0.145 ns. Neither was
routed. The setting stays at 0 (no base cell shifts).

``signoff run --record`` on attempt 3's database (4 threads) failed two checks, and every other check
passed:

::

   FAIL  electrical   slew/func/ss_100C_1v60: 3 pins over; worst eco_cell_91/A 0.7903 ns (at most 0.75), _68250_/X 0.7903 ns (at most 0.75)
   FAIL  slack        setup/func/ss_100C_1v60: -0.29245 ns (at least 0), boundary.hue_select_column[0]_reg/Q to
                      boundary.reciprocal_blend.value[15]_reg/D; 16 of 11404 endpoints miss, by 2.208 ns in all
   PASS  equiv, rtl (the same 6 random compare points as the base), gatesim, lvs, drc, antenna, routing,
         frozen (with the generated except list), goals (204 cells added or moved), clocks, power (146.6 mW,
         estimate), ir (0.66% and 0.69%, estimate), bench, coverage, mutants and the rest
   SIGNOFF FAIL gmap_eco (not signed off): 28 passed; failed: slack, electrical

The own checks pass on attempt 3's database: four-state on the patched RTL with the rounding case (852
cycles, no control output unknown), scan shift through six chains of 666 flops and two of 665, and the
clock and capture reports; on the base database they pass too, and scripts/measure.py lists the
utilization target as open.

Reading of the miss. The worst path of attempt 3 runs from the base's old bit 15 of the reciprocal
(``_68353_``, an XOR that the stage resized to xor2_4, 38 fF, 0.47 ns of slew) through a repair buffer,
the AND of its quad (and4_4, 0.66 ns into 32 fF) and the NAND and XNOR of the bit. Timed with placement
estimates on that same placement it misses by 0.203 ns, and with its extraction by 0.294 ns, so most of
the loss comes before routing. Attempt 4 shows where: the edit placed with +0.124 and +0.222 ns, and
legalizing what repair had added or resized, with every other base cell locked, took 0.37 to 0.46 ns,
because those cells find free sites only away from the crowded street round the boundary banks. Sizing
again after legalization won back about 0.1 ns. The next attempt should leave room where the edit
lands: legalize each new or larger cell before it is timed, or let the base cells next to it shift a
few sites (each counts as moved, against the limit of 300), and run the repair on the routes in a
session of its own, as the base's route stage does, so that RSZ-0074 does not stop it.

By the rule for release 1.2, three recorded attempts have missed, so release 1.1 remains the release
that ships. signoff/pending lists the two failing items of the ECO revision with this figure and cause.


The layout of the base (signal metal in colour) and its static drop map, VDD above VSS, each rail
from white to red at its own worst drop (11.9 mV on VDD, 12.4 mV on VSS, estimates):

.. image:: images/route_r19.png

.. image:: images/drop_r19.png

The ECO's area between the boundary banks (x 1,160 to 1,760 µm, y 660 to 1,060 µm), attempt 3, with its
added cells in yellow and its moved or resized base cells in cyan; the street is full, and the added
cells spread over about 100 µm round each bank:

.. image:: images/eco_r19.png

Before and after
----------------

``python3 scripts/compare_runs.py --rst`` with run r08's build folder, sign-off report and clock report,
and run r19's. Power is the workload run at tt_025C_1v80, split as OpenSTA groups it; the macro share
rests on the SRAM's typical view, so the power and the IR drop are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r08 (releases 1.0 and 1.1)
     - Run r19 (release 1.2)
     - Change
   * - Synthesized cells (buffers and ties too)
     - 63,748
     - 53,670
     - -10,078 (-15.8%)
   * - Synthesized logic cells (buffers and ties aside)
     - 56,074
     - 50,994
     - -5,080 (-9.1%)
   * - Placed cells after routing (taps and fill aside)
     - 80,869
     - 67,365
     - -13,504 (-16.7%)
   * - Standard-cell area, µm²
     - 697,085
     - 610,911
     - -86,174 (-12.4%)
   * - Utilization after routing, %
     - 50.8
     - 49.2
     - -1.6 (-3.2%)
   * - Wire length, mm
     - 2,560
     - 2,420
     - -139 (-5.4%)
   * - Vias
     - 503,161
     - 455,094
     - -48,067 (-9.6%)
   * - Global-route usage, first global route, %
     - 16.18
     - 15.35
     - -0.83 (-5.1%)
   * - Global-route overflow, first global route
     - 0
     - 0
     -
   * - Setup slack, func, ss_100C_1v60, ns
     - +0.188
     - +0.235
     - +0.048 (+25.5%)
   * - Hold slack, func, ss_100C_1v60, ns
     - +0.369
     - +0.425
     - +0.055 (+15.0%)
   * - Setup slack, func, tt_025C_1v80, ns
     - +3.794
     - +3.766
     - -0.028 (-0.7%)
   * - Hold slack, func, tt_025C_1v80, ns
     - +0.153
     - +0.175
     - +0.022 (+14.3%)
   * - Setup slack, func, ff_n40C_1v95, ns
     - +4.465
     - +4.335
     - -0.130 (-2.9%)
   * - Hold slack, func, ff_n40C_1v95, ns
     - +0.070
     - +0.080
     - +0.010 (+14.9%)
   * - Setup slack, shift, ss_100C_1v60, ns
     - +18.317
     - +17.884
     - -0.433 (-2.4%)
   * - Hold slack, shift, ss_100C_1v60, ns
     - +0.369
     - +0.425
     - +0.055 (+15.0%)
   * - Setup slack, shift, tt_025C_1v80, ns
     - +18.757
     - +18.537
     - -0.220 (-1.2%)
   * - Hold slack, shift, tt_025C_1v80, ns
     - +0.153
     - +0.175
     - +0.022 (+14.3%)
   * - Setup slack, shift, ff_n40C_1v95, ns
     - +18.909
     - +18.780
     - -0.130 (-0.7%)
   * - Hold slack, shift, ff_n40C_1v95, ns
     - +0.070
     - +0.080
     - +0.010 (+14.9%)
   * - Power in the workload run, mW (estimate)
     - 149.9
     - 146.5
     - -3.4 (-2.3%)
   * - Power of the clock network, mW
     - 28.81
     - 28.14
     - -0.66 (-2.3%)
   * - Power of the registers, mW
     - 15.88
     - 15.90
     - +0.02 (+0.1%)
   * - Power of the combinational logic, mW
     - 20.62
     - 17.85
     - -2.77 (-13.4%)
   * - Power of the macros, mW
     - 84.63
     - 84.63
     - -0.00 (-0.0%)
   * - Power in leakage, mW
     - 0.096
     - 0.096
     - -0.000 (-0.0%)
   * - Static IR drop, VDD, % (estimate)
     - 0.665
     - 0.658
     - -0.007 (-1.0%)
   * - Static IR drop, VSS, % (estimate)
     - 0.696
     - 0.691
     - -0.006 (-0.8%)
   * - Register clock skew, ss, ns (clock report)
     - 0.709
     - 0.644
     - -0.065 (-9.2%)
   * - Register clock insertion, mean, ss, ns (clock report)
     - 4.119
     - 3.935
     - -0.184 (-4.5%)
   * - Register clock insertion, largest, ss, ns (clock report)
     - 4.446
     - 4.241
     - -0.205 (-4.6%)
   * - Register clock skew, ff, ns (clock report)
     - 0.256
     - 0.238
     - -0.018 (-7.0%)
   * - Register clock insertion, mean, ff, ns (clock report)
     - 1.519
     - 1.442
     - -0.077 (-5.1%)
   * - Register clock insertion, largest, ff, ns (clock report)
     - 1.629
     - 1.552
     - -0.077 (-4.7%)
   * - Sign-off verdict of the report
     - PASS
     - PASS
     -

The removed cells took 2.8 mW of combinational power and 0.7 mW of clock power (the tree, with the same
5,327 register sinks, has an insertion delay of 3.94 ns at ss in place of 4.12 ns), and the registers
and macros are unchanged. Of the 146.5 mW that remain, the macros take 84.6 mW (58%, from the SRAM's
typical view), the clock network 28.1 mW (19%), combinational logic 17.9 mW and the registers 15.9 mW. A
job on the clock tree can therefore win at most the 28.1 mW of the network itself, less what the
registers' clock pins and the macros' clock inputs need. The first global route's usage fell from 16.18%
to 15.35% with no overflow before or after.
