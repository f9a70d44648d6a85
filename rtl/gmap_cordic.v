// Hue and chroma CORDIC
module gmap_cordic #(
  parameter SAMPLE_BITS = 14
) (
  input  wire                   clk,
  input  wire                   reset_n,
  input  wire                   scan_en,
  input  wire                   active_in,
  input  wire [SAMPLE_BITS-1:0] ct,
  input  wire [SAMPLE_BITS-1:0] cp,
  input  wire [SAMPLE_BITS-1:0] intensity,
  output wire [15:0]            hue,
  output wire [SAMPLE_BITS:0]   chroma,
  output wire [SAMPLE_BITS-1:0] intensity_index
);

  localparam S = SAMPLE_BITS;
  localparam GUARD = 4;
  localparam W = S + GUARD + 1;
  localparam ANGLE_WIDTH = 18;
  localparam STAGES = 7;

  // look up atan(2^-i) in units of 2^-18 of a full circle
  function [ANGLE_WIDTH-1:0] angle;
    input integer iteration;
    begin
      case (iteration)
        1: angle = 18'd19344;
        2: angle = 18'd10221;
        3: angle = 18'd5188;
        4: angle = 18'd2604;
        5: angle = 18'd1303;
        6: angle = 18'd652;
        7: angle = 18'd326;
        8: angle = 18'd163;
        9: angle = 18'd81;
        10: angle = 18'd41;
        11: angle = 18'd20;
        default: angle = 18'd10;
      endcase
    end
  endfunction

  // track the active flag of each stage
  reg [STAGES-2:0] active;
  wire [STAGES-1:0] enter_active = {active, active_in};

  always @(posedge clk) begin
    if (!reset_n) begin
      active <= {(STAGES-1){1'b0}};
    end else begin
      active <= enter_active[STAGES-2:0];
    end
  end

  wire [STAGES-1:0] stage_clk;

  genvar stage;
  generate
    for (stage = 0; stage < STAGES; stage = stage + 1) begin : gen_gate
      gmap_icg gate (
        .clk         (clk),
        .enable      (enter_active[stage]),
        .test_enable (scan_en),
        .gated_clk   (stage_clk[stage])
      );
    end
  endgenerate

  // take the magnitudes of Ct and Cp
  wire ct_negative = ct[S-1];
  wire cp_negative = cp[S-1];
  wire same_sign = ~(ct_negative ^ cp_negative);
  wire [S-1:0] ct_magnitude;
  wire [S-1:0] cp_magnitude;
  wire ct_unused;
  wire cp_unused;

  gmap_adder #(.WIDTH(S)) ct_abs (.a(ct ^ {S{ct_negative}}), .b({S{1'b0}}), .carry_in(ct_negative), .sum(ct_magnitude), .carry_out(ct_unused));
  gmap_adder #(.WIDTH(S)) cp_abs (.a(cp ^ {S{cp_negative}}), .b({S{1'b0}}), .carry_in(cp_negative), .sum(cp_magnitude), .carry_out(cp_unused));

  // Rotate by the centre of the quadrant, 45 + 90q degrees, which leaves the vector within 45 degrees
  // of the x axis and scales it by the square root of 2, the gain of iteration 0.
  wire [1:0] quadrant = {cp_negative, ~same_sign};
  wire [S:0] x_start;
  wire [S:0] y_start;
  wire x_unused;
  wire y_unused;

  gmap_adder #(.WIDTH(S+1)) x_fold (.a({1'b0, ct_magnitude}), .b({1'b0, cp_magnitude}), .carry_in(1'b0), .sum(x_start), .carry_out(x_unused));
  gmap_adder #(.WIDTH(S+1)) y_fold (
    .a         (same_sign ? {1'b0, cp_magnitude} : {1'b0, ct_magnitude}),
    .b         (same_sign ? ~{1'b0, ct_magnitude} : ~{1'b0, cp_magnitude}),
    .carry_in  (1'b1),
    .sum       (y_start),
    .carry_out (y_unused)
  );

  // index the boundary intensity nodes at k/15 of full scale
  wire [S-1:0] index_start;
  wire index_unused;

  gmap_adder #(.WIDTH(S)) index_adder (.a(intensity), .b(~{4'd0, intensity[S-1:4]}), .carry_in(1'b1), .sum(index_start), .carry_out(index_unused));

  // flatten the stage registers so that each stage has its own clock
  wire [(STAGES-1)*W-1:0] x_stage;
  wire [(STAGES-1)*W-1:0] y_stage;
  wire [(STAGES-1)*ANGLE_WIDTH-1:0] z_stage;
  wire [(STAGES-1)*S-1:0] index_stage;

  reg [W-1:0] x_1;
  reg [W-1:0] y_1;
  reg [1:0] quadrant_1;
  reg [S-1:0] index_1;

  always @(posedge stage_clk[0]) begin
    x_1 <= {x_start, {GUARD{1'b0}}};
    y_1 <= {y_start, {GUARD{1'b0}}};
    quadrant_1 <= quadrant;
    index_1 <= index_start;
  end

  assign x_stage[W-1:0] = x_1;
  assign y_stage[W-1:0] = y_1;
  // Only the quadrant is registered. The angle below it starts at exactly half a quadrant, a constant.
  assign z_stage[ANGLE_WIDTH-1:0] = {quadrant_1, 1'b1, {(ANGLE_WIDTH-3){1'b0}}};
  assign index_stage[S-1:0] = index_1;

  // run two iterations a stage
  generate
    for (stage = 1; stage < STAGES; stage = stage + 1) begin : gen_stage
      wire [W-1:0] x_middle;
      wire [W-1:0] y_middle;
      wire [ANGLE_WIDTH-1:0] z_middle;
      wire [W-1:0] x_next;
      wire [W-1:0] y_next;
      wire [ANGLE_WIDTH-1:0] z_next;

      gmap_cordic_step #(.WIDTH(W), .ANGLE_WIDTH(ANGLE_WIDTH), .SHIFT(2*stage-1), .ANGLE(angle(2*stage-1))) first (
        .x_in  (x_stage[(stage-1)*W +: W]),
        .y_in  (y_stage[(stage-1)*W +: W]),
        .z_in  (z_stage[(stage-1)*ANGLE_WIDTH +: ANGLE_WIDTH]),
        .x_out (x_middle),
        .y_out (y_middle),
        .z_out (z_middle)
      );

      gmap_cordic_step #(.WIDTH(W), .ANGLE_WIDTH(ANGLE_WIDTH), .SHIFT(2*stage), .ANGLE(angle(2*stage))) second (
        .x_in  (x_middle),
        .y_in  (y_middle),
        .z_in  (z_middle),
        .x_out (x_next),
        .y_out (y_next),
        .z_out (z_next)
      );

      if (stage < STAGES - 1) begin : gen_iterate
        reg [W-1:0] x_q;
        reg [W-1:0] y_q;
        reg [ANGLE_WIDTH-1:0] z_q;
        reg [S-1:0] index_q;

        always @(posedge stage_clk[stage]) begin
          x_q <= x_next;
          y_q <= y_next;
          z_q <= z_next;
          index_q <= index_stage[(stage-1)*S +: S];
        end

        assign x_stage[stage*W +: W] = x_q;
        assign y_stage[stage*W +: W] = y_q;
        assign z_stage[stage*ANGLE_WIDTH +: ANGLE_WIDTH] = z_q;
        assign index_stage[stage*S +: S] = index_q;
      end else begin : gen_output
        reg [15:0] hue_q;
        reg [S:0] chroma_q;
        reg [S-1:0] index_q;

        // truncate to the output formats
        always @(posedge stage_clk[stage]) begin
          hue_q <= z_next[ANGLE_WIDTH-1:ANGLE_WIDTH-16];
          chroma_q <= x_next[W-1:GUARD];
          index_q <= index_stage[(stage-1)*S +: S];
        end

        assign hue = hue_q;
        assign chroma = chroma_q;
        assign intensity_index = index_q;
      end
    end
  endgenerate

endmodule
