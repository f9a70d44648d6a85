diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -44,7 +44,9 @@
       "+test=extremes",
       "+test=reset",
       "+test=ramp",
-      "+test=flags"
+      "+test=flags",
+      "+test=rounding",
+      "+test=round_toggle"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/model/boundary.py b/model/boundary.py
--- a/model/boundary.py
+++ b/model/boundary.py
@@ -37,19 +37,20 @@
     return hue_node & 1, 16 * (hue_node >> 1) + intensity_node
 
 
-def fields(sample_bits, hue, intensity_index):
+def fields(sample_bits, hue, intensity_index, round_enable=0):
     fraction_bits = sample_bits - 4
-    truncated_hue = (hue >> 5) & 0x7FF
-    hue_node = truncated_hue >> HUE_FRACTION_BITS
-    hue_fraction = truncated_hue & ((1 << HUE_FRACTION_BITS) - 1)
+    # Round half up while round_enable is 1. The RTL does it by starting the CORDIC half a step higher.
+    hue_step = (((hue >> 4) + round_enable) >> 1) & 0x7FF
+    hue_node = hue_step >> HUE_FRACTION_BITS
+    hue_fraction = hue_step & ((1 << HUE_FRACTION_BITS) - 1)
     intensity_node = (intensity_index >> fraction_bits) & 15
     intensity_fraction = intensity_index & ((1 << fraction_bits) - 1)
     return hue_node, hue_fraction, intensity_node, intensity_fraction
 
 
-def read_addresses(sample_bits, hue, intensity_index):
+def read_addresses(sample_bits, hue, intensity_index, round_enable=0):
     # Return ((even port 0, even port 1), (odd port 0, odd port 1))
-    hue_node, _, intensity_node, _ = fields(sample_bits, hue, intensity_index)
+    hue_node, _, intensity_node, _ = fields(sample_bits, hue, intensity_index, round_enable)
     pair = hue_node >> 1
     parity = hue_node & 1
     next_intensity = (intensity_node + 1) % INTENSITY_NODES
@@ -59,8 +60,9 @@
     return even, odd
 
 
-def interpolate(sample_bits, corners, hue_fraction, intensity_fraction):
+def interpolate(sample_bits, corners, hue_fraction, intensity_fraction, round_enable=0, kept_bits=16):
     # corners: v(j, i), v(j, i1), v(j1, i), v(j1, i1)
+    # kept_bits: the output bits that the compressor keeps, the only bits that rounding changes
     fraction_bits = sample_bits - 4
     low_hue, high_hue = corners[0:2], corners[2:4]
     intensity_scale = 1 << fraction_bits
@@ -68,11 +70,18 @@
     column_low = low_hue[0] * (intensity_scale - intensity_fraction) + low_hue[1] * intensity_fraction
     column_high = high_hue[0] * (intensity_scale - intensity_fraction) + high_hue[1] * intensity_fraction
     total = column_low * (hue_scale - hue_fraction) + column_high * hue_fraction
-    return total >> (fraction_bits + HUE_FRACTION_BITS)
+    shift = fraction_bits + HUE_FRACTION_BITS
+    dropped = 16 - kept_bits
+    truncated = total >> shift
+    round_up = round_enable & (total >> (shift + dropped - 1)) & 1
+    # A limit keeps its truncated value from half its range up, where the compressor clamps alike for every bound
+    if dropped and truncated >> 15:
+        round_up = 0
+    return truncated + (round_up << dropped)
 
 
-def lookup(sample_bits, read_node, hue, intensity_index):
-    hue_node, hue_fraction, intensity_node, intensity_fraction = fields(sample_bits, hue, intensity_index)
+def lookup(sample_bits, read_node, hue, intensity_index, round_enable=0):
+    hue_node, hue_fraction, intensity_node, intensity_fraction = fields(sample_bits, hue, intensity_index, round_enable)
     next_hue = (hue_node + 1) % HUE_NODES
     next_intensity = (intensity_node + 1) % INTENSITY_NODES
     words = (
@@ -83,6 +92,6 @@
     )
     limits = [node_fields(word)[0] for word in words]
     reciprocals = [node_fields(word)[1] for word in words]
