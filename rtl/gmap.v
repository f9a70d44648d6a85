// Baboon-GMAP top
module gmap #(
  parameter SAMPLE_BITS = 12
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [7:0]  scan_in,
  input  wire        in_valid,
  input  wire [39:0] in_data,
  output wire        out_valid,
  output wire [39:0] out_data,
  output wire [7:0]  out_status_dropped,
  output wire [7:0]  out_status_applied,
  output wire [2:0]  out_status_error,
  output wire        out_status_ready,
  output wire [7:0]  scan_out
);

  localparam S = SAMPLE_BITS;
  localparam CURVE_FLOAT = S + 5;
  localparam MATRIX_FLOAT = S + 7;

  // Register stage that holds each unit's inputs, counting the input register as 1
  localparam STAGE_RGB_TO_LMS = 5;
  localparam STAGE_PQE = 7;
  localparam STAGE_LMS_TO_ICTCP = 11;
  localparam STAGE_CORDIC = 13;
  localparam STAGE_BOUNDARY = 20;
  localparam STAGE_COMPRESS = 24;
  localparam STAGE_ICTCP_TO_LMS = 29;
  localparam STAGE_PQD = 31;
  localparam STAGE_PROG = 35;
  localparam STAGE_OUT = 38;
  localparam STAGE_OUTPUT = 42;

  // scan chains are stitched at insertion
  assign scan_out = 8'b0;

  // reset
  wire reset_n;

  gmap_reset_sync reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_n   (reset_n)
  );

  // input register
  wire        input_valid;
  wire [3:0]  input_flags;
  wire        input_active;
  wire [35:0] input_sample;
  wire [31:0] packet_word;

  gmap_input input_register (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .valid       (input_valid),
    .flags       (input_flags),
    .active      (input_active),
    .sample      (input_sample),
    .packet_word (packet_word)
  );

  // valid and flags beside the data path, with the active flag at each unit
  reg  [4:0] flag_line [2:STAGE_OUTPUT];
  wire [4:0] flag_word [1:STAGE_OUTPUT];

  assign flag_word[1] = {input_flags, input_valid};

  genvar stage;
  generate
    for (stage = 2; stage <= STAGE_OUTPUT; stage = stage + 1) begin : gen_flag_stage
      always @(posedge clk) begin
        if (!reset_n) begin
          flag_line[stage] <= 5'b0;
        end else begin
          flag_line[stage] <= flag_word[stage-1];
        end
      end

      assign flag_word[stage] = flag_line[stage];
    end
  endgenerate

  wire active_rgb_to_lms = flag_word[STAGE_RGB_TO_LMS][0] & ~flag_word[STAGE_RGB_TO_LMS][3] & ~flag_word[STAGE_RGB_TO_LMS][4];
  wire active_pqe = flag_word[STAGE_PQE][0] & ~flag_word[STAGE_PQE][3] & ~flag_word[STAGE_PQE][4];
  wire active_lms_to_ictcp = flag_word[STAGE_LMS_TO_ICTCP][0] & ~flag_word[STAGE_LMS_TO_ICTCP][3] & ~flag_word[STAGE_LMS_TO_ICTCP][4];
  wire active_cordic = flag_word[STAGE_CORDIC][0] & ~flag_word[STAGE_CORDIC][3] & ~flag_word[STAGE_CORDIC][4];
  wire active_boundary = flag_word[STAGE_BOUNDARY][0] & ~flag_word[STAGE_BOUNDARY][3] & ~flag_word[STAGE_BOUNDARY][4];
  wire active_compress = flag_word[STAGE_COMPRESS][0] & ~flag_word[STAGE_COMPRESS][3] & ~flag_word[STAGE_COMPRESS][4];
  wire active_ictcp_to_lms = flag_word[STAGE_ICTCP_TO_LMS][0] & ~flag_word[STAGE_ICTCP_TO_LMS][3] & ~flag_word[STAGE_ICTCP_TO_LMS][4];
  wire active_pqd = flag_word[STAGE_PQD][0] & ~flag_word[STAGE_PQD][3] & ~flag_word[STAGE_PQD][4];
  wire active_prog = flag_word[STAGE_PROG][0] & ~flag_word[STAGE_PROG][3] & ~flag_word[STAGE_PROG][4];
  wire active_out = flag_word[STAGE_OUT][0] & ~flag_word[STAGE_OUT][3] & ~flag_word[STAGE_OUT][4];

  // packet unit and settings
  wire [4:0]   load_valid;
  wire [4:0]   load_cancel;
  wire         settings_valid;
  wire [8:0]   load_address;
  wire [31:0]  load_data;
  wire         ready;
  wire [7:0]   status_dropped;
  wire [7:0]   status_applied;
  wire [2:0]   status_error;
  wire         output_enable;
  wire         compress_enable;
  wire [11:0]  blank_r;
  wire [11:0]  blank_g;
  wire [11:0]  blank_b;
  wire [143:0] coefficient;
  wire [511:0] gain;

  gmap_packet packet (
    .clk            (clk),
    .reset_n        (reset_n),
    .word_valid     (input_valid),
    .word_packet    (input_flags[3]),
    .word_frame     (input_flags[0]),
    .word_active    (input_active),
    .word_data      (packet_word),
    .output_enable  (output_enable),
    .load_cancel    (load_cancel),
    .load_valid     (load_valid),
    .settings_valid (settings_valid),
    .load_address   (load_address),
    .load_data      (load_data),
    .ready          (ready),
    .status_dropped (status_dropped),
    .status_applied (status_applied),
    .status_error   (status_error)
  );

  gmap_settings settings (
    .clk             (clk),
    .reset_n         (reset_n),
    .write_valid     (settings_valid),
    .write_address   (load_address[4:0]),
    .write_data      (load_data),
    .output_enable   (output_enable),
    .compress_enable (compress_enable),
    .blank_r         (blank_r),
    .blank_g         (blank_g),
    .blank_b         (blank_b),
    .coefficient     (coefficient),
    .gain            (gain)
  );

  // linearize
  wire [CURVE_FLOAT-1:0] linear_r;
  wire [CURVE_FLOAT-1:0] linear_g;
  wire [CURVE_FLOAT-1:0] linear_b;

  gmap_curve #(
    .SAMPLE_BITS (S),
    .KIND        (0)
  ) linearize (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .active_in    (input_active),
    .in_r         (input_sample[35:24]),
    .in_g         (input_sample[23:12]),
    .in_b         (input_sample[11:0]),
    .out_r        (linear_r),
    .out_g        (linear_g),
    .out_b        (linear_b),
    .load_valid   (load_valid[0]),
    .load_address (load_address[7:0]),
    .load_data    (load_data),
    .load_cancel  (load_cancel[0])
  );

  // RGB to LMS
  wire [MATRIX_FLOAT-1:0] lms_l;
  wire [MATRIX_FLOAT-1:0] lms_m;
  wire [MATRIX_FLOAT-1:0] lms_s;

  gmap_matrix_const #(
    .SAMPLE_BITS (S),
    .KIND        (0)
  ) rgb_to_lms (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .active_in (active_rgb_to_lms),
    .in_0      (linear_r),
    .in_1      (linear_g),
    .in_2      (linear_b),
    .out_0     (lms_l),
    .out_1     (lms_m),
    .out_2     (lms_s)
  );

  // PQ-encode LMS
  wire [S-1:0] coded_l;
  wire [S-1:0] coded_m;
  wire [S-1:0] coded_s;

  gmap_curve #(
    .SAMPLE_BITS (S),
    .KIND        (1)
  ) pq_encode (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .active_in    (active_pqe),
    .in_r         (lms_l),
    .in_g         (lms_m),
    .in_b         (lms_s),
    .out_r        (coded_l),
    .out_g        (coded_m),
    .out_b        (coded_s),
    .load_valid   (load_valid[1]),
    .load_address (load_address[7:0]),
    .load_data    (load_data),
    .load_cancel  (load_cancel[1])
  );

  // LMS' to ICtCp
  wire [S-1:0] intensity;
  wire [S-1:0] ct;
  wire [S-1:0] cp;

  gmap_matrix_const #(
    .SAMPLE_BITS (S),
    .KIND        (1)
  ) lms_to_ictcp (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .active_in (active_lms_to_ictcp),
    .in_0      (coded_l),
    .in_1      (coded_m),
    .in_2      (coded_s),
    .out_0     (intensity),
    .out_1     (ct),
    .out_2     (cp)
  );

  // hue and chroma
  wire [15:0]  hue;
  wire [S:0]   chroma;
  wire [S-1:0] intensity_index;

  gmap_cordic #(
    .SAMPLE_BITS (S)
  ) cordic (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .active_in       (active_cordic),
    .ct              (ct),
    .cp              (cp),
    .intensity       (intensity),
    .hue             (hue),
    .chroma          (chroma),
    .intensity_index (intensity_index)
  );

  // boundary lookup
  wire [15:0] limit;
  wire [15:0] reciprocal;

  gmap_boundary #(
    .SAMPLE_BITS (S)
  ) boundary (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .active_in       (active_boundary),
    .hue             (hue),
    .intensity_index (intensity_index),
    .load_valid      (load_valid[4]),
    .load_address    (load_address),
    .load_data       (load_data),
    .load_cancel     (load_cancel[4]),
    .limit           (limit),
    .reciprocal      (reciprocal)
  );

  // side values past CORDIC, boundary and compressor
  wire [S-1:0] intensity_delayed;
  wire [S-1:0] ct_delayed;
  wire [S-1:0] cp_delayed;
  wire [S:0]   chroma_delayed;

  gmap_pipe #(
    .WIDTH (S),
    .DEPTH (STAGE_ICTCP_TO_LMS - STAGE_CORDIC)
  ) intensity_line (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .active_in (active_cordic),
    .data_in   (intensity),
    .data_out  (intensity_delayed)
  );

  gmap_pipe #(
    .WIDTH (2 * S),
    .DEPTH (STAGE_COMPRESS - STAGE_CORDIC)
  ) chroma_component_line (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .active_in (active_cordic),
    .data_in   ({ct, cp}),
    .data_out  ({ct_delayed, cp_delayed})
  );

  gmap_pipe #(
    .WIDTH (S + 1),
    .DEPTH (STAGE_COMPRESS - STAGE_BOUNDARY)
  ) chroma_line (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .active_in (active_boundary),
    .data_in   (chroma),
    .data_out  (chroma_delayed)
  );

  // soft-knee compressor
  wire [S-1:0] ct_compressed;
  wire [S-1:0] cp_compressed;

  gmap_compress #(
    .SAMPLE_BITS (S)
  ) compress (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .active_in       (active_compress),
    .compress_enable (compress_enable),
    .gain            (gain),
    .chroma          (chroma_delayed),
    .ct              (ct_delayed),
    .cp              (cp_delayed),
    .limit           (limit),
    .reciprocal      (reciprocal),
    .ct_out          (ct_compressed),
    .cp_out          (cp_compressed)
  );

  // ICtCp to LMS'
  wire [S-1:0] decoded_l;
  wire [S-1:0] decoded_m;
  wire [S-1:0] decoded_s;

  gmap_matrix_const #(
    .SAMPLE_BITS (S),
    .KIND        (2)
  ) ictcp_to_lms (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .active_in (active_ictcp_to_lms),
    .in_0      (intensity_delayed),
    .in_1      (ct_compressed),
    .in_2      (cp_compressed),
    .out_0     (decoded_l),
    .out_1     (decoded_m),
    .out_2     (decoded_s)
  );

  // PQ-decode
  wire [CURVE_FLOAT-1:0] light_l;
  wire [CURVE_FLOAT-1:0] light_m;
  wire [CURVE_FLOAT-1:0] light_s;

  gmap_curve #(
    .SAMPLE_BITS (S),
    .KIND        (2)
  ) pq_decode (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .active_in    (active_pqd),
    .in_r         (decoded_l),
    .in_g         (decoded_m),
    .in_b         (decoded_s),
    .out_r        (light_l),
    .out_g        (light_m),
    .out_b        (light_s),
    .load_valid   (load_valid[2]),
    .load_address (load_address[7:0]),
    .load_data    (load_data),
    .load_cancel  (load_cancel[2])
  );

  // LMS to target
  wire [MATRIX_FLOAT-1:0] target_r;
  wire [MATRIX_FLOAT-1:0] target_g;
  wire [MATRIX_FLOAT-1:0] target_b;

  gmap_matrix_prog #(
    .SAMPLE_BITS (S)
  ) lms_to_target (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .active_in   (active_prog),
    .coefficient (coefficient),
    .in_0        (light_l),
    .in_1        (light_m),
    .in_2        (light_s),
    .out_0       (target_r),
    .out_1       (target_g),
    .out_2       (target_b)
  );

  // output encode
  wire [S-1:0] result_r;
  wire [S-1:0] result_g;
  wire [S-1:0] result_b;

  gmap_curve #(
    .SAMPLE_BITS (S),
    .KIND        (3)
  ) output_encode (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .active_in    (active_out),
    .in_r         (target_r),
    .in_g         (target_g),
    .in_b         (target_b),
    .out_r        (result_r),
    .out_g        (result_g),
    .out_b        (result_b),
    .load_valid   (load_valid[3]),
    .load_address (load_address[7:0]),
    .load_data    (load_data),
    .load_cancel  (load_cancel[3])
  );

  // output register
  gmap_output #(
    .SAMPLE_BITS (S)
  ) output_register (
    .clk                (clk),
    .reset_n            (reset_n),
    .valid              (flag_word[STAGE_OUTPUT][0]),
    .flags              (flag_word[STAGE_OUTPUT][4:1]),
    .result_r           (result_r),
    .result_g           (result_g),
    .result_b           (result_b),
    .blank_r            (blank_r),
    .blank_g            (blank_g),
    .blank_b            (blank_b),
    .ready              (ready),
    .status_dropped     (status_dropped),
    .status_applied     (status_applied),
    .status_error       (status_error),
    .out_valid          (out_valid),
    .out_data           (out_data),
    .out_status_dropped (out_status_dropped),
    .out_status_applied (out_status_applied),
    .out_status_error   (out_status_error),
    .out_status_ready   (out_status_ready)
  );

endmodule
