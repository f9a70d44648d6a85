Run 14: rounding at the kept bits, with a shallow incrementer (ECO attempt 3)
==============================================================================

Run r13 showed that the limit's carry cannot arrive in time while the limit is rounded at its own bit
0. The third attempt rounds each field at the last bit that the compressor reads (the specification's
Rounding section), which leaves one sum bit per carry: bit 13 for the reciprocal and bit 17 for the
limit. The patched RTL names that carry (``round_up``, kept through synthesis), and the ECO stage copies
it from the resynthesized netlist, reusing the base adder's kept group terms, so it costs 9 gates.

A limit that rounds from 0xFFF0 up would carry past 16 bits. A first patch let it wrap, and bench run
rounding failed on it (the reciprocal probes hold every limit node at 0xFFFF). Keeping the truncated
value at 0xFFF cost a fourth gate on every bit (-1.169 ns placed). The limit now holds while its bit 15
is 1, where the compressor clamps alike for every bound, so the outputs are exactly those of a rounded
limit and the hold is one more input of the last NAND.

Each trial below was judged at placement (setup at ss, placement estimates, 4 threads).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Limit bank
     - Reciprocal bank
     - Added / moved / removed
   * - a
     - NAND, NOR and XOR behind the old bits; limit wraps (bench fails)
     - -0.705 ns (both banks)
     - 
     - 116 / 26 / 0
   * - b
     - limit saturates at 0xFFF with a fourth NOR term
     - -1.169 ns
     - -0.570 ns
     - 127 / 23 / 0
   * - c
     - limit holds while bit 15 is 1
     - -0.964 ns
     - -0.546 ns
     - 135 / 21 / 0
   * - d
     - AND of each group of four, NAND, XNOR, in place of NAND, NOR, XOR
     - -0.529 ns
     - -0.328 ns
     - 102 / 21 / 0
   * - e
     - base gates up to three levels in front of the new cells may be resized
     - -0.331 ns
     - -0.242 ns
     - 109 / 32 / 0
   * - f
     - five levels, and the new XNOR drives each register directly, so the buffer in front is swept
     - -0.330 ns
     - +0.020 ns
     - 108 / 34 / 5
   * - g
     - buffering and cloning allowed on the freed base nets
     - -0.200 ns
     - +0.005 ns
     - 129 / 33 / 5

Two more changes were tried on trial g and taken out again: replacing the two slow OR gates of four in
the base adder by inverters and a NAND (-0.207 ns) and giving every drive-1 base gate on the failing
paths drive 2 (-0.286 ns, 64 cells moved).

The run of record is trial g from a clone of commit 4be2746 at 8 threads, with the patched netlist of
``make eco-synth`` and the base database of run r08. It repeats trial g exactly at placement, and then
routes 259 nets with no router violation.

::

   eco: 1 registers and 100 gates added, 30 endpoints moved
   eco: settings.round_reg clocked from clock_pad_14017602 beside lms_to_ictcp.active_1_reg at (1157.4, 1090.7)
   eco: settings.round_reg stitched into chain 5 after lms_to_ictcp.gen_lms_to_ictcp.out_0_q\[2\]_reg, now 666 flops
   eco: repaired: carry of boundary.limit_blend.value on eco_net_0 arrives at 13.650 ns
   eco: repaired: carry of boundary.reciprocal_blend.value on eco_net_41 arrives at 12.997 ns
   eco: 129 cells added, 33 moved or resized, 5 removed
   eco: routed: slow corner, worst setup slack -0.354 ns, worst hold slack 0.289 ns

