// Curve stage
module gmap_curve (
  clk,
  reset_n,
  scan_en,
  test_mode,
  active_in,
  in_r,
  in_g,
  in_b,
  out_r,
  out_g,
  out_b,
  load_valid,
  load_address,
  load_data,
  load_cancel
);

  parameter SAMPLE_BITS = 14;
  parameter KIND = 0;

  localparam FLOAT_IN = (KIND == 1) || (KIND == 3);
  localparam FLOAT_OUT = (KIND == 0) || (KIND == 2);
  localparam IN_WIDTH = (KIND == 0) ? 12 : (FLOAT_IN ? SAMPLE_BITS + 7 : SAMPLE_BITS);
  localparam OUT_WIDTH = FLOAT_OUT ? SAMPLE_BITS + 5 : SAMPLE_BITS;
  localparam FRACTION_BITS = (KIND == 0) ? 4 : ((KIND == 2) ? SAMPLE_BITS - 8 : SAMPLE_BITS - 2);
  localparam SIGNIFICAND_BITS = SAMPLE_BITS + 2;

  input  wire                 clk;
  input  wire                 reset_n;
  input  wire                 scan_en;
  input  wire                 test_mode;
  input  wire                 active_in;
  input  wire [IN_WIDTH-1:0]  in_r;
  input  wire [IN_WIDTH-1:0]  in_g;
  input  wire [IN_WIDTH-1:0]  in_b;
  output wire [OUT_WIDTH-1:0] out_r;
  output wire [OUT_WIDTH-1:0] out_g;
  output wire [OUT_WIDTH-1:0] out_b;
  input  wire                 load_valid;
  input  wire [7:0]           load_address;
  input  wire [31:0]          load_data;
  output reg                  load_cancel;

  // active flag of each stage
  reg [2:0] active;

  always @(posedge clk) begin
    if (!reset_n) begin
      active <= 3'b0;
    end else begin
      active <= {active[1:0], active_in};
    end
  end

  // gate each stage on the word that enters it
  wire [3:0] stage_enable = {active[2:0], active_in};
  wire [3:0] stage_clk;

  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : gen_gate
      gmap_icg gate (
        .clk         (clk),
        .enable      (stage_enable[index]),
        .test_enable (scan_en),
        .gated_clk   (stage_clk[index])
      );
    end
  endgenerate

  // segment index and fraction of each channel
  wire [3*IN_WIDTH-1:0]      samples = {in_b, in_g, in_r};
  wire [3*8-1:0]             segments;
  wire [3*FRACTION_BITS-1:0] fractions;

  generate
    for (index = 0; index < 3; index = index + 1) begin : gen_channel
      wire [IN_WIDTH-1:0] sample = samples[IN_WIDTH*index +: IN_WIDTH];

      if (FLOAT_IN) begin : gen_normalize
        wire [4:0]                  exponent = sample[IN_WIDTH-1 -: 5];
        wire [SIGNIFICAND_BITS-1:0] significand = sample[SIGNIFICAND_BITS-1:0];
        wire [5*SIGNIFICAND_BITS-1:0] zero_counts;
        reg  [4:0]                    leading_zeros;
        integer                       bit_index;
        genvar                        position;

        for (position = 0; position < SIGNIFICAND_BITS; position = position + 1) begin : gen_count
          localparam integer ZEROS = SIGNIFICAND_BITS - 1 - position;
          assign zero_counts[5*position +: 5] = ZEROS[4:0];
        end

        // count leading zeros of the significand
        always @(*) begin
          leading_zeros = 5'd0;
          for (bit_index = 0; bit_index < SIGNIFICAND_BITS; bit_index = bit_index + 1) begin
            if (significand[bit_index]) begin
              leading_zeros = zero_counts[5*bit_index +: 5];
            end
          end
        end

        // Stop normalizing at exponent 0, so small values keep a linear scale below 2^-30.
        wire       zero = ~|significand;
        wire       subnormal = zero | (leading_zeros > exponent);
        wire [4:0] shift = subnormal ? exponent : leading_zeros;
        wire [5:0] raised = {1'b0, exponent} - {1'b0, leading_zeros} + 6'd1;
        wire [5:0] segment_exponent = subnormal ? 6'd0 : raised;
        wire [SIGNIFICAND_BITS-1:0] shifted = significand << shift;

        // clamp 2.0 and above to the end of the last segment
        wire top = segment_exponent[5];
        assign segments[8*index +: 8] = top ? 8'hff : {segment_exponent[4:0], shifted[SAMPLE_BITS -: 3]};
        assign fractions[FRACTION_BITS*index +: FRACTION_BITS] = top ? {FRACTION_BITS{1'b1}} : shifted[FRACTION_BITS-1:0];
      end else begin : gen_split
        assign segments[8*index +: 8] = sample[IN_WIDTH-1 -: 8];
        assign fractions[FRACTION_BITS*index +: FRACTION_BITS] = sample[FRACTION_BITS-1:0];
      end
    end
  endgenerate

  // register the load bus beside the pair
  reg        load_pending;
  reg [7:0]  load_address_held;
  reg [31:0] load_data_held;

  always @(posedge clk) begin
    if (!reset_n) begin
      load_pending <= 1'b0;
    end else begin
      load_pending <= load_valid;
    end
  end

  always @(posedge clk) begin
    load_address_held <= load_address;
    load_data_held <= load_data;
  end

  // An active word owns port 0, so a write that meets it is dropped and reported.
  wire write = load_pending & ~active_in;

  always @(posedge clk) begin
    if (!reset_n) begin
      load_cancel <= 1'b0;
    end else begin
      load_cancel <= load_pending & active_in;
    end
  end

  // table copies
  wire [31:0] data_r;
  wire [31:0] data_g;
  wire [31:0] data_b;
  wire [31:0] unused_b;

  gmap_sram memory_a (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable0  (active_in),
    .write_enable0 (write),
    .address0      (active_in ? segments[7:0] : load_address_held),
    .write_data0   (load_data_held),
    .read_data0    (data_r),
    .read_enable1  (active_in),
    .address1      (segments[23:16]),
    .read_data1    (data_b)
  );

  gmap_sram memory_b (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable0  (active_in),
    .write_enable0 (write),
    .address0      (active_in ? segments[15:8] : load_address_held),
    .write_data0   (load_data_held),
    .read_data0    (data_g),
    .read_enable1  (1'b0),
    .address1      (8'd0),
    .read_data1    (unused_b)
  );

  // evaluators
  gmap_curve_eval #(
    .SAMPLE_BITS (SAMPLE_BITS),
    .KIND        (KIND)
  ) eval_r (
    .fraction_clk (stage_clk[0]),
    .read_clk     (stage_clk[1]),
    .reduce_clk   (stage_clk[2]),
    .output_clk   (stage_clk[3]),
    .fraction     (fractions[FRACTION_BITS*0 +: FRACTION_BITS]),
    .read_data    (data_r),
    .result       (out_r)
  );

  gmap_curve_eval #(
    .SAMPLE_BITS (SAMPLE_BITS),
    .KIND        (KIND)
  ) eval_g (
    .fraction_clk (stage_clk[0]),
    .read_clk     (stage_clk[1]),
    .reduce_clk   (stage_clk[2]),
    .output_clk   (stage_clk[3]),
    .fraction     (fractions[FRACTION_BITS*1 +: FRACTION_BITS]),
    .read_data    (data_g),
    .result       (out_g)
  );

  gmap_curve_eval #(
    .SAMPLE_BITS (SAMPLE_BITS),
    .KIND        (KIND)
  ) eval_b (
    .fraction_clk (stage_clk[0]),
    .read_clk     (stage_clk[1]),
    .reduce_clk   (stage_clk[2]),
    .output_clk   (stage_clk[3]),
    .fraction     (fractions[FRACTION_BITS*2 +: FRACTION_BITS]),
    .read_data    (data_b),
    .result       (out_b)
  );

endmodule
