{
  "top": "gmap",
  "files": [
    "rtl/gmap.v",
    "rtl/gmap_input.v",
    "rtl/gmap_output.v",
    "rtl/gmap_packet.v",
    "rtl/gmap_crc32.v",
    "rtl/gmap_settings.v",
    "rtl/gmap_curve.v",
    "rtl/gmap_curve_eval.v",
    "rtl/gmap_matrix_const.v",
    "rtl/gmap_matrix_prog.v",
    "rtl/gmap_cordic.v",
    "rtl/gmap_boundary.v",
    "rtl/gmap_bilinear.v",
    "rtl/gmap_compress.v",
    "rtl/gmap_adder.v",
    "rtl/gmap_align.v",
    "rtl/gmap_cordic_step.v",
    "rtl/gmap_csa_tree.v",
    "rtl/gmap_curve_csa.v",
    "rtl/gmap_pipe.v",
    "rtl/gmap_icg.v",
    "rtl/gmap_reset_sync.v",
    "rtl/gmap_sram.v"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 11.111, "target_ns": 11.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "gmap_tb",
    "files": ["tb/gmap_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=loads",
      "+test=packets",
      "+test=modes_hlg",
      "+test=modes_sdr",
      "+test=modes_mix",
      "+test=extremes",
      "+test=reset",
      "+test=ramp",
      "+test=flags"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gmap.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/gmap_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
