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
  wire [DEPTH:0]   enter_active = {active, active_in};
  wire [WIDTH*(DEPTH+1)-1:0] chain;

  assign chain[WIDTH-1:0] = data_in;

  // track the active flag of each stage
  always @(posedge clk) begin
    if (!reset_n) begin
      active <= {DEPTH{1'b0}};
    end else begin
      active <= enter_active[DEPTH-1:0];
    end
  end

  // Give each stage its own register rather than an array element, so that synthesis and the
  // formal tools see plain flip-flops behind each gate instead of a memory.
  genvar index;
  generate
    for (index = 0; index < DEPTH; index = index + 1) begin : gen_stage
      wire             stage_clk;
      reg  [WIDTH-1:0] value;

      gmap_icg gate (
        .clk         (clk),
        .enable      (enter_active[index]),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
      );

      always @(posedge stage_clk) begin
        value <= chain[WIDTH*index +: WIDTH];
      end

      assign chain[WIDTH*(index+1) +: WIDTH] = value;
    end
  endgenerate

  assign data_out = chain[WIDTH*DEPTH +: WIDTH];

endmodule