-    limit = interpolate(sample_bits, limits, hue_fraction, intensity_fraction)
-    reciprocal = interpolate(sample_bits, reciprocals, hue_fraction, intensity_fraction)
+    limit = interpolate(sample_bits, limits, hue_fraction, intensity_fraction, round_enable, sample_bits)
+    reciprocal = interpolate(sample_bits, reciprocals, hue_fraction, intensity_fraction, round_enable)
     return limit, reciprocal
diff -ruN a/model/cases.py b/model/cases.py
--- a/model/cases.py
+++ b/model/cases.py
@@ -131,9 +131,9 @@
         stimulus.line(pixels, blanking)
 
 
-def start(stimulus, mode, compress_enable=True, blank=(0, 0, 0)):
+def start(stimulus, mode, compress_enable=True, blank=(0, 0, 0), round_enable=False):
     stimulus.reset()
-    settings = tables.mode_settings(mode, compress_enable=compress_enable, blank=blank)
+    settings = tables.mode_settings(mode, compress_enable=compress_enable, blank=blank, round_enable=round_enable)
     vertical(stimulus, settings + tables.full_load(mode))
 
 
@@ -231,6 +231,24 @@
     return below + above
 
 
+def hue_top_colours(mode, count=8):
+    """Colours whose hue lies in the last 24 steps of the circle, half of them at 0xFFF0 or above, which
+    round to node 0."""
+    generator = np.random.default_rng(12)
+    candidates = generator.integers(0, 4096, size=(200000, 3))
+    ictcp, angle = hue_angle(candidates, mode.input)
+    chroma = np.hypot(ictcp[:, 1], ictcp[:, 2])
+    picked = candidates[(angle > 2 * np.pi * (1 - 32 / 65536)) & (chroma > 0.02)]
+    path = front_path(mode)
+    below, above = [], []
+    for codes in picked:
+        hue = path.front(0, [int(value) for value in codes])[3]
+        side = above if hue >= 0xFFF0 else below if hue >= 0xFFE8 else None
+        if side is not None and len(side) < count // 2:
+            side.append(tuple(int(value) for value in codes))
+    return below + above
+
+
 def subnormal_colours(mode, top=8):
     """Dark colours with an L, M or S whose significand is too short to normalize, so that PQE reads it
     in the segments of exponent 0."""
@@ -319,7 +337,7 @@
             return corners
 
 
-def carry_probes(mode, generator, count=8):
+def carry_probes(mode, generator, count=8, round_enable=False):
     """Colours, each with its own four boundary nodes, whose interpolated limit and reciprocal sit just
     below a carry into the bits that the lookup keeps.
 
@@ -329,12 +347,19 @@
     node, so that the macros swap columns."""
     bits = tables.SAMPLE_BITS
     fraction_bits = bits - 4
+
+    # With rounding, even probes sit exactly half a kept LSB below the carry, which rounds up, and odd
+    # probes one step lower, which rounds down.
+    def short(step, index, carry_bit):
+        return (1 << (carry_bit - 1)) + (index % 2) * step if round_enable else step
+
     path = front_path(mode)
     used = set()
     limit_probes, reciprocal_probes = [], []
     for codes in random_codes(generator, 4000):
         intensity, ct, cp, hue, chroma, intensity_index = path.front(0, list(codes))
-        hue_node, hue_fraction, intensity_node, intensity_fraction = boundary.fields(bits, hue, intensity_index)
+        hue_node, hue_fraction, intensity_node, intensity_fraction = boundary.fields(
+            bits, hue, intensity_index, int(round_enable))
         next_hue = (hue_node + 1) % boundary.HUE_NODES
         nodes = [(hue, intensity) for hue in (hue_node, next_hue) for intensity in (intensity_node, intensity_node + 1)]
         if hue_fraction % 2 == 0 or intensity_fraction % 2 == 0 or intensity_node == 15 or used & set(nodes):
