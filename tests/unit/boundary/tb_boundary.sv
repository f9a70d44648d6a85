// Boundary lookup unit testbench
`timescale 1ns/1ps

module tb_boundary;

  localparam SAMPLE_BITS = 14;
  localparam MAX_CYCLES = 20000;

  reg clk = 1'b0;
  reg reset_n = 1'b0;
  reg active_in = 1'b0;
  reg [15:0] hue = 16'd0;
  reg [SAMPLE_BITS-1:0] intensity_index = {SAMPLE_BITS{1'b0}};
  reg load_valid = 1'b0;
  reg [8:0] load_address = 9'd0;
  reg [31:0] load_data = 32'd0;
  wire load_cancel;
  wire [15:0] limit;
  wire [15:0] reciprocal;

  reg [83:0] stimulus [0:MAX_CYCLES-1];
  reg [47:0] expected [0:MAX_CYCLES-1];
  string directory;
  integer cycle;
  integer cycles;
  integer checked;
  integer errors;

  gmap_boundary #(
    .SAMPLE_BITS (SAMPLE_BITS)
  ) dut (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .active_in       (active_in),
    .hue             (hue),
    .intensity_index (intensity_index),
    .load_valid      (load_valid),
    .load_address    (load_address),
    .load_data       (load_data),
    .load_cancel     (load_cancel),
    .limit           (limit),
    .reciprocal      (reciprocal)
  );

  always #5 clk = ~clk;

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $display("FAIL: no +vectors directory");
      $fatal(1);
    end
    $readmemh({directory, "/boundary.stim"}, stimulus);
    $readmemh({directory, "/boundary.expect"}, expected);
    cycles = 0;
    while (cycles < MAX_CYCLES && stimulus[cycles][80] !== 1'b1) begin
      cycles = cycles + 1;
    end
    if (cycles == 0 || cycles == MAX_CYCLES) begin
      $display("FAIL: no end marker in the stimulus");
      $fatal(1);
    end
    $display("boundary: %0d cycles from %s", cycles, directory);

    // hold reset for a few edges
    repeat (3) @(posedge clk);
    #1 reset_n = 1'b1;

    checked = 0;
    errors = 0;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      // drive one line, then check the outputs after the edge
      @(negedge clk);
      hue = stimulus[cycle][79:64];
      intensity_index = stimulus[cycle][48 +: SAMPLE_BITS];
      active_in = stimulus[cycle][47];
      load_valid = stimulus[cycle][46];
      load_address = stimulus[cycle][40:32];
      load_data = stimulus[cycle][31:0];
      @(posedge clk);
      #1;
      if (load_cancel !== expected[cycle][36]) begin
        errors = errors + 1;
        if (errors <= 10) $display("cycle %0d: load_cancel %b, expected %b", cycle, load_cancel, expected[cycle][36]);
      end
      if (expected[cycle][40]) begin
        checked = checked + 1;
        if (limit !== expected[cycle][31:16] || reciprocal !== expected[cycle][15:0]) begin
          errors = errors + 1;
          if (errors <= 10) $display("cycle %0d: limit %h reciprocal %h, expected %h %h", cycle, limit, reciprocal, expected[cycle][31:16], expected[cycle][15:0]);
        end
      end
      if (cycle % 2000 == 0) $display("boundary: cycle %0d, %0d lookups checked", cycle, checked);
    end

    if (errors == 0 && checked > 0) begin
      $display("PASS: boundary, %0d lookups and %0d cycles of load_cancel checked", checked, cycles);
    end else begin
      $display("FAIL: boundary, %0d errors in %0d lookups", errors, checked);
      $fatal(1);
    end
    $finish;
  end

endmodule
