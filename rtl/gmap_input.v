// Input register
module gmap_input (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,
  input  wire        in_valid,
  input  wire [39:0] in_data,
  output reg         valid,
  output reg  [3:0]  flags,
  output reg         active,
  output reg  [35:0] sample,
  output reg  [31:0] packet_word
);

  wire word_active = in_valid & ~in_data[39] & ~in_data[38];
  wire word_packet = in_valid & in_data[39];
  wire sample_clk;

  // capture valid and flags on every edge
  always @(posedge clk) begin
    if (!reset_n) begin
      valid <= 1'b0;
      flags <= 4'b0;
      active <= 1'b0;
    end else begin
      valid <= in_valid;
      flags <= {4{in_valid}} & in_data[39:36];
      active <= word_active;
    end
  end

  // capture samples of active words only
  gmap_icg sample_gate (
    .clk         (clk),
    .enable      (word_active),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always @(posedge sample_clk) begin
    sample <= in_data[35:0];
  end

  // hold packet words for the parser
  always @(posedge clk) begin
    if (word_packet) begin
      packet_word <= in_data[31:0];
    end
  end

endmodule
