// Curve segment evaluator
module gmap_curve_eval (
  fraction_clk,
  read_clk,
  reduce_clk,
  output_clk,
  fraction,
  read_data,
  result
);

  parameter SAMPLE_BITS = 14;
  parameter KIND = 0;

  // word layout and weights
  localparam FLOAT_OUT = (KIND == 0) || (KIND == 2);
  localparam FRACTION_BITS = (KIND == 0) ? 4 : ((KIND == 2) ? SAMPLE_BITS - 8 : SAMPLE_BITS - 2);
  localparam OUT_WIDTH = FLOAT_OUT ? SAMPLE_BITS + 5 : SAMPLE_BITS;
  localparam C0_BITS = FLOAT_OUT ? SAMPLE_BITS : SAMPLE_BITS + 1;
  localparam C1_BITS = FLOAT_OUT ? 23 - SAMPLE_BITS : 25 - SAMPLE_BITS;
  localparam C2_BITS = FLOAT_OUT ? 4 : 6;
  localparam C1_SIGNED = FLOAT_OUT;
  localparam ZERO_SHIFT = FLOAT_OUT ? 0 : 1;
  localparam LINEAR_SHIFT = FLOAT_OUT ? FRACTION_BITS + 26 - 2 * SAMPLE_BITS : FRACTION_BITS + 29 - 2 * SAMPLE_BITS;
  localparam SQUARE_SHIFT = FLOAT_OUT ? 2 * FRACTION_BITS + 9 - SAMPLE_BITS : FRACTION_BITS + 14 - SAMPLE_BITS;
  localparam SQUARE_INPUT_DROP = FLOAT_OUT ? 0 : 3;
  localparam UPPER_BITS = FRACTION_BITS - SQUARE_INPUT_DROP;
  localparam SQUARE_DROP = FLOAT_OUT ? 0 : FRACTION_BITS - 6;
  localparam SQUARE_BITS = 2 * UPPER_BITS - SQUARE_DROP;
  localparam ACC_FRACTION = (ZERO_SHIFT > LINEAR_SHIFT) ? ((ZERO_SHIFT > SQUARE_SHIFT) ? ZERO_SHIFT : SQUARE_SHIFT) : ((LINEAR_SHIFT > SQUARE_SHIFT) ? LINEAR_SHIFT : SQUARE_SHIFT);
  localparam ACC_BITS = ACC_FRACTION + SAMPLE_BITS + 2;
  localparam C0_POSITION = ACC_FRACTION - ZERO_SHIFT;
  localparam C1_POSITION = ACC_FRACTION - LINEAR_SHIFT;
  localparam C2_POSITION = ACC_FRACTION - SQUARE_SHIFT;
  localparam C2_SIGN_POSITION = C2_POSITION + C2_BITS - 1;
  localparam C1_LSB = C2_BITS;
  localparam C0_LSB = C2_BITS + C1_BITS;
  localparam ROWS = FRACTION_BITS + C2_BITS + 2;
  localparam SQUARE_ROWS = UPPER_BITS;

  input  wire                     fraction_clk;
  input  wire                     read_clk;
  input  wire                     reduce_clk;
  input  wire                     output_clk;
  input  wire [FRACTION_BITS-1:0] fraction;
  input  wire [31:0]              read_data;
  output reg  [OUT_WIDTH-1:0]     result;

  // first cycle: fraction from the address logic
  reg [FRACTION_BITS-1:0] fraction_first;

  always @(posedge fraction_clk) begin
    fraction_first <= fraction;
  end

  // second cycle: square the upper fraction bits while the macro reads
  wire [UPPER_BITS-1:0] upper_fraction = fraction_first[FRACTION_BITS-1:SQUARE_INPUT_DROP];
  wire [2*UPPER_BITS*SQUARE_ROWS-1:0] square_rows;
  wire [2*UPPER_BITS-1:0] square_sum;
  wire [2*UPPER_BITS-1:0] square_carry;
  wire [2*UPPER_BITS-1:0] square_full;

  genvar index;
  generate
    for (index = 0; index < SQUARE_ROWS; index = index + 1) begin : gen_square_row
      wire [2*UPPER_BITS-1:0] shifted = {{UPPER_BITS{1'b0}}, upper_fraction} << index;
      assign square_rows[2*UPPER_BITS*index +: 2*UPPER_BITS] = upper_fraction[index] ? shifted : {2*UPPER_BITS{1'b0}};
    end
  endgenerate

  gmap_curve_csa #(
    .WIDTH (2 * UPPER_BITS),
    .ROWS  (SQUARE_ROWS)
  ) square_tree (
    .rows  (square_rows),
    .sum   (square_sum),
    .carry (square_carry),
    .total (square_full)
  );

  // capture read data with no logic in front
  reg [31:0]              word;
  reg [FRACTION_BITS-1:0] fraction_second;
  reg [SQUARE_BITS-1:0]   square;

  always @(posedge read_clk) begin
    word <= read_data;
    fraction_second <= fraction_first;
    square <= square_full[2*UPPER_BITS-1:SQUARE_DROP];
  end

  // third cycle: unpack the word
  wire [C0_BITS-1:0] c0 = word[C0_LSB +: C0_BITS];
  wire [C1_BITS-1:0] c1 = word[C1_LSB +: C1_BITS];
  wire [C2_BITS-1:0] c2 = word[0 +: C2_BITS];
  wire [4:0]         exponent = word[31:27];
  wire               c1_extend = C1_SIGNED ? c1[C1_BITS-1] : 1'b0;
  wire               c2_negative = c2[C2_BITS-1];

  wire [ACC_BITS-1:0] c1_wide = {{(ACC_BITS-C1_BITS){c1_extend}}, c1};
  wire [ACC_BITS-1:0] square_wide = {{(ACC_BITS-SQUARE_BITS){1'b0}}, square};
  wire [ACC_BITS-1:0] c0_row = {{(ACC_BITS-C0_BITS){1'b0}}, c0} << C0_POSITION;

  // Negate the c2 sign row as an inverted row plus one at its own weight.
  wire [ACC_BITS-1:0] round_row = (1 << (ACC_FRACTION - 1));
  wire [ACC_BITS-1:0] correction_row = round_row + ({{(ACC_BITS-1){1'b0}}, c2_negative} << C2_SIGN_POSITION);

  // form the partial product rows
  wire [ACC_BITS*ROWS-1:0] rows;

  generate
    for (index = 0; index < FRACTION_BITS; index = index + 1) begin : gen_linear_row
      wire [ACC_BITS-1:0] shifted = c1_wide << (C1_POSITION + index);
      assign rows[ACC_BITS*index +: ACC_BITS] = fraction_second[index] ? shifted : {ACC_BITS{1'b0}};
    end

    for (index = 0; index < C2_BITS - 1; index = index + 1) begin : gen_square_row_term
      wire [ACC_BITS-1:0] shifted = square_wide << (C2_POSITION + index);
      assign rows[ACC_BITS*(FRACTION_BITS+index) +: ACC_BITS] = c2[index] ? shifted : {ACC_BITS{1'b0}};
    end
  endgenerate

  wire [ACC_BITS-1:0] negative_square = (~square_wide) << C2_SIGN_POSITION;

  assign rows[ACC_BITS*(FRACTION_BITS+C2_BITS-1) +: ACC_BITS] = c2_negative ? negative_square : {ACC_BITS{1'b0}};
  assign rows[ACC_BITS*(FRACTION_BITS+C2_BITS) +: ACC_BITS] = c0_row;
  assign rows[ACC_BITS*(FRACTION_BITS+C2_BITS+1) +: ACC_BITS] = correction_row;

  // reduce c0 + c1 t + c2 t^2 to carry-save form
  wire [ACC_BITS-1:0] reduced_sum;
  wire [ACC_BITS-1:0] reduced_carry;

  gmap_curve_csa #(
    .WIDTH (ACC_BITS),
    .ROWS  (ROWS)
  ) tree (
    .rows  (rows),
    .sum   (reduced_sum),
    .carry (reduced_carry),
    .total ()
  );

  reg [ACC_BITS-1:0] partial_sum;
  reg [ACC_BITS-1:0] partial_carry;

  always @(posedge reduce_clk) begin
    partial_sum <= reduced_sum;
    partial_carry <= reduced_carry;
  end

  // fourth cycle: add, drop the fraction and clamp
  wire [ACC_BITS-1:0] total;
  wire [ACC_BITS-1:0] unused_sum;
  wire [ACC_BITS-1:0] unused_carry;

  gmap_curve_csa #(
    .WIDTH (ACC_BITS),
    .ROWS  (2)
  ) adder (
    .rows  ({partial_carry, partial_sum}),
    .sum   (unused_sum),
    .carry (unused_carry),
    .total (total)
  );
  wire                negative = total[ACC_BITS-1];
  wire                overflow = |total[ACC_BITS-2:ACC_FRACTION+SAMPLE_BITS];
  wire [SAMPLE_BITS-1:0] rounded = total[ACC_FRACTION +: SAMPLE_BITS];
  wire [SAMPLE_BITS-1:0] clamped = negative ? {SAMPLE_BITS{1'b0}} : (overflow ? {SAMPLE_BITS{1'b1}} : rounded);

  generate
    if (FLOAT_OUT) begin : gen_float_result
      reg [4:0] exponent_third;

      always @(posedge reduce_clk) begin
        exponent_third <= exponent;
      end

      always @(posedge output_clk) begin
        result <= {exponent_third, clamped};
      end
    end else begin : gen_coded_result
      always @(posedge output_clk) begin
        result <= clamped;
      end
    end
  endgenerate

endmodule
