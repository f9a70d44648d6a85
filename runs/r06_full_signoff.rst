Run 06: full sign-off of the final database
===========================================

The placed database of run 04 went through the clock tree, routing with its repair round, the final
stage and the GDS on 8 threads, and `signoff run --record` judged it whole, in both modes at the three
corners. The flow was that of commit ad3e839, which adds two changes to run 05. The clock tree now
pads the clock input of every gate whose registers still arrive early, so that gated and ungated
registers meet near the mean arrival. The repair round on the routed database bars buffers below
size 8 and keeps 30% of the slew limit in hand. Run 05 had shown that a new net gets no wire of its
own until it is routed, so repair took a clkbuf_1, and then a clkbuf_4, for a 600 µm net out of a
far-edge strip and left 2.8 ns and then 1.07 ns of slew there. The routing stage's main round ran from
an edit of route.tcl before that commit, whose global-route slew margin (20% or 25%) is not recorded.

Every item but one passes. Timing, LVS, DRC, antennas, electrical, clocks, gate simulation of the final
netlist, equivalence with the synthesized netlist, power and IR drop all pass:

::

   PASS  slack        42 of 42 items passed
   PASS  lvs          10 of 10 items passed, 729 s
   FAIL  drc          3 of 4 items passed, 1480 s
           fail pending/*: nothing fails under the pending row gmap:drc: remove the row
           note: density was not checked
   OPEN  rtl          5 of 6 items passed, 572 s
           fail registers: 51 of 5677 registers' next states differ from the RTL: lms_to_ictcp.gen_lms_to_ictcp.out_1_q[0], ...
           note: 89 registers of the RTL have no partner: cordic.gen_stage[5].gen_iterate.z_q[0], ...
   figures: ... power_mw=149.88 period_ns=11.111 setup_slack_ns=0.2019 hold_slack_ns=0.098736 timed_endpoints=22990

The FAIL lines of drc, antenna, clocks, electrical, gatesim, equiv, power, ir and record say only that
their pending rows no longer fail, and those rows are now removed. The worst setup path runs from
settings.gain_pair[1][31]_reg to settings.gain_pair[2][15]_reg (+0.202 ns at ss_100C_1v60), and the
worst hold path ends at ff_n40C_1v95 with +0.099 ns.

The rtl item compares the final netlist with the RTL register by register. The registers it names are
the outputs of the two constant matrices around the ICtCp space and three bits of the first CORDIC
stage, and the registers of the RTL that it finds no partner for are constant or unread bits of carry-save
sums that synthesis removed. Equivalence of the final netlist with the synthesized one passes, and the
bench passes on the RTL and on both netlists, so the difference is taken to lie in how the check pairs
the registers, but that is not yet shown. It stays open in signoff/pending.

The project's own checks ran on the same database and passed: the scan shift simulation at 25 MHz (8
chains of 665 or 666 flops), the four-state simulation (no control output unknown in 852 cycles after
reset), the clock report and the floorplan measurements.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 06
   * - Setup slack, ss_100C_1v60, func
     - +0.365 ns
     - +0.202 ns
   * - Hold slack, ff_n40C_1v95
     - +0.074 ns
     - +0.099 ns
   * - Antenna nets
     - 39
     - 0
   * - DRC markers
     - 9 (npc.2)
     - 0
   * - Slew and capacitance misses
     - 135 and 1
     - 0 and 0
   * - Clock-pin slew misses at typical
     - 64 pins, worst 269 ps
     - 0
   * - Skew over registers, slow corner (clock report)
     - 0.92 ns
     - 0.54 ns (0.71 ns with the macro clock pins)
   * - Clock insertion delay, slow / fast (mean)
     - 4.03 / 1.48 ns
     - 4.13 / 1.52 ns
   * - Cells (logic), cell area
     - 80,996, not recorded
     - 81,325, 700,989 µm²
   * - Power (workload activity)
     - not run
     - 149.9 mW, estimate
   * - Static IR drop, VDD / VSS
     - not run
     - 12.0 mV (0.67%) / 12.5 mV (0.70%), estimate

Power and IR drop are estimates, because the SRAMs' power rests on their typical-only Liberty and on
the 5 mW each that the specification assigns. The drop map below (`make images`) shows each rail from
white to red at its own worst drop, VDD above VSS, with the supply fed at both ends of the met5 straps.

.. image:: images/drop_r06.png

.. image:: images/route_r06.png

Not checked: metal density (the DRC deck does not judge it here), and the inside of the SRAM macros.
