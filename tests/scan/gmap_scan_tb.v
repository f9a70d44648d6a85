// Scan shift bench
`timescale 1ns / 1ps

module gmap_scan_tb;

  localparam integer DEPTH = 1 << 16;
  localparam real PERIOD_NS = 40.0;

  reg         clk;
  reg         rst_n;
  reg         test_mode;
  reg         scan_en;
  reg  [7:0]  scan_in;
  reg         in_valid;
  reg  [39:0] in_data;
  wire        out_valid;
  wire [39:0] out_data;
  wire [7:0]  out_status_dropped;
  wire [7:0]  out_status_applied;
  wire [2:0]  out_status_error;
  wire        out_status_ready;
  wire [7:0]  scan_out;

  gmap dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .in_valid           (in_valid),
    .in_data            (in_data),
    .out_valid          (out_valid),
    .out_data           (out_data),
    .out_status_dropped (out_status_dropped),
    .out_status_applied (out_status_applied),
    .out_status_error   (out_status_error),
    .out_status_ready   (out_status_ready),
    .scan_out           (scan_out)
  );

  reg [7:0] pattern [0:DEPTH-1];
  reg [1023:0] pattern_file;
  integer cycles;
  integer cycle;

  // Clock
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // Hold shift mode and play the pattern
  initial begin
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    in_valid = 1'b0;
    in_data = 40'b0;
    scan_in = 8'b0;
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan: +pattern and +cycles are needed");
      $display("SCAN ERROR");
      $finish;
    end
    for (cycle = 0; cycle < DEPTH; cycle = cycle + 1) begin
      pattern[cycle] = 8'hx;
    end
    $readmemh(pattern_file, pattern);
    if (^pattern[cycles - 1] === 1'bx) begin
      $display("scan: %0s holds fewer than %0d lines", pattern_file, cycles);
      $display("SCAN ERROR");
      $finish;
    end
    $display("scan: shifting %0d cycles at %0.1f ns", cycles, PERIOD_NS);

    // sample scan_out before each edge, then drive the next bit
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      $display("OUT %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
      if (cycle > 0 && cycle % 250 == 0) begin
        $display("scan: cycle %0d of %0d", cycle, cycles);
      end
    end

    $display("SCAN DONE");
    $finish;
  end

endmodule
