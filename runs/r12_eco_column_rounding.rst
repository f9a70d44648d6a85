Run 12: rounding at the column registers (ECO attempt 1)
=========================================================

Run r11 added the rounding half after the interpolator's last adder, on the path with the least time.
The first attempt of the closure moved it one stage earlier, to the column registers: both columns
take round x 2^(F - 1), and since the hue weights sum to 64, the sum then carries exactly the half of
the output LSB. The output path keeps its base depth, and the carry into the column bits is round itself,
a static register.

The patched RTL adds ``round << (F - 1)`` to both column sums. The ECO stage (flow/eco.tcl at the state
of this run, 4 threads, stopped after placement) found 70 changed endpoints, 68 of them column bits 7 to
23 in four banks, and built an incrementer on each bank's old inputs: 1 flop and 158 gates.

::

   eco: edited, placement estimate: slow corner, worst setup slack -2.083 ns
   eco: sized: slow corner, worst setup slack -1.866 ns

The base keeps little time on those registers. OpenSTA on the run r08 database (func SDC, its own
extraction) gives the column bits 7 to 14 between +0.90 and +2.47 ns at ss, but bits 15 to 23 only
+0.44 to +1.19 ns, with reciprocal_blend.even_column[19] at +0.439 ns. The worst edited path ends on
limit_blend.even_column[22]: the old column bit (an xor2_1 of the column adder) gains four loads and
takes 0.68 ns, and the carry to bit 22 passes three AND gates of four before its XOR (0.78, 0.71 and
0.62 ns), 2.8 ns behind the adder where 0.6 ns are left.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (run 08)
     - Column rounding, placed
   * - Worst setup slack on the changed registers, ss
     - +0.439 ns (column bit 19)
     - -1.866 ns after sizing
   * - Changed registers
     - 
     - 68 column bits and 2 CORDIC bits
   * - Gates added
     - 
     - 158 and one flop

Even an ideal incrementer needs two gates behind the latest old column bit, about 0.5 ns at ss with
short wires, and the columns' high bits arrive within 0.44 ns of their edge. The attempt was stopped at
placement and not routed. The half stays on the interpolator output, and the next attempts shorten the
incrementer there, where the base keeps 1.469 ns.

Not checked: routing, sign-off, and the bench of this RTL variant (the model is the same, since the
column half gives exactly the same sum).
