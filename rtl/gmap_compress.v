// Soft-knee chroma compressor
module gmap_compress #(
  parameter SAMPLE_BITS = 14
) (
  input  wire                   clk,
  input  wire                   reset_n,
  input  wire                   scan_en,
  input  wire                   active_in,
  input  wire                   compress_enable,
  input  wire [511:0]           gain,
  input  wire [SAMPLE_BITS:0]   chroma,
  input  wire [SAMPLE_BITS-1:0] ct,
  input  wire [SAMPLE_BITS-1:0] cp,
  input  wire [15:0]            limit,
  input  wire [15:0]            reciprocal,
  output reg  [SAMPLE_BITS-1:0] ct_out,
  output reg  [SAMPLE_BITS-1:0] cp_out
);

  localparam RATIO_WIDTH = SAMPLE_BITS + 17;
  localparam SCALE_WIDTH = SAMPLE_BITS + 16;
  localparam SCALED_WIDTH = SAMPLE_BITS + 1;
  localparam BLEND_WIDTH = 26;
  localparam BLEND_TERMS = 6;

  // Track active words through the stages
  reg active_ratio;
  reg active_gain;
  reg active_blend;
  reg active_scale;

  always @(posedge clk) begin
    if (!reset_n) begin
      active_ratio <= 1'b0;
      active_gain <= 1'b0;
      active_blend <= 1'b0;
      active_scale <= 1'b0;
    end else begin
      active_ratio <= active_in;
      active_gain <= active_ratio;
      active_blend <= active_gain;
      active_scale <= active_blend;
    end
  end

  // Gate each stage
  wire ratio_clk;
  wire gain_clk;
  wire blend_clk;
  wire scale_clk;
  wire output_clk;

  gmap_icg ratio_gate (
    .clk         (clk),
    .enable      (active_in),
    .test_enable (scan_en),
    .gated_clk   (ratio_clk)
  );

  gmap_icg gain_gate (
    .clk         (clk),
    .enable      (active_ratio),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  gmap_icg blend_gate (
    .clk         (clk),
    .enable      (active_gain),
    .test_enable (scan_en),
    .gated_clk   (blend_clk)
  );

  gmap_icg scale_gate (
    .clk         (clk),
    .enable      (active_blend),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  gmap_icg output_gate (
    .clk         (clk),
    .enable      (active_scale),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Multiply chroma by the reciprocal limit
  wire [16*RATIO_WIDTH-1:0] ratio_terms;
  wire [RATIO_WIDTH-1:0]    chroma_wide = {16'd0, chroma};

  genvar term;
  generate
    for (term = 0; term < 16; term = term + 1) begin : gen_ratio_term
      assign ratio_terms[term*RATIO_WIDTH +: RATIO_WIDTH] = reciprocal[term] ? chroma_wide << term : {RATIO_WIDTH{1'b0}};
    end
  endgenerate

  wire [RATIO_WIDTH-1:0] ratio_partial_sum;
  wire [RATIO_WIDTH-1:0] ratio_partial_carry;

  gmap_csa_tree #(
    .WIDTH (RATIO_WIDTH),
    .COUNT (16)
  ) ratio_tree (
    .terms (ratio_terms),
    .sum   (ratio_partial_sum),
    .carry (ratio_partial_carry)
  );

  wire [RATIO_WIDTH-1:0] ratio_product;

  gmap_adder #(
    .WIDTH (RATIO_WIDTH)
  ) ratio_adder (
    .a         (ratio_partial_sum),
    .b         (ratio_partial_carry),
    .carry_in  (1'b0),
    .sum       (ratio_product),
    .carry_out ()
  );

  // Convert the limit to the component scale
  wire [SAMPLE_BITS-1:0] bound_next = compress_enable ? limit[15:16-SAMPLE_BITS] : {SAMPLE_BITS{1'b1}};

  reg [19:0]            ratio;
  reg [SAMPLE_BITS-1:0] bound_ratio;
  reg [SAMPLE_BITS-1:0] ct_ratio;
  reg [SAMPLE_BITS-1:0] cp_ratio;

  always @(posedge ratio_clk) begin
    ratio <= ratio_product[SAMPLE_BITS+16:SAMPLE_BITS-3];
    bound_ratio <= bound_next;
    ct_ratio <= ct;
    cp_ratio <= cp;
  end

  // Look up the gains at both ends of the segment
  // The last segment uses G[31] at both ends, so the upper list repeats it. A ratio of 4 or more selects
  // G[31] after the lookup, which keeps the overflow test off the lookup path.
  wire         ratio_overflow = |ratio[19:15];
  wire [4:0]   segment = ratio[14:10];
  wire [511:0] gain_upper = {gain[511:496], gain[511:16]};
  wire [15:0]  gain_last = gain[511:496];
  wire [15:0]  gain_segment = gain[16*segment +: 16];
  wire [15:0]  gain_upper_segment = gain_upper[16*segment +: 16];
  wire [15:0]  gain_low_next = !compress_enable ? 16'h8000 : ratio_overflow ? gain_last : gain_segment;
  wire [15:0]  gain_high_next = !compress_enable ? 16'h8000 : ratio_overflow ? gain_last : gain_upper_segment;
  wire [9:0]   segment_fraction_next = ratio_overflow ? 10'h3ff : ratio[9:0];

  // Form the four blends of each fraction bit pair
  wire [17:0] low_single = {2'b00, gain_low_next};
  wire [17:0] high_single = {2'b00, gain_high_next};
  wire [17:0] low_double = {1'b0, gain_low_next, 1'b0};
  wire [17:0] high_double = {1'b0, gain_high_next, 1'b0};
  wire [17:0] low_triple;
  wire [17:0] high_triple;
  wire [17:0] low_weighted;
  wire [17:0] high_weighted;

  gmap_adder #(
    .WIDTH (18)
  ) low_triple_adder (
    .a         (low_double),
    .b         (low_single),
    .carry_in  (1'b0),
    .sum       (low_triple),
    .carry_out ()
  );

  gmap_adder #(
    .WIDTH (18)
  ) high_triple_adder (
    .a         (high_double),
    .b         (high_single),
    .carry_in  (1'b0),
    .sum       (high_triple),
    .carry_out ()
  );

  gmap_adder #(
    .WIDTH (18)
  ) low_weighted_adder (
    .a         (low_double),
    .b         (high_single),
    .carry_in  (1'b0),
    .sum       (low_weighted),
    .carry_out ()
  );

  gmap_adder #(
    .WIDTH (18)
  ) high_weighted_adder (
    .a         (high_double),
    .b         (low_single),
    .carry_in  (1'b0),
    .sum       (high_weighted),
    .carry_out ()
  );

  reg [15:0]            gain_low;
  reg [17:0]            pair_none;
  reg [17:0]            pair_low;
  reg [17:0]            pair_high;
  reg [17:0]            pair_both;
  reg [9:0]             segment_fraction;
  reg [SAMPLE_BITS-1:0] bound_gain;
  reg [SAMPLE_BITS-1:0] ct_gain;
  reg [SAMPLE_BITS-1:0] cp_gain;

  always @(posedge gain_clk) begin
    gain_low <= gain_low_next;
    pair_none <= low_triple;
    pair_low <= low_weighted;
    pair_high <= high_weighted;
    pair_both <= high_triple;
    segment_fraction <= segment_fraction_next;
    bound_gain <= bound_ratio;
    ct_gain <= ct_ratio;
    cp_gain <= cp_ratio;
  end

  // Interpolate the gain within the segment
  // Each pair of fraction bits selects one precomputed blend, 3a, 2a + b, a + 2b or 3b.
  wire [BLEND_TERMS*BLEND_WIDTH-1:0] blend_terms;

  generate
    for (term = 0; term < BLEND_TERMS - 1; term = term + 1) begin : gen_blend_term
      wire [1:0]             pair = segment_fraction[2*term+1:2*term];
      wire [17:0]            pair_blend = pair[1] ? (pair[0] ? pair_both : pair_high) : (pair[0] ? pair_low : pair_none);
      wire [BLEND_WIDTH-1:0] pair_wide = {{(BLEND_WIDTH-18){1'b0}}, pair_blend};

      assign blend_terms[term*BLEND_WIDTH +: BLEND_WIDTH] = pair_wide << (2 * term);
    end
  endgenerate

  assign blend_terms[(BLEND_TERMS-1)*BLEND_WIDTH +: BLEND_WIDTH] = {10'd0, gain_low};

  wire [BLEND_WIDTH-1:0] blend_partial_sum;
  wire [BLEND_WIDTH-1:0] blend_partial_carry;

  gmap_csa_tree #(
    .WIDTH (BLEND_WIDTH),
    .COUNT (BLEND_TERMS)
  ) blend_tree (
    .terms (blend_terms),
    .sum   (blend_partial_sum),
    .carry (blend_partial_carry)
  );

  wire [BLEND_WIDTH-1:0] blend_sum;

  gmap_adder #(
    .WIDTH (BLEND_WIDTH)
  ) blend_adder (
    .a         (blend_partial_sum),
    .b         (blend_partial_carry),
    .carry_in  (1'b0),
    .sum       (blend_sum),
    .carry_out ()
  );

  // Triple both components for the scaling step
  wire [SAMPLE_BITS+1:0] ct_gain_wide = {{2{ct_gain[SAMPLE_BITS-1]}}, ct_gain};
  wire [SAMPLE_BITS+1:0] cp_gain_wide = {{2{cp_gain[SAMPLE_BITS-1]}}, cp_gain};
  wire [SAMPLE_BITS+1:0] ct_gain_double = {ct_gain_wide[SAMPLE_BITS:0], 1'b0};
  wire [SAMPLE_BITS+1:0] cp_gain_double = {cp_gain_wide[SAMPLE_BITS:0], 1'b0};
  wire [SAMPLE_BITS+1:0] ct_triple_next;
  wire [SAMPLE_BITS+1:0] cp_triple_next;

  gmap_adder #(
    .WIDTH (SAMPLE_BITS+2)
  ) ct_triple_adder (
    .a         (ct_gain_double),
    .b         (ct_gain_wide),
    .carry_in  (1'b0),
    .sum       (ct_triple_next),
    .carry_out ()
  );

  gmap_adder #(
    .WIDTH (SAMPLE_BITS+2)
  ) cp_triple_adder (
    .a         (cp_gain_double),
    .b         (cp_gain_wide),
    .carry_in  (1'b0),
    .sum       (cp_triple_next),
    .carry_out ()
  );

  reg [15:0]            blended_gain;
  reg [SAMPLE_BITS-1:0] bound_blend;
  reg [SAMPLE_BITS-1:0] ct_blend;
  reg [SAMPLE_BITS-1:0] cp_blend;
  reg [SAMPLE_BITS+1:0] ct_triple;
  reg [SAMPLE_BITS+1:0] cp_triple;

  always @(posedge blend_clk) begin
    blended_gain <= blend_sum[25:10];
    bound_blend <= bound_gain;
    ct_blend <= ct_gain;
    cp_blend <= cp_gain;
    ct_triple <= ct_triple_next;
    cp_triple <= cp_triple_next;
  end

  // Scale both components by the gain
  // Each pair of gain bits selects 0, 1, 2 or 3 times the component.
  wire [8*SCALE_WIDTH-1:0] ct_terms;
  wire [8*SCALE_WIDTH-1:0] cp_terms;
  wire [SCALE_WIDTH-1:0]   ct_single = {{16{ct_blend[SAMPLE_BITS-1]}}, ct_blend};
  wire [SCALE_WIDTH-1:0]   cp_single = {{16{cp_blend[SAMPLE_BITS-1]}}, cp_blend};
  wire [SCALE_WIDTH-1:0]   ct_double = {ct_single[SCALE_WIDTH-2:0], 1'b0};
  wire [SCALE_WIDTH-1:0]   cp_double = {cp_single[SCALE_WIDTH-2:0], 1'b0};
  wire [SCALE_WIDTH-1:0]   ct_treble = {{14{ct_triple[SAMPLE_BITS+1]}}, ct_triple};
  wire [SCALE_WIDTH-1:0]   cp_treble = {{14{cp_triple[SAMPLE_BITS+1]}}, cp_triple};

  generate
    for (term = 0; term < 8; term = term + 1) begin : gen_scale_term
      wire [1:0]             pair = blended_gain[2*term+1:2*term];
      wire [SCALE_WIDTH-1:0] ct_multiple = pair[1] ? (pair[0] ? ct_treble : ct_double) : (pair[0] ? ct_single : {SCALE_WIDTH{1'b0}});
      wire [SCALE_WIDTH-1:0] cp_multiple = pair[1] ? (pair[0] ? cp_treble : cp_double) : (pair[0] ? cp_single : {SCALE_WIDTH{1'b0}});

      assign ct_terms[term*SCALE_WIDTH +: SCALE_WIDTH] = ct_multiple << (2 * term);
      assign cp_terms[term*SCALE_WIDTH +: SCALE_WIDTH] = cp_multiple << (2 * term);
    end
  endgenerate

  wire [SCALE_WIDTH-1:0] ct_partial_sum;
  wire [SCALE_WIDTH-1:0] ct_partial_carry;
  wire [SCALE_WIDTH-1:0] cp_partial_sum;
  wire [SCALE_WIDTH-1:0] cp_partial_carry;

  gmap_csa_tree #(
    .WIDTH (SCALE_WIDTH),
    .COUNT (8)
  ) ct_tree (
    .terms (ct_terms),
    .sum   (ct_partial_sum),
    .carry (ct_partial_carry)
  );

  gmap_csa_tree #(
    .WIDTH (SCALE_WIDTH),
    .COUNT (8)
  ) cp_tree (
    .terms (cp_terms),
    .sum   (cp_partial_sum),
    .carry (cp_partial_carry)
  );

  wire [SCALE_WIDTH-1:0] ct_product;
  wire [SCALE_WIDTH-1:0] cp_product;

  gmap_adder #(
    .WIDTH (SCALE_WIDTH)
  ) ct_adder (
    .a         (ct_partial_sum),
    .b         (ct_partial_carry),
    .carry_in  (1'b0),
    .sum       (ct_product),
    .carry_out ()
  );

  gmap_adder #(
    .WIDTH (SCALE_WIDTH)
  ) cp_adder (
    .a         (cp_partial_sum),
    .b         (cp_partial_carry),
    .carry_in  (1'b0),
    .sum       (cp_product),
    .carry_out ()
  );

  reg [SCALED_WIDTH-1:0] ct_scaled;
  reg [SCALED_WIDTH-1:0] cp_scaled;
  reg [SAMPLE_BITS-1:0]  bound_scale;

  always @(posedge scale_clk) begin
    ct_scaled <= ct_product[SAMPLE_BITS+15:15];
    cp_scaled <= cp_product[SAMPLE_BITS+15:15];
    bound_scale <= bound_blend;
  end

  // Clamp to the bound and to the format
  wire                    bound_wide = bound_scale[SAMPLE_BITS-1];
  wire [SCALED_WIDTH-1:0] upper = bound_wide ? {2'b00, {(SAMPLE_BITS-1){1'b1}}} : {1'b0, bound_scale};
  wire [SCALED_WIDTH-1:0] lower_magnitude = bound_wide ? {2'b01, {(SAMPLE_BITS-1){1'b0}}} : {1'b0, bound_scale};
  wire [SCALED_WIDTH-1:0] lower = ~lower_magnitude + 1'b1;

  wire ct_above = $signed(ct_scaled) > $signed(upper);
  wire ct_below = $signed(ct_scaled) < $signed(lower);
  wire cp_above = $signed(cp_scaled) > $signed(upper);
  wire cp_below = $signed(cp_scaled) < $signed(lower);

  always @(posedge output_clk) begin
    ct_out <= ct_above ? upper[SAMPLE_BITS-1:0] : ct_below ? lower[SAMPLE_BITS-1:0] : ct_scaled[SAMPLE_BITS-1:0];
    cp_out <= cp_above ? upper[SAMPLE_BITS-1:0] : cp_below ? lower[SAMPLE_BITS-1:0] : cp_scaled[SAMPLE_BITS-1:0];
  end

endmodule
