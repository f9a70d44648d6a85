Run 13: incrementer on the interpolator output with a computed carry (ECO attempt 2)
=====================================================================================

The second attempt kept the half on the interpolator output and attacked what run r11 left unread:
the new cells' places, sizes and fanout, the round flop's place, and the slew buffers. The ECO stage now
places new cells at the mean of their pins and legalizes them before any timing, times every net with
placement estimates, sizes the new cells (and the base gates that drive them) before slew repair, and
repairs slew on new nets only. The round flop takes the ungated clk leaf of the register nearest to its
loads, beside boundary.active_address_reg at (1283.4, 990.1) µm, instead of a leaf among the settings
registers, and joins chain 5 there. Hold is repaired without margin beyond the SDC's, on new paths only.
Each trial below was judged at placement, and one was routed.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Worst setup at ss, placed
     - Cells added / moved
   * - a
     - carry as XOR of the copied new low bit and the old one, selecting old or old plus one
     - -1.687 ns, then repair_design stopped (RSZ-3006, base cells held)
     - 
   * - b
     - carry found as a net of the patched netlist, copied, and the incrementer mapped again by ABC
     - -1.689 ns; routed -1.912 ns, hold +0.065 ns
     - 150 / 34
   * - c
     - copies reuse only base nets that arrive by 11.5 ns
     - -1.505 ns
     - 184 / 38
   * - d
     - incrementer of NAND and NOR gates built by the script, carry in the NAND of the top bits
     - -1.466 ns
     - 223 / 53

The paths show the cause. The limit field was still rounded at its own bit 0, and the compressor keeps
only its bits 15:4, so the carry into the first kept bit is round AND bits 13 to 17 of the sum all 1.
The base netlist computes none of these five sum bits. In trial b the copy reused a late net of the
base adder (_070708_, 13.19 ns) and added four gates, so the carry arrived at 15.12 ns. In trial d,
with the copy started from nets that arrive by 11.5 ns, it still arrived at 14.776 ns, against a
required time of about 14.83 ns at the value registers. The reciprocal's carry (sum bit 13) arrived at
12.970 ns. ABC, which takes every input as equally early, also pushed the old bits of trial c through
six gates.

::

   eco: repaired: carry of boundary.limit_blend.value on eco_net_0 arrives at 14.776 ns
   eco: repaired: carry of boundary.reciprocal_blend.value on eco_net_127 arrives at 12.970 ns

Rounding the limit at its own bit 0 and then truncating four bits does not round the bound that the
compressor uses either: it stays truncated, with a bias of 15/32 LSB. The third attempt therefore
rounds the limit at the bits that are read, which needs only sum bit 17.

Not checked: sign-off items other than the stage's own timing. Trial b's routed database was not signed
off.
