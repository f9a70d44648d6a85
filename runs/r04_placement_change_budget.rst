Run 04: placement with room for the rounding change
===================================================

Run 03 left 0.20 ns on the boundary interpolator's output path, where the later rounding change adds an
adder. The flow's SDC now bounds that path and the hue-to-boundary-address path to the period less
1.5 ns. The first attempt had no effect, because place.tcl read the SDC before it replaced every flop
by its scan twin, and the exceptions on the old flops' pins went with them. place.tcl now reads the SDC
again after the replacement, and repair then upsized the path.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 03
     - Run 04
   * - Worst slack at ss_100C_1v60, flow constraints
     - +0.053 ns
     - -0.017 ns (TNS -0.020 ns)
   * - Interpolator output path, slack at the full period
     - 0.20 ns
     - 1.48 ns
   * - Hue to boundary address, slack at the full period
     - 3.4 ns
     - 5.2 ns
   * - Design area, cells and macros
     - 2,612,330 µm²
     - 2,593,752 µm² (50% of the core)

The worst path of the run is the interpolator output, 0.017 ns short of its 1.5 ns reserve. Every other
endpoint meets the full period. The interpolator output reserve is therefore 1.48 ns at placement,
against 1.5 ns asked, and must be confirmed after the clock tree and routing.
