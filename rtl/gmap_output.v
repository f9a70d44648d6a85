// Output register
module gmap_output #(
  parameter SAMPLE_BITS = 14
) (
  input  wire                   clk,
  input  wire                   reset_n,
  input  wire                   valid,
  input  wire [3:0]             flags,
  input  wire [SAMPLE_BITS-1:0] result_r,
  input  wire [SAMPLE_BITS-1:0] result_g,
  input  wire [SAMPLE_BITS-1:0] result_b,
  input  wire [11:0]            blank_r,
  input  wire [11:0]            blank_g,
  input  wire [11:0]            blank_b,
  input  wire                   ready,
  input  wire [7:0]             status_dropped,
  input  wire [7:0]             status_applied,
  input  wire [2:0]             status_error,
  output reg                    out_valid,
  output reg  [39:0]            out_data,
  output reg  [7:0]             out_status_dropped,
  output reg  [7:0]             out_status_applied,
  output reg  [2:0]             out_status_error,
  output reg                    out_status_ready
);

  // Hold out_data at zero until the first word sampled after reset arrives,
  // because words of in_valid 0 otherwise carry the blanking code.
  localparam [5:0] FILL_EDGES = 6'd42;

  reg [5:0] fill;

  always @(posedge clk) begin
    if (!reset_n) begin
      fill <= 6'd0;
    end else if (fill != FILL_EDGES) begin
      fill <= fill + 6'd1;
    end
  end

  wire filled = fill == FILL_EDGES;

  // truncate coded results to 12-bit codes
  wire [35:0] result_code = {result_r[SAMPLE_BITS-1 -: 12], result_g[SAMPLE_BITS-1 -: 12], result_b[SAMPLE_BITS-1 -: 12]};
  wire [35:0] blank_code = {blank_r, blank_g, blank_b};

  // choose processed samples or the blanking code
  wire        active = valid & ~flags[2] & ~flags[3];
  wire [35:0] code = (active & ready) ? result_code : blank_code;

  always @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_data <= 40'b0;
      out_status_dropped <= 8'b0;
      out_status_applied <= 8'b0;
      out_status_error <= 3'b0;
      out_status_ready <= 1'b0;
    end else begin
      out_valid <= valid;
      out_data <= {40{filled}} & {flags, code};
      out_status_dropped <= status_dropped;
      out_status_applied <= status_applied;
      out_status_error <= status_error;
      out_status_ready <= ready;
    end
  end

endmodule
