Run 17: the late carry last, with slew repaired for routing (ECO attempt 5)
============================================================================

Run r16 met setup but left eight pins of one base net over the slew limit after routing. The net is the
output of _070543_, a base NOR2B that drives a propagate term to three base gates and four new ones.
Setup repair had sized it from drive 1 to drive 2, and slew repair, which kept 10% below the 0.75 ns
limit on placement estimates, let it pass at placement; routed, its slew was 0.767 ns.

The change is in the ECO stage only (flow/eco.tcl, commit 5b99039): slew and capacitance repair keeps
20% below the limits, and runs a second time after the last setup sizing, since sizing may take a cell
that slew repair had chosen. The edit itself is that of run r16, the same 214 gates and one flop.

From a clone of commit 5b99039 at 8 threads, with the patched netlist of ``make eco-synth`` and the base
database of run r08:

::

   eco: edited, placement estimate: slow corner, worst setup slack -0.762 ns
   eco: sized: slow corner, worst setup slack 0.273 ns
   eco: slew repaired: slow corner, worst setup slack 0.313 ns
   eco: slew repaired again: slow corner, worst setup slack 0.313 ns, worst hold slack 0.340 ns
   eco: 227 cells added, 38 moved or resized, 5 removed
   eco: 403 nets to route again
   eco: routed: slow corner, worst setup slack 0.060 ns, worst hold slack 0.288 ns

Slew repair sized _070543_ to drive 4, whose routed slew is 0.432 ns. Of the 38 base cells changed, 32
moved and 6 were resized in place; with the 227 added that makes 265 of the 300 allowed.

The worst routed path (OpenSTA, func SDC, the stage's extraction) is now the carry's:

::

   pin                      cell        fo  slew   incr_ns  arr_ns
   _070705_/Y               inv_4        4  0.122   0.212   12.079   base adder
   eco_cell_15/Y            a21oi_4      3  0.367   0.412   12.490   copy of the gate of the carry into bit 17
   eco_cell_16/Y            inv_2        1  0.086   0.170   12.660
   eco_cell_18/Y            nand2_2      1  0.153   0.168   12.828
   eco_cell_19/Y            nand2_4      6  0.268   0.297   13.125   A for six bits
   eco_cell_42/Y            a22oi_2      1  0.426   0.580   13.705   NOT M
   eco_cell_43/Y            nor2_2       1  0.142   0.274   13.979   hold
   eco_cell_44/X            xor2_2       1  0.184   0.347   14.326   value[7] D, slack +0.060

Against run r14 the change behind the carry takes 1.84 ns in place of 2.31 ns. The carry's copy sits on
the same base inverter as the carry gate of run r14 and arrives 0.05 ns later; the base net itself keeps
its own load.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r14
     - This run
   * - Setup slack at ss, func (sign-off)
     - -0.353 ns, 17 endpoints
     - +0.060 ns (limit value[7]), no endpoint misses
   * - Hold slack at ff (sign-off)
     - +0.069 ns
     - +0.067 ns
   * - Gates of the change
     - 100 and one flop
     - 214 and one flop
   * - Cells added / moved / resized in place / removed
     - 129 / 31 / 2 / 5
     - 227 / 32 / 6 / 5 (sign-off: 259 of 300 added or moved, 38 resized)
   * - Power in the workload run, estimate
     - 150.0 mW
     - 150.0 mW
   * - Static IR drop, estimate
     - 0.67% VDD, 0.70% VSS
     - 0.67% VDD, 0.70% VSS
   * - Wire length
     - 2,569,466 µm
     - 2,576,689 µm

``signoff run signoff/gmap_eco.toml --record`` on this database (same clone, 8 threads):

::

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  frozen       8 of 8 items passed
         note: clock_tree: frozen.except allows 1 changes
         note: placement: frozen.except allows 37 changes
   PASS  goals        9 of 9 items passed   (cells_added_or_moved 259 of 300)
   PASS  equiv, rtl, gatesim, lvs, drc, antenna, routing, power, ir and the rest
   SIGNOFF PASS gmap_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The record item is not applicable in a ``--record`` run, which writes the figures that it compares
against into runs/signoff.csv; that file now holds this run's ECO figures. DRC did not check density
(sign-off's own note). The own checks, run by hand in the same clone with the commands of ``make
eco-checks``, pass: four-state on the patched RTL with rounding on (852 cycles, no control output
unknown), scan shift through six chains of 666 flops and two of 665, the clock report (skew 0.711 ns
over registers at ss, mean insertion 4.12 ns) and the capture report.

The ECO revision signs off on this database. Release 1.1 rebuilds it from a clean checkout (run r18).

The picture (runs/images/eco_r17.png, ``make eco-image``) shows the area from (1160, 660) to
(1760, 1060) µm: the new cells in yellow, the moved and resized base cells in cyan; the reciprocal bank
left, the limit bank right.
