// Bilinear node interpolator
module gmap_bilinear #(
  parameter SAMPLE_BITS = 14
) (
  input  wire                   column_clk,
  input  wire                   output_clk,
  input  wire [15:0]            even_low,
  input  wire [15:0]            even_high,
  input  wire [15:0]            odd_low,
  input  wire [15:0]            odd_high,
  input  wire [SAMPLE_BITS-5:0] intensity_fraction,
  input  wire [6:0]             hue_select,
  output reg  [15:0]            value
);

  localparam FRACTION_BITS = SAMPLE_BITS - 4;
  localparam COLUMN_WIDTH = FRACTION_BITS + 16;
  localparam SUM_WIDTH = FRACTION_BITS + 22;
  localparam COLUMN_TERMS = FRACTION_BITS + 1;
  localparam HUE_TERMS = 7;

  // Select the intensity terms of each column
  wire [COLUMN_TERMS*COLUMN_WIDTH-1:0] even_terms;
  wire [COLUMN_TERMS*COLUMN_WIDTH-1:0] odd_terms;
  wire [COLUMN_WIDTH-1:0]              even_low_wide = {{FRACTION_BITS{1'b0}}, even_low};
  wire [COLUMN_WIDTH-1:0]              even_high_wide = {{FRACTION_BITS{1'b0}}, even_high};
  wire [COLUMN_WIDTH-1:0]              odd_low_wide = {{FRACTION_BITS{1'b0}}, odd_low};
  wire [COLUMN_WIDTH-1:0]              odd_high_wide = {{FRACTION_BITS{1'b0}}, odd_high};

  genvar term;
  generate
    for (term = 0; term < FRACTION_BITS; term = term + 1) begin : gen_column_term
      assign even_terms[term*COLUMN_WIDTH +: COLUMN_WIDTH] = (intensity_fraction[term] ? even_high_wide : even_low_wide) << term;
      assign odd_terms[term*COLUMN_WIDTH +: COLUMN_WIDTH] = (intensity_fraction[term] ? odd_high_wide : odd_low_wide) << term;
    end
  endgenerate

  assign even_terms[FRACTION_BITS*COLUMN_WIDTH +: COLUMN_WIDTH] = even_low_wide;
  assign odd_terms[FRACTION_BITS*COLUMN_WIDTH +: COLUMN_WIDTH] = odd_low_wide;

  // Add each column
  wire [COLUMN_WIDTH-1:0] even_partial_sum;
  wire [COLUMN_WIDTH-1:0] even_partial_carry;
  wire [COLUMN_WIDTH-1:0] odd_partial_sum;
  wire [COLUMN_WIDTH-1:0] odd_partial_carry;

  gmap_csa_tree #(
    .WIDTH (COLUMN_WIDTH),
    .COUNT (COLUMN_TERMS)
  ) even_tree (
    .terms (even_terms),
    .sum   (even_partial_sum),
    .carry (even_partial_carry)
  );

  gmap_csa_tree #(
    .WIDTH (COLUMN_WIDTH),
    .COUNT (COLUMN_TERMS)
  ) odd_tree (
    .terms (odd_terms),
    .sum   (odd_partial_sum),
    .carry (odd_partial_carry)
  );

  wire [COLUMN_WIDTH-1:0] even_sum;
  wire [COLUMN_WIDTH-1:0] odd_sum;

  gmap_adder #(
    .WIDTH (COLUMN_WIDTH)
  ) even_adder (
    .a         (even_partial_sum),
    .b         (even_partial_carry),
    .carry_in  (1'b0),
    .sum       (even_sum),
    .carry_out ()
  );

  gmap_adder #(
    .WIDTH (COLUMN_WIDTH)
  ) odd_adder (
    .a         (odd_partial_sum),
    .b         (odd_partial_carry),
    .carry_in  (1'b0),
    .sum       (odd_sum),
    .carry_out ()
  );

  reg [COLUMN_WIDTH-1:0] even_column;
  reg [COLUMN_WIDTH-1:0] odd_column;

  always @(posedge column_clk) begin
    even_column <= even_sum;
    odd_column <= odd_sum;
  end

  // Select the hue terms
  wire [HUE_TERMS*SUM_WIDTH-1:0] hue_terms;
  wire [SUM_WIDTH-1:0]           even_column_wide = {6'd0, even_column};
  wire [SUM_WIDTH-1:0]           odd_column_wide = {6'd0, odd_column};

  generate
    for (term = 0; term < HUE_TERMS - 1; term = term + 1) begin : gen_hue_term
      assign hue_terms[term*SUM_WIDTH +: SUM_WIDTH] = (hue_select[term] ? odd_column_wide : even_column_wide) << term;
    end
  endgenerate

  assign hue_terms[(HUE_TERMS-1)*SUM_WIDTH +: SUM_WIDTH] = hue_select[HUE_TERMS-1] ? odd_column_wide : even_column_wide;

  // Add across hue
  wire [SUM_WIDTH-1:0] hue_partial_sum;
  wire [SUM_WIDTH-1:0] hue_partial_carry;

  gmap_csa_tree #(
    .WIDTH (SUM_WIDTH),
    .COUNT (HUE_TERMS)
  ) hue_tree (
    .terms (hue_terms),
    .sum   (hue_partial_sum),
    .carry (hue_partial_carry)
  );

  wire [SUM_WIDTH-1:0] total;

  gmap_adder #(
    .WIDTH (SUM_WIDTH)
  ) hue_adder (
    .a         (hue_partial_sum),
    .b         (hue_partial_carry),
    .carry_in  (1'b0),
    .sum       (total),
    .carry_out ()
  );

  // Truncate the interpolated value
  wire [15:0] truncated = total[SUM_WIDTH-1:FRACTION_BITS+6];

  always @(posedge output_clk) begin
    value <= truncated;
  end

endmodule
