Run 08: make signoff from a clean checkout at RTL freeze
========================================================

`make signoff` ran in a fresh clone of commit 8b99ff8 (RTL freeze at f6663fc), with an empty home
folder and 8 threads. It rebuilt the block from synthesis to GDS, ran `signoff run` on the final
database and then the project's own checks. It took 1 hour 41 minutes:

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis and floorplan
     - 2
   * - placement
     - 21
   * - scan stitching and clock tree
     - 3
   * - routing (main round)
     - 38
   * - repair round, final stage, GDS
     - 4
   * - sign-off (DRC is 29 of its 32 minutes)
     - 32
   * - own checks
     - 3

Every sign-off check passed except record:

::

   PASS  equiv        6 of 6 items passed, 152 s
   PASS  slack        42 of 42 items passed, 174 s
   PASS  gatesim      20 of 20 items passed, 317 s
   PASS  rtl          7 of 7 items passed, 514 s
   PASS  lvs          10 of 10 items passed, 973 s
   PASS  drc          3 of 3 items passed, 1743 s
   FAIL  record       16 of 17 items passed, 0 s
           fail excepted_endpoints: 2446, recorded as 2464 (within 0.02)
   figures: ... synth_cells=63748 ... power_mw=149.94 period_ns=11.111 setup_slack_ns=0.18751 hold_slack_ns=0.06978
   SIGNOFF FAIL gmap (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

The figures in runs/signoff.csv were those of run 06, before RTL freeze. The netlist of the frozen RTL
has 2,446 endpoints under the SDC's exceptions in place of 2,464, and the record's tolerance does not
cover that count. The 18 are antenna diode pins, not the registers that f6663fc removed, which have no
reset. Both exceptions on rst_n count the pins that it reaches in mode shift, which are the same 1,158
register and port pins in both runs but 69 diode pins in run 06 and 60 here (2 × 9 = 18, from the
shift-mode timing reports of run 06 and of run 10 on this database). The lock check had nothing to
compare because the clone stood alone, and it passes in the working checkout. The four own checks
passed: the four-state simulation, the scan shift through 8 chains of 665 or 666 flops, the clock
report and the floorplan measurements.

The review findings that this pass had to confirm stand as follows on the database of run 08.

.. list-table::
   :header-rows: 1

   * - Finding
     - Evidence
   * - DR-3, far-edge read data
     - electrical passes on every dout and address pin. scripts/capture_report.tcl finds 512 read-data
       loads at a median of 16.0 µm and a 95th percentile of 19.4 µm from their pins, the worst a
       repair buffer 85.7 µm from pq_encode.memory_a dout1[31]
   * - DR-4, SRAM input transition
     - repair completed in placement, and electrical passes with the listed macro pins
   * - DR-5, ungated macro clocks
     - the bench runs flags and loads pass, and the clock report lists all 20 macro clock pins on
       ungated leaves
   * - DR-10, far-edge clk1
     - clocks passes (no clock pin over 150 ps at typical), and the clock report lists a buffer in the
       far-edge strip, about 10 µm from each used clk1

The router's main round ended with no violation and no antenna net, and the repair round found
nothing to repair (no slew, capacitance or antenna miss, hold +0.065 ns at the fast corner in the
flow's own timing). Global routing had no overflow, and used 22.9%, 20.7%, 12.5% and 6.3% of met1 to
met4.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 08
   * - Synthesized cells
     - 63,727
     - 63,748
   * - Flops
     - 5,328
     - 5,327
   * - Setup slack, ss_100C_1v60
     - +0.202 ns
     - +0.188 ns
   * - Hold slack, ff_n40C_1v95
     - +0.099 ns
     - +0.070 ns
   * - Skew over registers, slow / fast (clock report)
     - 0.54 / 0.20 ns
     - 0.71 / 0.26 ns
   * - Cell area
     - 700,990 µm²
     - 697,080 µm²
   * - Wire length
     - 2,543 mm
     - 2,560 mm
   * - Power (workload activity), estimate
     - 149.9 mW
     - 149.9 mW

Run 09 renewed the record from this database with `signoff run -j 8 --record`, in the same clone. It
gave the same figures and SIGNOFF PASS, with lock not applicable for the same reason, in 36 minutes.
The drop map below comes from that run, and shows each rail from white to red at its own worst drop
(12.0 mV on VDD, 12.5 mV on VSS, estimates), VDD above VSS.

.. image:: images/drop_r08.png

.. image:: images/route_r08.png
