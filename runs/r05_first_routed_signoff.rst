Run 05: first routed database and sign-off
==========================================

The placed database of run 04 went through scan stitching, the clock tree, global and detailed routing
and one repair round on the routed database (`make route`, 8 threads), and `signoff run` then judged
the routed database in both modes at the three corners, with parasitics extracted afresh. Gate
simulation of the final netlist, equivalence, power and IR drop were not run on it.

Scan stitching made eight chains of 665 or 666 flops from west to east. The two reset-synchronizer
flops stay out of the chains. Every macro clock pin hangs on an ungated leaf, and each used clk1 is
fed by its own buffer in the far-edge strip, about 9.4 µm from the pin.

Timing passed at every corner in both modes:

::

   slack pass setup/func/ss_100C_1v60 0.36493 ns (at least 0), compress.ratio[12]_reg/Q to compress.pair_both[15]_reg/D
   slack pass hold/func/ff_n40C_1v95 0.074166 ns (at least 0), packet.receive_state[1]_reg/Q to packet.receive_state[0]_reg/SCD
   slack pass min_period/func/ss_100C_1v60 9.32 ns (at least 0), boundary.even_macro.macro/clk0
   slack pass setup/shift/ss_100C_1v60 18.679 ns (at least 0), ...

The router finished with no violation, and routing, LVS, placement, macros, grid, corners,
parasitics, sdc, constrained and exceptions passed. These failed:

::

   antenna fail nets 39 nets break an antenna rule: _007298_ on met1 at place13247/A (ratio 462.78, at most 400.00) ...
   drc fail rule/npc.2 9 of 'npc.2 : min. npc spacing ...' at (2799.18, 888.24) in gmap ...
   clocks fail slew/func/tt_025C_1v80 269.37 ps (at most 150), output_encode.eval_r.word[21]_reg/CLK; 64 of 5328 pins over
   electrical fail slew/func/ss_100C_1v60 135 pins over; worst clone18448/A 1.076 ns (at most 0.75)
   electrical fail capacitance/func/ss_100C_1v60 1 pins over; worst pq_encode.memory_b.macro/dout0[24] 45.43 fF (at most 27.56)
   crossings fail unlisted/func 2 crossings with no [[crossing]] entry: rst_n (asynchronous) to reset_sync.second_stage_reg (clk)

The crossing is the reset synchronizer itself, which the configuration now lists as a reset crossing
in mode func and as a bypass in mode shift. The npc.2 markers sit beside tie cells, as the closing
notes of the sign-off command describe for conb_1. The clock-pin slew and the slew misses come from
long leaf nets and from antenna diodes on long nets, and one port-0 read-data net of a PQE macro is
routed too far to its capture register. These are the next work, in the route stage's repair round.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ss_100C_1v60, func
     - +0.365 ns
   * - Hold slack, ff_n40C_1v95
     - +0.074 ns
   * - Clock insertion delay, ss / tt / ff
     - 4.03 / 2.24 / 1.48 ns
   * - Skew over the block's registers
     - 0.92 ns
   * - Port skew
     - 0.31 ns
   * - Placed cells, utilization
     - 80,996, 50.4%
   * - Wire length
     - 2,553 mm (met1 951, met2 897, met3 547, met4 158, met5 0)
   * - Router violations, DRC markers, antenna nets
     - 0, 9, 39

Not run here: gatesim on the final netlist, equiv, rtl, power, ir, goals and record, and the
project's own scan and clock scripts on the final database (they ran on this routed database before
fill and passed).
