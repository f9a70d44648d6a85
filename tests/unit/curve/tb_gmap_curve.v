// Curve stage unit testbench
`timescale 1ns/1ps

module tb_gmap_curve;

  parameter SAMPLE_BITS = 14;
  parameter KIND = 0;
  parameter LENGTH = 16384;

  localparam FLOAT_IN = (KIND == 1) || (KIND == 3);
  localparam FLOAT_OUT = (KIND == 0) || (KIND == 2);
  localparam IN_WIDTH = (KIND == 0) ? 12 : (FLOAT_IN ? SAMPLE_BITS + 7 : SAMPLE_BITS);
  localparam OUT_WIDTH = FLOAT_OUT ? SAMPLE_BITS + 5 : SAMPLE_BITS;

  reg clk = 1'b0;
  reg reset_n = 1'b0;
  reg active_in = 1'b0;
  reg [IN_WIDTH-1:0] in_r = 0;
  reg [IN_WIDTH-1:0] in_g = 0;
  reg [IN_WIDTH-1:0] in_b = 0;
  reg load_valid = 1'b0;
  reg [7:0] load_address = 8'd0;
  reg [31:0] load_data = 32'd0;
  wire [OUT_WIDTH-1:0] out_r;
  wire [OUT_WIDTH-1:0] out_g;
  wire [OUT_WIDTH-1:0] out_b;
  wire load_cancel;

  gmap_curve #(
    .SAMPLE_BITS (SAMPLE_BITS),
    .KIND        (KIND)
  ) dut (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .active_in    (active_in),
    .in_r         (in_r),
    .in_g         (in_g),
    .in_b         (in_b),
    .out_r        (out_r),
    .out_g        (out_g),
    .out_b        (out_b),
    .load_valid   (load_valid),
    .load_address (load_address),
    .load_data    (load_data),
    .load_cancel  (load_cancel)
  );

  reg [127:0] stimulus [0:LENGTH-1];
  reg [127:0] expected [0:LENGTH-1];
  integer cycle;
  integer errors;
  integer compared;
  integer cancels;

  always #5.5555 clk = ~clk;

  initial begin
    $readmemh("stim.hex", stimulus);
    $readmemh("expect.hex", expected);
    errors = 0;
    compared = 0;
    cancels = 0;

    // hold reset for a few cycles
    repeat (3) @(negedge clk);
    reset_n = 1'b1;

    // drive one line per cycle and check the outputs of the edge before
    cycle = 0;
    while (!expected[cycle][127]) begin
      {load_valid, load_address, load_data, active_in} = stimulus[cycle][113:72];
      in_r = stimulus[cycle][48 +: IN_WIDTH];
      in_g = stimulus[cycle][24 +: IN_WIDTH];
      in_b = stimulus[cycle][0 +: IN_WIDTH];
      @(negedge clk);
      if (load_cancel !== expected[cycle][72]) begin
        errors = errors + 1;
        if (errors <= 10) $display("cycle %0d: load_cancel %b, expected %b", cycle, load_cancel, expected[cycle][72]);
      end
      if (expected[cycle][72]) cancels = cancels + 1;
      if (expected[cycle][73]) begin
        compared = compared + 1;
        if (out_r !== expected[cycle][48 +: OUT_WIDTH] || out_g !== expected[cycle][24 +: OUT_WIDTH] || out_b !== expected[cycle][0 +: OUT_WIDTH]) begin
          errors = errors + 1;
          if (errors <= 10) $display("cycle %0d: got %h %h %h, expected %h %h %h", cycle, out_r, out_g, out_b,
            expected[cycle][48 +: OUT_WIDTH], expected[cycle][24 +: OUT_WIDTH], expected[cycle][0 +: OUT_WIDTH]);
        end
      end
      cycle = cycle + 1;
      if (cycle % 1000 == 0) $display("cycle %0d, %0d words compared, %0d errors", cycle, compared, errors);
    end

    if (compared == 0) begin
      $display("FAIL: no word compared");
    end else if (errors == 0) begin
      $display("PASS: kind %0d, %0d cycles, %0d words compared, %0d writes cancelled", KIND, cycle, compared, cancels);
    end else begin
      $display("FAIL: kind %0d, %0d errors in %0d words", KIND, errors, compared);
    end
    $finish;
  end

endmodule
