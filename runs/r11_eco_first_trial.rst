Run 11: first trial of the rounding ECO on the signed-off database
==================================================================

The ECO stage (`make eco`, flow/eco.tcl with scripts/eco_cones.py, 4 threads) edited a copy of the
database of run 08 with the netlist of eco/round.patch. It compares the base and patched netlists
register by register, proves alike endpoints equal with ABC, copies only the changed cones into the
database and proves every new function against the patched netlist before editing. The interpolator
banks get an incrementer on their old inputs, because a copy of the patched adder came to about 290
gates. The new flop (settings.round_reg) takes the clock leaf of its nearest neighbour and joins chain
5, which leaves six chains of 666 flops and two of 665. `eco-synth` took 1 minute 49 seconds and `eco`
19 minutes 22 seconds.

30 endpoints changed (28 interpolator output bits and 2 CORDIC angle bits). The stage added 160 cells
(122 gates, the flop, 25 hold delay cells and 12 slew buffers), moved 4 and resized 5, 165 of the 300
that the specification allows. The router finished with no violation and no antenna net after one
antenna pass.

`signoff run --only frozen,equiv,rtl,slack,routing,drc,lvs,antenna` on a scratch copy of the ECO
configuration gave:

::

   PASS  equiv, antenna, routing, lvs, drc
   PASS  rtl (against the patched RTL; 6 points rest on random cycles)
   PASS  frozen 8 of 8 (outline, pins, pin order, clock tree and placement, with the new flop and
         four resized base gates excepted)
   FAIL  slack: setup at ss_100C_1v60 -1.370 ns on 24 endpoints, TNS -17.5 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (run 08)
     - ECO trial
   * - Setup slack, ss_100C_1v60, func
     - +0.188 ns
     - -1.370 ns
   * - Hold slack, ff_n40C_1v95
     - +0.065 ns
     - +0.100 ns
   * - Cells added / moved / resized / removed
     - 
     - 160 / 4 / 5 / 0

The base database keeps the reserve on these paths. Timed in OpenSTA with the func SDC and the
flow's slow-corner extraction, the interpolator output registers of run 08 have +1.469 ns (limit,
value[9]) to +2.039 ns, and the boundary macro addresses +5.157 ns. The ECO's path is therefore about
2.8 ns longer than the base path, far more than the four gate levels of the incrementer (two and4, an
and2 and an xor) would take at the slow corner with short wires. The size of the new cells, their fanout
and their places were not examined, and setup repair may only size the new cells, since moving base
cells breaks the frozen placement.

The stage's own timing shows where the time goes: after the edit, with the new nets still unrouted,
setup at the slow corner was -0.372 ns, slew repair on the new nets took it to -1.252 ns, setup repair
of the new cells back to -0.891 ns, and routing left -1.370 ns. The new cells' places and drive
strengths, and the slew buffers, are the first suspects.

A second attempt tried to add the half through one row of half adders in front of the existing adder
instead. The base netlist has no nets for that adder's two inputs. Only the adder's group generate
terms are kept, and ABC merged the last compressor level with the adder's first level, so that no
pair of nets gives the sum and carry words at bits 14 to 17, 23, 25, 27 and 29 of the limit bank and
25 to 27 and 29 of the reciprocal bank. On a scratch synthesis with keep on those words, the row moved
172 adder pins with about 73 gates, and all 46 functions were proved equal, but that needs a base
netlist that keeps the words, and it was not taken through layout.

Next: place and size the incrementer's cells against the slew limit rather than buffering afterwards,
and weigh a base rebuild that keeps the adder's input words, which the base would then have to sign
off again.

Not done in this trial: the electrical check (the flow reports 36 pins over the 0.75 ns slew limit by up to 0.03 ns on new nets), the scan shift simulation
with the new flop, and a hold repair restricted to new endpoints (the 25 delay cells may sit on base
paths, since the base hold at the fast corner, 0.065 ns, is below the stage's 0.1 ns margin). The
except list of [frozen] names base gates that slew repair resized, which can differ from run to run.
