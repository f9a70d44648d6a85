Run 01: trial synthesis and the choice of SAMPLE_BITS
=====================================================

The full RTL of commit a86d3d4 was synthesized with flow/synth.tcl (Yosys, ABC mapped for delay at
ss_100C_1v60) at three values of SAMPLE_BITS. The plan asks for the value that comes nearest to 38,000
placed cells, within 12 to 15.

.. list-table::
   :header-rows: 1

   * - SAMPLE_BITS
     - Cells
     - Flip-flops
     - Clock gates
     - Cell area (µm²)
   * - 14
     - 64,389
     - 5,678
     - 73
     - 495,608
   * - 13
     - 60,391
     - 5,499
     - 73
     - 473,378
   * - 12
     - 56,869
     - 5,317
     - 73
     - 446,132

Cell area is the chip area that Yosys reports less the ten macros (1,907,126 µm²). Every value is
above the planned 38,000 cells, and 12 comes nearest. The synthesized netlist at 12 is 75% of the
locked ceiling of 76,000 cells. The size comes mostly from the parallel-prefix adders and carry-save
trees that the 11.111 ns period needs at the slow corner. In the unit syntheses, ripple adders missed
the period by up to 3 ns, so every wide adder is a parallel-prefix adder.

The reference model decided whether 12 bits still meet the accuracy that design-review finding DR-1
asks for. The grey ramp case (PQ codes 0 to 1,000 through the whole chain, transparent settings) came
back monotonic with a worst error of 2 codes at SAMPLE_BITS 12 and 1 code at 13, against a bound of 2
codes. SAMPLE_BITS is therefore set to 12, which meets DR-1 at its bound.

Not run: placement at 12 and 13 (placement at 14 gave the first timing picture, recorded in run 02),
and the model's random-colour accuracy at 12, which the specification's Accuracy table gives.
