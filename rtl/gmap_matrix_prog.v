// Programmable colour matrix
module gmap_matrix_prog #(
  parameter SAMPLE_BITS = 14
) (
  input  wire                   clk,
  input  wire                   reset_n,
  input  wire                   scan_en,
  input  wire                   active_in,
  input  wire [143:0]           coefficient,
  input  wire [SAMPLE_BITS+4:0] in_0,
  input  wire [SAMPLE_BITS+4:0] in_1,
  input  wire [SAMPLE_BITS+4:0] in_2,
  output wire [SAMPLE_BITS+6:0] out_0,
  output wire [SAMPLE_BITS+6:0] out_1,
  output wire [SAMPLE_BITS+6:0] out_2
);

  localparam S = SAMPLE_BITS;
  localparam W = S + 18;
  localparam ROWS = 25;

  // track the active flags of stages 1 and 2
  reg [1:0] active;

  always @(posedge clk) begin
    if (!reset_n) begin
      active <= 2'b00;
    end else begin
      active <= {active[0], active_in};
    end
  end

  wire clk_1;
  wire clk_2;
  wire clk_3;

  gmap_icg gate_1 (.clk(clk), .enable(active_in), .test_enable(scan_en), .gated_clk(clk_1));
  gmap_icg gate_2 (.clk(clk), .enable(active[0]), .test_enable(scan_en), .gated_clk(clk_2));
  gmap_icg gate_3 (.clk(clk), .enable(active[1]), .test_enable(scan_en), .gated_clk(clk_3));

  // align the three channels
  wire [4:0]   exponent;
  wire [S-1:0] aligned_0;
  wire [S-1:0] aligned_1;
  wire [S-1:0] aligned_2;

  gmap_align #(.SAMPLE_BITS(S)) align (
    .in_0      (in_0),
    .in_1      (in_1),
    .in_2      (in_2),
    .exponent  (exponent),
    .aligned_0 (aligned_0),
    .aligned_1 (aligned_1),
    .aligned_2 (aligned_2)
  );

  reg [3*S-1:0] aligned_q;
  reg [4:0]     exponent_1;

  always @(posedge clk_1) begin
    aligned_q <= {aligned_2, aligned_1, aligned_0};
    exponent_1 <= exponent;
  end

  // Form the Booth digits of the nine coefficients as rows of partial products. Each row holds its
  // product offset by 2^(S+1) with the sign bit inverted, and the negation carry of the row below.
  wire [9*8*W-1:0] partial;
  wire [8:0]       top_negative;

  genvar product;
  genvar digit;
  generate
    for (product = 0; product < 9; product = product + 1) begin : gen_product
      wire [15:0]  weight = coefficient[16*product +: 16];
      wire [S-1:0] multiplicand = aligned_q[S*(product%3) +: S];
      wire [16:0]  booth = {weight, 1'b0};
      wire [7:0]   negative;

      for (digit = 0; digit < 8; digit = digit + 1) begin : gen_digit
        wire [2:0] bits = booth[2*digit +: 3];
        wire one = bits[1] ^ bits[0];
        wire two = (bits == 3'b100) | (bits == 3'b011);
        wire [S:0] magnitude = one ? {1'b0, multiplicand} : (two ? {multiplicand, 1'b0} : {(S+1){1'b0}});
        wire [S:0] pattern = magnitude ^ {(S+1){bits[2]}};
        wire [W-1:0] row = {{(W-S-2){1'b0}}, ~bits[2], pattern} << (2*digit);

        assign negative[digit] = bits[2];

        if (digit == 0) begin : gen_first
          assign partial[(8*product+digit)*W +: W] = row;
        end else begin : gen_next
          assign partial[(8*product+digit)*W +: W] = row | ({{(W-1){1'b0}}, negative[digit-1]} << (2*digit-2));
        end
      end

      assign top_negative[product] = negative[7];
    end
  endgenerate

  // Remove the offsets of all 24 rows of an output, and add the negation carries of the top digits.
  localparam [W-1:0] OFFSET = 0 - ({{(W-1){1'b0}}, 1'b1} << (S+1)) * 65535;

  wire [1:0] top_count_0 = top_negative[0] + top_negative[1] + top_negative[2];
  wire [1:0] top_count_1 = top_negative[3] + top_negative[4] + top_negative[5];
  wire [1:0] top_count_2 = top_negative[6] + top_negative[7] + top_negative[8];
  wire [W-1:0] constant_0 = OFFSET + ({{(W-2){1'b0}}, top_count_0} << 14);
  wire [W-1:0] constant_1 = OFFSET + ({{(W-2){1'b0}}, top_count_1} << 14);
  wire [W-1:0] constant_2 = OFFSET + ({{(W-2){1'b0}}, top_count_2} << 14);

  // reduce each output to carry-save form
  wire [W-1:0] sum_0;
  wire [W-1:0] carry_0;
  wire [W-1:0] sum_1;
  wire [W-1:0] carry_1;
  wire [W-1:0] sum_2;
  wire [W-1:0] carry_2;

  gmap_csa_tree #(.WIDTH(W), .COUNT(ROWS)) tree_0 (.terms({partial[0 +: 24*W], constant_0}), .sum(sum_0), .carry(carry_0));
  gmap_csa_tree #(.WIDTH(W), .COUNT(ROWS)) tree_1 (.terms({partial[24*W +: 24*W], constant_1}), .sum(sum_1), .carry(carry_1));
  gmap_csa_tree #(.WIDTH(W), .COUNT(ROWS)) tree_2 (.terms({partial[48*W +: 24*W], constant_2}), .sum(sum_2), .carry(carry_2));

  reg [W-1:0] sum_0_q;
  reg [W-1:0] carry_0_q;
  reg [W-1:0] sum_1_q;
  reg [W-1:0] carry_1_q;
  reg [W-1:0] sum_2_q;
  reg [W-1:0] carry_2_q;
  reg [4:0]   exponent_2;

  always @(posedge clk_2) begin
    sum_0_q <= sum_0;
    carry_0_q <= carry_0;
    sum_1_q <= sum_1;
    carry_1_q <= carry_1;
    sum_2_q <= sum_2;
    carry_2_q <= carry_2;
    exponent_2 <= exponent_1;
  end

  // resolve the carries
  wire [W-1:0] total_0;
  wire [W-1:0] total_1;
  wire [W-1:0] total_2;
  wire [2:0]   unused;

  gmap_adder #(.WIDTH(W)) adder_0 (.a(sum_0_q), .b(carry_0_q), .carry_in(1'b0), .sum(total_0), .carry_out(unused[0]));
  gmap_adder #(.WIDTH(W)) adder_1 (.a(sum_1_q), .b(carry_1_q), .carry_in(1'b0), .sum(total_1), .carry_out(unused[1]));
  gmap_adder #(.WIDTH(W)) adder_2 (.a(sum_2_q), .b(carry_2_q), .carry_in(1'b0), .sum(total_2), .carry_out(unused[2]));

  // clamp negative sums to zero
  wire [W-2:0] positive_0 = total_0[W-1] ? {(W-1){1'b0}} : total_0[W-2:0];
  wire [W-2:0] positive_1 = total_1[W-1] ? {(W-1){1'b0}} : total_1[W-2:0];
  wire [W-2:0] positive_2 = total_2[W-1] ? {(W-1){1'b0}} : total_2[W-2:0];

  // find the least exponent raise that brings every significand below 2^(S+2), one-hot
  wire [4:0] high = positive_0[W-2:S+12] | positive_1[W-2:S+12] | positive_2[W-2:S+12];
  wire [5:0] wanted;

  assign wanted[5] = high[4];
  assign wanted[4] = ~high[4] & high[3];
  assign wanted[3] = ~(|high[4:3]) & high[2];
  assign wanted[2] = ~(|high[4:2]) & high[1];
  assign wanted[1] = ~(|high[4:1]) & high[0];
  assign wanted[0] = ~(|high);

  // Saturate the exponent at 31. The room left above the exponent comes from the registered
  // exponent alone, so it is ready long before the sums.
  wire [5:0] allowed = {exponent_2 <= 5'd28, exponent_2 <= 5'd29, exponent_2 <= 5'd30, 3'b111};
  wire [5:0] limit = {1'b0, exponent_2 == 5'd29, exponent_2 == 5'd30, exponent_2 == 5'd31, 2'b00};
  wire       saturated = |(wanted & ~allowed);
  wire [5:0] raise = (wanted & allowed) | (limit & {6{saturated}});

  // select the significands and the exponent for the raise, clamping a significand that still overflows
  wire [7*(S+2)-1:0] choice_0;
  wire [7*(S+2)-1:0] choice_1;
  wire [7*(S+2)-1:0] choice_2;
  wire [7*5-1:0]     exponent_choice;

  assign choice_0[S+1:0] = {(S+2){1'b0}};
  assign choice_1[S+1:0] = {(S+2){1'b0}};
  assign choice_2[S+1:0] = {(S+2){1'b0}};
  assign exponent_choice[4:0] = 5'd0;

  genvar step;
  generate
    for (step = 0; step < 6; step = step + 1) begin : gen_raise
      wire [W-2:0] above_0 = positive_0 >> (S + 12 + step);
      wire [W-2:0] above_1 = positive_1 >> (S + 12 + step);
      wire [W-2:0] above_2 = positive_2 >> (S + 12 + step);
      wire [S+1:0] candidate_0 = (|above_0) ? {(S+2){1'b1}} : positive_0[10+step +: S+2];
      wire [S+1:0] candidate_1 = (|above_1) ? {(S+2){1'b1}} : positive_1[10+step +: S+2];
      wire [S+1:0] candidate_2 = (|above_2) ? {(S+2){1'b1}} : positive_2[10+step +: S+2];
      wire [4:0]   exponent_candidate = exponent_2 - 5'd2 + step;

      assign choice_0[(step+1)*(S+2) +: S+2] = choice_0[step*(S+2) +: S+2] | ({(S+2){raise[step]}} & candidate_0);
      assign choice_1[(step+1)*(S+2) +: S+2] = choice_1[step*(S+2) +: S+2] | ({(S+2){raise[step]}} & candidate_1);
      assign choice_2[(step+1)*(S+2) +: S+2] = choice_2[step*(S+2) +: S+2] | ({(S+2){raise[step]}} & candidate_2);
      assign exponent_choice[5*(step+1) +: 5] = exponent_choice[5*step +: 5] | ({5{raise[step]}} & exponent_candidate);
    end
  endgenerate

  wire [S+1:0] significand_0 = choice_0[6*(S+2) +: S+2];
  wire [S+1:0] significand_1 = choice_1[6*(S+2) +: S+2];
  wire [S+1:0] significand_2 = choice_2[6*(S+2) +: S+2];
  wire [4:0]   exponent_out = exponent_choice[30 +: 5];

  reg [S+6:0] out_0_q;
  reg [S+6:0] out_1_q;
  reg [S+6:0] out_2_q;

  always @(posedge clk_3) begin
    out_0_q <= {exponent_out, significand_0};
    out_1_q <= {exponent_out, significand_1};
    out_2_q <= {exponent_out, significand_2};
  end

  assign out_0 = out_0_q;
  assign out_1 = out_1_q;
  assign out_2 = out_2_q;

endmodule
