// Exponent alignment of three linear floats
module gmap_align #(
  parameter SAMPLE_BITS = 14
) (
  input  wire [SAMPLE_BITS+4:0] in_0,
  input  wire [SAMPLE_BITS+4:0] in_1,
  input  wire [SAMPLE_BITS+4:0] in_2,
  output wire [4:0]             exponent,
  output wire [SAMPLE_BITS-1:0] aligned_0,
  output wire [SAMPLE_BITS-1:0] aligned_1,
  output wire [SAMPLE_BITS-1:0] aligned_2
);

  localparam S = SAMPLE_BITS;

  wire [4:0] exponent_0 = in_0[S+4:S];
  wire [4:0] exponent_1 = in_1[S+4:S];
  wire [4:0] exponent_2 = in_2[S+4:S];

  // pick the largest exponent, at least 2
  wire first_wins_01 = exponent_0 >= exponent_1;
  wire first_wins_02 = exponent_0 >= exponent_2;
  wire first_wins_12 = exponent_1 >= exponent_2;
  wire pick_0 = first_wins_01 & first_wins_02;
  wire pick_1 = ~first_wins_01 & first_wins_12;
  wire [4:0] largest = pick_0 ? exponent_0 : (pick_1 ? exponent_1 : exponent_2);
  assign exponent = (largest[4:1] == 4'd0) ? 5'd2 : largest;

  // shift each significand down to the common exponent
  wire [4:0] distance_0 = exponent - exponent_0;
  wire [4:0] distance_1 = exponent - exponent_1;
  wire [4:0] distance_2 = exponent - exponent_2;

  assign aligned_0 = in_0[S-1:0] >> distance_0;
  assign aligned_1 = in_1[S-1:0] >> distance_1;
  assign aligned_2 = in_2[S-1:0] >> distance_2;

endmodule