@@ -344,14 +369,16 @@
         # limit probes, with the bound near half the smaller component
         if len(limit_probes) < count and min(abs(ct), abs(cp)) >= 200:
             centre = (min(abs(ct), abs(cp)) // 2) << (16 - bits)
-            limits = corners_below_carry(generator, weights, centre, fraction_bits + 6 + 16 - bits, 16)
+            limits = corners_below_carry(generator, weights, centre, fraction_bits + 6 + 16 - bits,
+                                         short(16, len(limit_probes), fraction_bits + 6 + 16 - bits))
             words = [boundary.node_word(limit, 0) for limit in limits]
             limit_probes.append((codes, dict(zip(nodes, words))))
         elif len(reciprocal_probes) < count and chroma >= 600 and max(abs(ct), abs(cp)) < 1000 \
                 and hue_node % 2 == int(len(reciprocal_probes) < count // 2):
             ratio = int(generator.integers(4, 28)) * 1024 + 512
             centre = (ratio << (bits - 3)) // chroma
-            reciprocals = corners_below_carry(generator, weights, centre, fraction_bits + 6, 1)
+            reciprocals = corners_below_carry(generator, weights, centre, fraction_bits + 6,
+                                              short(1, len(reciprocal_probes), fraction_bits + 6))
             words = [boundary.node_word(boundary.FIELD_MAX, reciprocal) for reciprocal in reciprocals]
             reciprocal_probes.append((codes, dict(zip(nodes, words))))
         else:
@@ -409,9 +436,15 @@
         vertical(stimulus, [tables.settings_packet(tables.REGISTER_GAIN, compress.gain_settings(gains))])
         lines(stimulus, probe_lines)
 
-    # Rewrite the nodes around single colours and use a saw-tooth gain curve, so that one LSB of an
-    # interpolated limit or reciprocal reaches the outputs.
-    carry_list = carry_probes(mode, generator)
+    carry_lines(stimulus, mode, generator, "loads")
+    finish(stimulus)
+    return stimulus
+
+
+def carry_lines(stimulus, mode, generator, name, round_enable=False):
+    """Rewrite the nodes around single colours and use a saw-tooth gain curve, so that one LSB of an
+    interpolated limit or reciprocal reaches the outputs."""
+    carry_list = carry_probes(mode, generator, round_enable=round_enable)
     packet_list = []
     for _, words in carry_list:
         for hue_node, intensity_node in sorted(words)[::2]:
@@ -423,9 +456,7 @@
     packet_list.append(tables.commit_packet([0, 0, 0, 0, 4 * len(carry_list)]))
     vertical(stimulus, packet_list)
     lines(stimulus, [[codes for codes, _ in carry_list]])
-    print(f"loads: {len(carry_list)} colours on their own boundary nodes", flush=True)
-    finish(stimulus)
-    return stimulus
+    print(f"{name}: {len(carry_list)} colours on their own boundary nodes", flush=True)
 
 
 def case_packets():
@@ -649,6 +680,40 @@
     return stimulus
 
 
+def case_rounding():
+    stimulus = Stimulus()
+    generator = np.random.default_rng(11)
+    mode = tables.MODES["pq_sdr709"]
+    start(stimulus, mode, round_enable=True)
+    content = content_lines(generator, "pq", 128)
+    top = hue_top_colours(mode)
+    print(f"rounding: {len(top)} colours at the top of the hue circle", flush=True)
+    lines(stimulus, content + [wrap_colours(mode) + top])
+    carry_lines(stimulus, mode, generator, "rounding", round_enable=True)
+    finish(stimulus)
+    return stimulus
+
+
+def case_round_toggle():
+    stimulus = Stimulus()
+    generator = np.random.default_rng(13)
+    mode = tables.MODES["pq_sdr709"]
+    start(stimulus, mode)
+    content = content_lines(generator, "pq", 96)
+    lines(stimulus, content)
+
+    # Send each CONTROL change right after the frame's last pixel, so that it waits for that frame to
+    # leave and the next frame is the first to see it.
+    for round_enable in (True, False, True):
+        value = tables.control_register(compress_enable=True, round_enable=round_enable)
+        stimulus.frame_start()
+        stimulus.packet(tables.settings_packet(tables.REGISTER_CONTROL, [value]), wait=False)
+        stimulus.settle()
+        lines(stimulus, content)
+    finish(stimulus)
+    return stimulus
+
+
 CASES = {
     "workload": case_workload,
     "loads": case_loads,
@@ -660,6 +725,8 @@
     "reset": case_reset,
     "ramp": case_ramp,
     "flags": case_flags,
+    "rounding": case_rounding,
+    "round_toggle": case_round_toggle,
 }
 
 # Drops that a case provokes on purpose, in order. Every other case must drop nothing.
diff -ruN a/model/control.py b/model/control.py
--- a/model/control.py
+++ b/model/control.py
@@ -74,12 +74,12 @@
 
     matrix holds m00, m01, m02, m10, m11, m12, m20, m21, m22 as raw 16-bit
     fields (signed, 12 fraction bits) and gain holds G[0] to G[31] as raw
-    16-bit fields (unsigned, 15 fraction bits). The round bit of CONTROL is
-    not stored by this revision.
+    16-bit fields (unsigned, 15 fraction bits).
     """
 
     output_enable: int = 0
     compress_enable: int = 0
+    round: int = 0
     blank_r: int = 0
     blank_g: int = 0
     blank_b: int = 0
@@ -92,7 +92,7 @@
         low = value & 0xFFFF
         high = value >> 16
         if register == 0:
-            return replace(self, output_enable=value & 1, compress_enable=(value >> 1) & 1)
+            return replace(self, output_enable=value & 1, compress_enable=(value >> 1) & 1, round=(value >> 2) & 1)
         if register == 1:
             return replace(self, blank_r=value & 0xFFF, blank_g=high & 0xFFF)
         if register == 2:
diff -ruN a/model/gmap.py b/model/gmap.py
--- a/model/gmap.py
+++ b/model/gmap.py
@@ -108,7 +108,7 @@
                 raise RuntimeError(f"boundary node ({hue_node}, {intensity_node}) read before it was written")
             return word
 
-        limit, reciprocal = boundary.lookup(bits, read_node, hue, intensity_index)
+        limit, reciprocal = boundary.lookup(bits, read_node, hue, intensity_index, settings.round)
         ct, cp = compress.compress(
             bits, settings.compress_enable, list(settings.gain), chroma, ct, cp, limit, reciprocal
         )
diff -ruN a/model/tables.py b/model/tables.py
--- a/model/tables.py
+++ b/model/tables.py
@@ -171,9 +171,9 @@
 
 
 # Settings for a mode, as a list of packets
-def mode_settings(mode, output_enable=True, compress_enable=True, blank=(0, 0, 0), gains=None):
+def mode_settings(mode, output_enable=True, compress_enable=True, blank=(0, 0, 0), gains=None, round_enable=False):
     gains = compress.soft_knee_gains() if gains is None else gains
-    first_registers = [control_register(output_enable, compress_enable)] + blank_registers(*blank)
+    first_registers = [control_register(output_enable, compress_enable, round_enable)] + blank_registers(*blank)
     return [
         settings_packet(REGISTER_CONTROL, first_registers),
         settings_packet(REGISTER_MATRIX, matrix_registers(matrix_coefficients(mode.primaries))),
diff -ruN a/rtl/gmap.v b/rtl/gmap.v
--- a/rtl/gmap.v
+++ b/rtl/gmap.v
@@ -112,6 +112,7 @@
   wire [2:0]   status_error;
   wire         output_enable;
   wire         compress_enable;
+  wire         round;
   wire [11:0]  blank_r;
   wire [11:0]  blank_g;
   wire [11:0]  blank_b;
@@ -146,6 +147,7 @@
     .write_data      (load_data),
     .output_enable   (output_enable),
     .compress_enable (compress_enable),
+    .round           (round),
     .blank_r         (blank_r),
     .blank_g         (blank_g),
     .blank_b         (blank_b),
@@ -259,6 +261,7 @@
     .reset_n         (reset_n),
     .scan_en         (scan_en),
     .active_in       (active_cordic),
+    .round           (round),
     .ct              (ct),
     .cp              (cp),
     .intensity       (intensity),
@@ -279,6 +282,7 @@
     .scan_en         (scan_en),
     .test_mode       (test_mode),
     .active_in       (active_boundary),
+    .round           (round),
     .hue             (hue),
     .intensity_index (intensity_index),
     .load_valid      (load_valid[4]),
diff -ruN a/rtl/gmap_bilinear.v b/rtl/gmap_bilinear.v
--- a/rtl/gmap_bilinear.v
+++ b/rtl/gmap_bilinear.v
@@ -1,9 +1,11 @@
 // Bilinear node interpolator
 module gmap_bilinear #(
-  parameter SAMPLE_BITS = 14
+  parameter SAMPLE_BITS = 14,
+  parameter KEPT_BITS = 16
 ) (
   input  wire                   column_clk,
   input  wire                   output_clk,
+  input  wire                   round,
   input  wire [15:0]            even_low,
   input  wire [15:0]            even_high,
   input  wire [15:0]            odd_low,
@@ -131,11 +133,19 @@
     .carry_out ()
   );
 
-  // Truncate the interpolated value
+  // Truncate the interpolated value, and round it half up while round is 1
+  // Only the top KEPT_BITS bits are read downstream, so the rounding goes to their LSB. The rounding carry
+  // keeps its name, because the layout change builds its incrementer from it.
+  localparam DROPPED_BITS = 16 - KEPT_BITS;
   wire [15:0] truncated = total[SUM_WIDTH-1:FRACTION_BITS+6];
+  (* keep *) wire round_up = round & total[FRACTION_BITS+5+DROPPED_BITS];
+
+  // A limit keeps its truncated value from half its range up, where the compressor clamps alike for every
+  // bound, so that it never carries past the top code.
+  wire hold = (DROPPED_BITS != 0) && truncated[15];
 
   always @(posedge output_clk) begin
-    value <= truncated;
+    value <= truncated + ({15'd0, round_up & ~hold} << DROPPED_BITS);
   end
 
 endmodule
diff -ruN a/rtl/gmap_boundary.v b/rtl/gmap_boundary.v
--- a/rtl/gmap_boundary.v
+++ b/rtl/gmap_boundary.v
@@ -7,6 +7,7 @@
   input  wire                   scan_en,
   input  wire                   test_mode,
   input  wire                   active_in,
+  input  wire                   round,
   input  wire [15:0]            hue,
   input  wire [SAMPLE_BITS-1:0] intensity_index,
   input  wire                   load_valid,
@@ -191,10 +192,12 @@
 
   // Interpolate both fields
   gmap_bilinear #(
-    .SAMPLE_BITS (SAMPLE_BITS)
+    .SAMPLE_BITS (SAMPLE_BITS),
+    .KEPT_BITS   (SAMPLE_BITS)
   ) limit_blend (
     .column_clk         (column_clk),
     .output_clk         (output_clk),
+    .round              (round),
     .even_low           (even_low_read[31:16]),
     .even_high          (even_high_read[31:16]),
     .odd_low            (odd_low_read[31:16]),
@@ -209,6 +212,7 @@
   ) reciprocal_blend (
     .column_clk         (column_clk),
     .output_clk         (output_clk),
+    .round              (round),
     .even_low           (even_low_read[15:0]),
     .even_high          (even_high_read[15:0]),
     .odd_low            (odd_low_read[15:0]),
diff -ruN a/rtl/gmap_cordic.v b/rtl/gmap_cordic.v
--- a/rtl/gmap_cordic.v
+++ b/rtl/gmap_cordic.v
@@ -6,6 +6,7 @@
   input  wire                   reset_n,
   input  wire                   scan_en,
   input  wire                   active_in,
+  input  wire                   round,
   input  wire [SAMPLE_BITS-1:0] ct,
   input  wire [SAMPLE_BITS-1:0] cp,
   input  wire [SAMPLE_BITS-1:0] intensity,
@@ -123,7 +124,9 @@
   assign x_stage[W-1:0] = x_1;
   assign y_stage[W-1:0] = y_1;
   // Only the quadrant is registered. The angle below it starts at exactly half a quadrant, a constant.
-  assign z_stage[ANGLE_WIDTH-1:0] = {quadrant_1, 1'b1, {(ANGLE_WIDTH-3){1'b0}}};
+  // While round is 1 it starts half a boundary hue step (hue bit 4) higher, so that the truncation in the
+  // boundary lookup rounds the hue. The address path then stays as it is, and hue bit 4 needs no register.
+  assign z_stage[ANGLE_WIDTH-1:0] = {quadrant_1, 1'b1, {(ANGLE_WIDTH-10){1'b0}}, round, 6'd0};
   assign index_stage[S-1:0] = index_1;
 
   // run two iterations a stage
diff -ruN a/rtl/gmap_settings.v b/rtl/gmap_settings.v
--- a/rtl/gmap_settings.v
+++ b/rtl/gmap_settings.v
@@ -7,6 +7,7 @@
   input  wire [31:0]  write_data,
   output reg          output_enable,
   output reg          compress_enable,
+  output reg          round,
   output reg  [11:0]  blank_r,
   output reg  [11:0]  blank_g,
   output reg  [11:0]  blank_b,
@@ -23,12 +24,14 @@
     if (!reset_n) begin
       output_enable <= 1'b0;
       compress_enable <= 1'b0;
+      round <= 1'b0;
       blank_r <= 12'b0;
       blank_g <= 12'b0;
       blank_b <= 12'b0;
     end else if (write_valid && write_address == 5'd0) begin
       output_enable <= write_data[0];
       compress_enable <= write_data[1];
+      round <= write_data[2];
     end else if (write_valid && write_address == 5'd1) begin
       blank_r <= write_data[11:0];
       blank_g <= write_data[27:16];
diff -ruN a/tb/gmap_tb.sv b/tb/gmap_tb.sv
--- a/tb/gmap_tb.sv
+++ b/tb/gmap_tb.sv
@@ -51,6 +51,7 @@
   reg [47:0] stimulus [0:DEPTH-1];
   reg [63:0] expected [0:DEPTH-1];
   string     test_name;
+  string     case_directory;
   integer    case_cycles;
   bit        workload;
 
@@ -333,25 +334,26 @@
 
     // Read the run's arguments
     if (!$value$plusargs("test=%s", test_name)) fail_now("no +test=NAME given");
+    if (!$value$plusargs("cases=%s", case_directory)) case_directory = "tests/cases";
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 11.111;
     low_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
     high_ns = period_ns - low_ns;
     workload = contains(test_name, "workload");
 
     // Load the case
-    file = $fopen({"tests/cases/", test_name, ".stim"}, "r");
-    if (file == 0) fail_now({"cannot read tests/cases/", test_name, ".stim"});
+    file = $fopen({case_directory, "/", test_name, ".stim"}, "r");
+    if (file == 0) fail_now({"cannot read ", case_directory, "/", test_name, ".stim"});
     $fclose(file);
-    file = $fopen({"tests/cases/", test_name, ".expect"}, "r");
-    if (file == 0) fail_now({"cannot read tests/cases/", test_name, ".expect"});
+    file = $fopen({case_directory, "/", test_name, ".expect"}, "r");
+    if (file == 0) fail_now({"cannot read ", case_directory, "/", test_name, ".expect"});
     $fclose(file);
-    $readmemh({"tests/cases/", test_name, ".stim"}, stimulus);
-    $readmemh({"tests/cases/", test_name, ".expect"}, expected);
+    $readmemh({case_directory, "/", test_name, ".stim"}, stimulus);
+    $readmemh({case_directory, "/", test_name, ".expect"}, expected);
     case_cycles = -1;
     for (int index = 0; index < DEPTH && case_cycles < 0; index++) begin
       if (stimulus[index][47]) case_cycles = index;
     end
-    if (case_cycles <= 0) fail_now({"no end marker in tests/cases/", test_name, ".stim"});
+    if (case_cycles <= 0) fail_now({"no end marker in ", case_directory, "/", test_name, ".stim"});
     total = case_cycles + DRAIN;
     $display("gmap_tb: case %s, %0d cycles, clock %0.3f ns", test_name, case_cycles, period_ns);
 
diff -ruN a/tests/unit/boundary/tb_boundary.sv b/tests/unit/boundary/tb_boundary.sv
--- a/tests/unit/boundary/tb_boundary.sv
+++ b/tests/unit/boundary/tb_boundary.sv
@@ -34,6 +34,7 @@
     .scan_en         (1'b0),
     .test_mode       (1'b0),
     .active_in       (active_in),
+    .round           (1'b0),
     .hue             (hue),
     .intensity_index (intensity_index),
     .load_valid      (load_valid),
diff -ruN a/tests/unit/cordic/tb_cordic.sv b/tests/unit/cordic/tb_cordic.sv
--- a/tests/unit/cordic/tb_cordic.sv
+++ b/tests/unit/cordic/tb_cordic.sv
@@ -33,6 +33,7 @@
     .reset_n         (reset_n),
     .scan_en         (1'b0),
     .active_in       (active_in),
+    .round           (1'b0),
     .ct              (ct),
     .cp              (cp),
     .intensity       (intensity),
