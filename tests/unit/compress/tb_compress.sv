// Soft-knee compressor unit testbench
`timescale 1ns/1ps

module tb_compress;

  localparam SAMPLE_BITS = 14;
  localparam MAX_CYCLES = 20000;

  reg clk = 1'b0;
  reg reset_n = 1'b0;
  reg active_in = 1'b0;
  reg compress_enable = 1'b0;
  reg [511:0] gain = 512'd0;
  reg [SAMPLE_BITS:0] chroma = {(SAMPLE_BITS+1){1'b0}};
  reg [SAMPLE_BITS-1:0] ct = {SAMPLE_BITS{1'b0}};
  reg [SAMPLE_BITS-1:0] cp = {SAMPLE_BITS{1'b0}};
  reg [15:0] limit = 16'd0;
  reg [15:0] reciprocal = 16'd0;
  wire [SAMPLE_BITS-1:0] ct_out;
  wire [SAMPLE_BITS-1:0] cp_out;

  reg [103:0] stimulus [0:MAX_CYCLES-1];
  reg [35:0] expected [0:MAX_CYCLES-1];
  reg [511:0] curves [0:3];
  string directory;
  integer cycle;
  integer cycles;
  integer checked;
  integer errors;

  gmap_compress #(
    .SAMPLE_BITS (SAMPLE_BITS)
  ) dut (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (1'b0),
    .active_in       (active_in),
    .compress_enable (compress_enable),
    .gain            (gain),
    .chroma          (chroma),
    .ct              (ct),
    .cp              (cp),
    .limit           (limit),
    .reciprocal      (reciprocal),
    .ct_out          (ct_out),
    .cp_out          (cp_out)
  );

  always #5 clk = ~clk;

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $display("FAIL: no +vectors directory");
      $fatal(1);
    end
    $readmemh({directory, "/compress.stim"}, stimulus);
    $readmemh({directory, "/compress.expect"}, expected);
    $readmemh({directory, "/compress.gain"}, curves);
    cycles = 0;
    while (cycles < MAX_CYCLES && stimulus[cycles][102] !== 1'b1) begin
      cycles = cycles + 1;
    end
    if (cycles == 0 || cycles == MAX_CYCLES) begin
      $display("FAIL: no end marker in the stimulus");
      $fatal(1);
    end
    $display("compress: %0d cycles from %s", cycles, directory);

    // hold reset for a few edges
    repeat (3) @(posedge clk);
    #1 reset_n = 1'b1;

    checked = 0;
    errors = 0;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      // drive one line, then check the outputs after the edge
      @(negedge clk);
      active_in = stimulus[cycle][100];
      compress_enable = stimulus[cycle][99];
      gain = curves[stimulus[cycle][97:96]];
      chroma = stimulus[cycle][80 +: SAMPLE_BITS+1];
      ct = stimulus[cycle][64 +: SAMPLE_BITS];
      cp = stimulus[cycle][48 +: SAMPLE_BITS];
      limit = stimulus[cycle][47:32];
      reciprocal = stimulus[cycle][31:16];
      @(posedge clk);
      #1;
      if (expected[cycle][32]) begin
        checked = checked + 1;
        if (ct_out !== expected[cycle][16 +: SAMPLE_BITS] || cp_out !== expected[cycle][0 +: SAMPLE_BITS]) begin
          errors = errors + 1;
          if (errors <= 10) $display("cycle %0d: ct_out %h cp_out %h, expected %h %h", cycle, ct_out, cp_out, expected[cycle][16 +: SAMPLE_BITS], expected[cycle][0 +: SAMPLE_BITS]);
        end
      end
      if (cycle % 4000 == 0) $display("compress: cycle %0d, %0d words checked", cycle, checked);
    end

    if (errors == 0 && checked > 0) begin
      $display("PASS: compress, %0d words checked", checked);
    end else begin
      $display("FAIL: compress, %0d errors in %0d words", errors, checked);
      $fatal(1);
    end
    $finish;
  end

endmodule
