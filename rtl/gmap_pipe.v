// Gated delay line
module gmap_pipe #(
  parameter WIDTH = 8,
  parameter DEPTH = 1
) (
  input  wire             clk,
  input  wire             reset_n,
  input  wire             scan_en,
  input  wire             active_in,
  input  wire [WIDTH-1:0] data_in,
  output wire [WIDTH-1:0] data_out
);

  reg  [DEPTH-1:0] active;
  wire [DEPTH-1:0] stage_clk;
  reg  [WIDTH-1:0] stage [0:DEPTH-1];
  wire [DEPTH:0]   enter_active = {active, active_in};

  // track the active flag of each stage
  always @(posedge clk) begin
    if (!reset_n) begin
      active <= {DEPTH{1'b0}};
    end else begin
      active <= enter_active[DEPTH-1:0];
    end
  end

  genvar index;
  generate
    for (index = 0; index < DEPTH; index = index + 1) begin : gen_stage
      gmap_icg gate (
        .clk         (clk),
        .enable      (enter_active[index]),
        .test_enable (scan_en),
        .gated_clk   (stage_clk[index])
      );

      if (index == 0) begin : gen_first
        always @(posedge stage_clk[index]) begin
          stage[index] <= data_in;
        end
      end else begin : gen_next
        always @(posedge stage_clk[index]) begin
          stage[index] <= stage[index-1];
        end
      end
    end
  endgenerate

  assign data_out = stage[DEPTH-1];

endmodule
