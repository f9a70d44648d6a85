# Flow settings

# design
set design gmap
set sample_bits 12
set clock_period 11.111

# kit
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set slow_lib $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set rc_rules_max $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rc_rules_min $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
set site unithd

# macros
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram_lef $sram_dir/lef/$sram_master.lef
set sram_lib $sram_dir/lib/${sram_master}_TT_1p8V_25C.lib

# Keep enable flops out of mapping and repair. Their scan twins cost 0.39 ns a path, so an enable maps to a mux in
# front of a plain flop instead.
set dont_use {
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*
  sky130_fd_sc_hd__sedfxtp_* sky130_fd_sc_hd__sedfxbp_*
}
set tie_cell sky130_fd_sc_hd__conb_1

# synthesis
set abc_delay_ps 5000
set abc_driver sky130_fd_sc_hd__buf_1
set abc_load 0.005

# floorplan
set utilization 0.46
set aspect_ratio 1.5

# Hold the core at the outline that 46% utilization gave at RTL freeze (run r03), so that the supply points of the
# sign-off configuration stay on the met5 strap ends. An empty value sizes the core from the cells again.
set core_outline {2799.10 1868.64}
set channel_min 60.0
set strip_height 50.0
set core_margin 10.0
set macro_halo 5.0

# Macro columns from west to east in stage order, each a pattern for the north copy and one for the south copy
set macro_columns {
  {linearize.memory_a.*      linearize.memory_b.*}
  {pq_encode.memory_a.*      pq_encode.memory_b.*}
  {boundary.even_macro.*     boundary.odd_macro.*}
  {pq_decode.memory_a.*      pq_decode.memory_b.*}
  {output_encode.memory_a.*  output_encode.memory_b.*}
}
set row_orientations {R0 MX}

# Pin order, shared with chip integration
set pin_order_file [file join [file dirname [file dirname [file normalize [info script]]]] constraints gmap_pins.csv]

# taps and power grid
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set endcap_cell sky130_fd_sc_hd__decap_3
set tap_distance 14
set rail_width 0.48
set strap_width 1.6
set met4_pitch 54.28
set met5_pitch 54.4

# placement
set place_density 0.62
set timing_overflow 40
set scan_flops {
  sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__sdfxtp_1
  sky130_fd_sc_hd__dfxtp_2 sky130_fd_sc_hd__sdfxtp_2
  sky130_fd_sc_hd__dfxtp_4 sky130_fd_sc_hd__sdfxtp_4
  sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__sdfrtp_1
  sky130_fd_sc_hd__dfrtp_2 sky130_fd_sc_hd__sdfrtp_2
  sky130_fd_sc_hd__dfrtp_4 sky130_fd_sc_hd__sdfrtp_4
  sky130_fd_sc_hd__dfstp_1 sky130_fd_sc_hd__sdfstp_1
  sky130_fd_sc_hd__dfstp_2 sky130_fd_sc_hd__sdfstp_2
  sky130_fd_sc_hd__dfstp_4 sky130_fd_sc_hd__sdfstp_4
}
set sram_driver sky130_fd_sc_hd__buf_8
set scan_enable_fanout 24
set scan_enable_buffer sky130_fd_sc_hd__buf_4
set sram_slew 0.3
set setup_margin 0.0
set repair_moves unbuffer,sizeup,swap,clone,split

# ECO room
# The rounding ECO reconnects the D pins of these interpolator registers. Placement keeps the given number of sites
# free at the centre of each bank, and scripts/eco_room.tcl holds the final database to the free sites that it wants
# within the given distance of those nets together. The amounts are derived in the specification's ECO plan.
set eco_room_sites {limit_blend 1210 reciprocal_blend 1610}
set eco_room_distance 10.0
set eco_room_run_sites 8
set eco_room_total_sites 2800

proc eco_room_registers {} {
  set names {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend names "boundary.reciprocal_blend.value\\\[$bit\\\]_reg"
  }
  for {set bit [expr {16 - $::sample_bits}]} {$bit < 16} {incr bit} {
    lappend names "boundary.limit_blend.value\\\[$bit\\\]_reg"
  }
  return $names
}

# routing
set min_routing_layer met1
set max_routing_layer met4
