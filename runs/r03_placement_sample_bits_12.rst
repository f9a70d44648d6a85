Run 03: placement at SAMPLE_BITS 12
===================================

The full flow through placement at SAMPLE_BITS 12 (`make place`, 8 threads) met the period at the slow
corner with estimated wire parasitics. `make early` gave SIGNOFF PARTIAL with lock, sdc, constrained,
exceptions and placement passing, and `make check-floorplan` passed every item except the scan chain
count, which waits for stitching.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Synthesized cells
     - 63,728 and 10 macros, 5,328 flip-flops
   * - Synthesized cell area
     - 495,276 µm²
   * - Core
     - 2,799.10 by 1,868.64 µm (1.50 to 1)
   * - Utilization
     - 45.9% at the floorplan, 49.5% after placement
   * - Placed cells (no taps or end caps)
     - 75,014
   * - Worst setup slack at ss_100C_1v60
     - +0.053 ns, TNS 0
   * - Worst SRAM input slew
     - 0.080 ns
   * - SRAM read paths (half cycle)
     - +4.38 ns, an estimate on the typical-only macro view

The tightest paths were in the programmable matrix (aligned input to first partial sum, +0.053 ns)
and the compressor (gain to Cp product, +0.107 ns). The interpolator output path of the boundary
lookup had only 0.20 ns, well short of the 1.5 ns that the rounding change needs:

::

   Startpoint: boundary.hue_select_column[1]_reg
   Endpoint: boundary.limit_blend.value[15]_reg
     21    0.161    0.292    0.477    1.314 ^ place14622/X (sky130_fd_sc_hd__buf_12)
     17    0.116    0.506    0.663    1.977 ^ place14621/X (sky130_fd_sc_hd__buf_4)
      2    0.006    0.142    0.916    2.893 v _066287_/X (sky130_fd_sc_hd__mux2_1)
   ...
                                     0.203   slack (MET)

The hue-to-boundary-address path had 3.4 ns. The flow's SDC now bounds both paths to the period less
1.5 ns, so that repair keeps that slack for the change. Sign-off still times them at the full period.
Run 04 places with that bound.
