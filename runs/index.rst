Runs
====

Each row is a run that decided something. Slack is the worst setup slack at ss_100C_1v60 (estimated
parasitics before routing), hold is the worst hold slack at ff_n40C_1v95, and area is cells and macros.
A dash marks a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (µm²)
   * - r01 trial synthesis, SAMPLE_BITS 14, 13, 12
     - a86d3d4
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 2,353,258 at 12
   * - r02 first placement, SAMPLE_BITS 14
     - a86d3d4
     - placement
     - -1.574
     - -9.046
     - -
     - -
     - -
     - 2,612,330
   * - r03 placement, SAMPLE_BITS 12
     - 06b2b04
     - placement
     - +0.053
     - 0
     - -
     - -
     - -
     - 2,612,330
   * - r04 placement with the rounding reserve
     - 24466f4
     - placement
     - -0.017
     - -0.020
     - -
     - -
     - -
     - 2,593,752
   * - r05 first routed database, sign-off
     - 81e4587
     - routed, signed off in part
     - +0.365
     - 0
     - +0.074
     - 0
     - 9 (npc.2), 39 antenna nets
     - 2,582,562
   * - r06 full sign-off of the final database
     - ad3e839
     - GDS, signed off but for rtl
     - +0.202
     - 0
     - +0.099
     - 0
     - 0
     - 2,608,115
   * - r07 register match with the RTL, synthesized netlist
     - f6663fc
     - synthesis, rtl and equiv only
     - -
     - -
     - -
     - -
     - -
     - 2,401,555
   * - r08 make signoff from a clean checkout at RTL freeze
     - 8b99ff8
     - GDS, signed off but for the stale record
     - +0.188
     - 0
     - +0.070
     - 0
     - 0
     - 2,604,211
   * - r09 record renewed on the database of r08
     - 8b99ff8
     - SIGNOFF PASS
     - +0.188
     - 0
     - +0.070
     - 0
     - 0
     - 2,604,211
   * - r10 make signoff on the database of r08, record renewed
     - 3c44578
     - SIGNOFF PASS, own checks pass
     - +0.188
     - 0
     - +0.070
     - 0
     - 0
     - 2,604,211
   * - r11 first rounding ECO trial on the database of r08
     - 4012fb4
     - ECO database, partial sign-off
     - -1.370
     - -17.5
     - +0.100
     - 0
     - 0
     - 160 cells added
   * - r12 ECO attempt 1, half at the column registers
     - 01a2af7
     - ECO placement, stopped
     - -1.866
     - -
     - -
     - -
     - -
     - 158 gates and one flop
   * - r13 ECO attempt 2, incrementer with a computed carry
     - 01a2af7
     - ECO routed (trial b)
     - -1.912
     - -
     - +0.065
     - 0
     - -
     - 150 cells added, 34 moved
   * - r14 ECO attempt 3, rounding at the kept bits
     - 4be2746
     - ECO GDS, signed off but for setup
     - -0.353
     - -2.834
     - +0.065
     - 0
     - 0
     - 129 cells added, 31 moved, 5 removed
   * - r15 make signoff of both revisions from a clean checkout, release 1.0
     - a0b1941
     - base SIGNOFF PASS and release PASS; ECO SIGNOFF OPEN, release FAIL on the listed miss
     - +0.188 / -0.353
     - 0 / -2.834
     - +0.070 / +0.069
     - 0
     - 0
     - 2,604,211 / 2,605,996
   * - r16 ECO attempt 4, the late carry last
     - 11d588e
     - ECO GDS, setup met, slew missed on eight pins
     - +0.048
     - 0
     - +0.066
     - 0
     - 0
     - 226 cells added, 21 moved, 4 resized in place, 5 removed
   * - r17 ECO attempt 5, slew repaired for routing
     - 5b99039
     - ECO GDS, SIGNOFF PASS
     - +0.060
     - 0
     - +0.067
     - 0
     - 0
     - 227 cells added, 32 moved, 6 resized in place, 5 removed
   * - r18 make signoff of both revisions from a clean checkout, release 1.1
     - 4344c37
     - base and ECO SIGNOFF PASS, release PASS on both
     - +0.188 / +0.060
     - 0 / 0
     - +0.070 / +0.067
     - 0
     - 0
     - 2,604,210 / 2,606,905
   * - r19 base of release 1.2: no unread cells, ECO reserve, route in three sessions
     - 0e4aa17 to 0c76978
     - base GDS, SIGNOFF PASS (--record)
     - +0.235
     - 0
     - +0.080
     - 0
     - 0
     - 2,518,037
   * - r19 ECO attempts 1 to 4 on that base, 100 gates and one flop
     - 0c76978, 0f71059, 0cd2fe4
     - ECO GDS; attempt 3 SIGNOFF FAIL (slack, electrical)
     - -0.292 (attempt 3)
     - -2.208
     - +0.080
     - 0
     - 0
     - 153 cells added, 51 moved, 4 resized in place, 1 removed
   * - r20 make signoff of both revisions from a clean checkout, release 1.2
     - 0f71059
     - base SIGNOFF PASS, release PASS; ECO SIGNOFF OPEN, release FAIL (slack, electrical)
     - +0.235 / -0.292
     - 0 / -2.208
     - +0.080 / +0.080
     - 0
     - 0
     - 2,518,037 / 2,520,227
   * - r21 trials A to D of room for the ECO in the base, judged at placement
     - working trees of ccf1395, 484f08f
     - placement; trials A and D routed, trial D signed off (SIGNOFF PASS, ``--record``)
     - -0.304, -0.777, -0.371, -0.813 (flow slack on the reserve); +0.216 signed off (D)
     - -2.56, -11.0, -4.70, -6.68; 0 (D)
     - +0.062 (D)
     - 0
     - 0
     - 2,520,089 (D)
   * - r21 ECO attempts 1 to 3 on the bases with room
     - working tree of ccf1395, 0d5771c, a1cbae1
     - attempt 1 legalized only; attempts 2 and 3 routed
     - -0.808 legalized (1); -0.291 (2); -0.144 (3)
     - -0.898 (3)
     - +0.061
     - 0
     - 0
     - 157 cells added, 64 moved or resized, 1 removed (3)
   * - r22 make signoff of both revisions from a clean checkout, release 1.2 with the ECO room
     - 4eda3ca
     - base SIGNOFF PASS, release PASS; ECO SIGNOFF FAIL (slack open, record), release FAIL
     - +0.216 / -0.144
     - 0 / -0.890
     - +0.062 / +0.061
     - 0
     - 0
     - 2,520,089 / 2,522,263
   * - r23 clock tree planned from the floorplan, base routed
     - a784675
     - base SIGNOFF PASS (record); ECO stage -0.311 ns, not signed off
     - +0.169 / -0.311
     - -
     - +0.071
     - 0
     - 0
     - -
   * - r24 hue select register clocked early, base and ECO routed and signed off at 8 threads
     - 86334a9
     - base and ECO ``signoff run``: every item passed but record (base) and the stale pending row (ECO); both renewed
     - +0.159 / +0.158
     - -
     - +0.073 / +0.073
     - 0
     - 0
     - -
   * - r25 make signoff of both revisions from a clean checkout, release 1.3
     - d70421d
     - base and ECO SIGNOFF PASS in ``signoff run`` and ``--release``; databases equal to run r24's
     - +0.159 / +0.158
     - -
     - +0.073 / +0.073
     - 0
     - 0
     - -
   * - r26 ECO frozen check against the committed except list; make signoff of both revisions from a
       clean checkout, release 1.3.1
     - 058b135
     - ``make eco-frozen`` PASS (no macro, clock network cell or other register changed); base and ECO
       SIGNOFF PASS in ``signoff run`` and ``--release``; figures equal to run r25's
     - +0.159 / +0.158
     - -
     - +0.073 / +0.073
     - 0
     - 0
     - -
