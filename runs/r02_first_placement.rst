Run 02: first placement at 11.111 ns
====================================

The first full placement (SAMPLE_BITS 14, flow of that day: ABC with its default script, global
placement timing driven, repair_design and repair_timing at ss_100C_1v60) missed the period by
1.57 ns. All twenty worst endpoints but a few lay in one evaluator of the linearize stage.

::

   worst slack max -1.574
   tns max -9.046
   linearize.eval_g.result[2]_reg/D (sky130_fd_sc_hd__sdfxtp_1)   10.50   12.07   -1.57 (VIOLATED)
   ...
     2    0.013    0.163    0.749    2.085 v _061320_/X (sky130_fd_sc_hd__maj3_2)
     2    0.013    0.132    0.732    2.816 v _061321_/X (sky130_fd_sc_hd__maj3_4)
     2    0.013    0.132    0.719    3.535 v _061322_/X (sky130_fd_sc_hd__maj3_4)
     (eight maj3 cells in a row)

The path is the final add of the evaluator, written as a Kogge-Stone tree in RTL. ABC had folded the
tree into a ripple of majority cells, 0.73 ns each at the slow corner, and the result register stood
about 1 mm from the adder behind six slew buffers. Two fixes followed. The evaluator's final add now
uses the shared prefix adder (gmap_adder), whose prefix levels are kept as nets, and synthesis gives
ABC a driver, a load and a 5 ns delay target, which stopped the folding everywhere for about 1% more
cells.

.. list-table::
   :header-rows: 1

   * - Run
     - SAMPLE_BITS
     - Worst slack (ns)
     - TNS (ns)
     - Placed cells
   * - before (this run)
     - 14
     - -1.574
     - -9.046
     - not recorded
   * - after, same width
     - 14
     - +0.029
     - 0
     - not recorded
   * - after, shipped width (run 03)
     - 12
     - +0.053
     - 0
     - 75,014

Not checked at this stage: routing congestion, hold, and the clock tree, which come with the first
routed run.