The worst path after routing (OpenSTA, func SDC, the stage's own extraction) runs through the limit's
carry. Its copy starts from a late net of the base adder, and a clone that setup repair made drives
five loads over 77 µm:

::

   pin                      cell       fo  wire_um  arr_ns  incr_ns
   _070708_/Y               a21oi_4     3       53  12.442   0.409   base adder
   eco_cell_m2/X            xor2_2      2       70  12.842   0.399   rounding carry
   clone18606/Y             nor2_2      5       77  13.460   0.617
   eco_cell_34/X            and3_2      1       53  14.147   0.686   low bits with the carry
   eco_cell_35/Y            nand4_4     1       17  14.446   0.297
   eco_cell_36/Y            xnor2_2     1       20  14.756   0.310   value[14] D, slack -0.354

In run r11 the same register's path ended 1.370 ns late:

::

   _070725_/X               xor2_1      4       78  13.900   0.859   base adder, old bit
   eco_cell_65/X            and4_1      4       49  14.766   0.865
   eco_cell_70/X            and4_1      1       13  15.298   0.531
   eco_cell_71/X            and2_4      1       16  15.631   0.333
   eco_cell_72/X            xor2_1      1        4  15.766   0.135   value[14] D, slack -1.370

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (run r08)
     - ECO, run r11
     - ECO, this run
   * - Setup slack at ss, func
     - +0.188 ns
     - -1.370 ns
     - -0.353 ns (sign-off), 17 endpoints, TNS -2.834 ns
   * - Changed bank slack at ss
     - 
     - 
     - limit -0.353 ns, reciprocal and CORDIC positive
   * - Hold slack at ff
     - +0.070 ns
     - +0.100 ns
     - +0.069 ns (sign-off), no delay cell added
   * - Cells added / moved / removed
     - 
     - 160 / 4 / 0
     - 129 / 31 (and 2 resized in place) / 5
   * - Gates of the change
     - 
     - 122
     - 100 and one flop

``signoff run signoff/gmap_eco.toml`` on this database (8 threads, same clone) passed 27 checks and failed
four:

::

   FAIL  slack   setup/func/ss_100C_1v60: -0.35271 ns, boundary.hue_select_column[0]_reg/Q to
                 boundary.limit_blend.value[14]_reg/D; 17 of 11399 endpoints miss, by 2.834 ns in all
   FAIL  frozen  2 frozen.except names that match no change: _070076_, _093641_
   ERROR goals   this run measured no figure cells_added + cells_moved
   ERROR record  runs/signoff.csv has no row for gmap_eco
   PASS  equiv, rtl, gatesim, lvs, drc, antenna, routing, electrical, clocks, power, ir and the rest

The two cells in frozen were resized in place, which moves nothing, so the list no longer names them.
A goal takes a formula as its value, so the cell goal is now cells_added_or_moved, 129 + 31 = 160. The
record was written with ``--record`` on the checks that give its figures, and the frozen table and the
goals passed in that run. Power is 150.0 mW in the workload run and the static IR drop 0.67% on VDD
and 0.70% on VSS, estimates because the SRAMs have typical-only Liberty. Hold at ff_n40C_1v95 is
+0.069 ns. The own checks pass on this database: four-state on the patched RTL with the rounding case
(852 cycles, no control output unknown), scan shift through six chains of 666 flops and two of 665, the
clock report (skew 0.71 ns over registers at ss, mean insertion 4.12 ns) and the capture report.

The picture (runs/images/eco_r14.png, ``make eco-image``) shows the area from (760, 720) to (1760, 1120)
µm: the new cells in yellow, the resized base cells in cyan. The two clusters are the reciprocal bank
(left) and the limit bank (right). The scattered cells along the top are the buffers of the round flop's
input from the packet decoder and its output to the CORDIC.

This is the third attempt, and it misses by 0.353 ns on ten bits of the limit bank. The ECO revision
stays in signoff/pending with this figure. The cause is the depth behind the base adder's last carry:
the rounding carry and the group ANDs each take one more gate and the long nets of a bank that spans
80 by 110 µm, where 1.469 ns remain. Not tried: a faster copy of the adder's top carries for the limit
bank, and carry nets duplicated for each group of loads.
