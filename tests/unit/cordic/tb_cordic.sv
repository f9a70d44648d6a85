// CORDIC unit testbench
`timescale 1ns/1ps

module tb_cordic;

  localparam SAMPLE_BITS = 14;
  localparam S = SAMPLE_BITS;
  localparam LATENCY = 7;
  localparam MAX_CYCLES = 20000;

  reg clk = 1'b0;
  reg reset_n = 1'b0;
  reg active_in = 1'b0;
  reg [S-1:0] ct = 0;
  reg [S-1:0] cp = 0;
  reg [S-1:0] intensity = 0;
  wire [15:0] hue;
  wire [S:0] chroma;
  wire [S-1:0] intensity_index;

  reg [3*S:0] stimulus [0:MAX_CYCLES-1];
  reg [63:0] expected [0:MAX_CYCLES-1];
  string directory;
  integer cycles;
  integer cycle;
  integer checked;
  integer errors;
  integer handle;
  integer status;

  gmap_cordic #(.SAMPLE_BITS(S)) dut (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (1'b0),
    .active_in       (active_in),
    .ct              (ct),
    .cp              (cp),
    .intensity       (intensity),
    .hue             (hue),
    .chroma          (chroma),
    .intensity_index (intensity_index)
  );

  always #5 clk = ~clk;

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $display("FAIL cordic: no +vectors directory");
      $finish;
    end
    handle = $fopen({directory, "/cordic.count"}, "r");
    if (handle == 0) begin
      $display("FAIL cordic: no vectors in %s", directory);
      $finish;
    end
    status = $fscanf(handle, "%d", cycles);
    $fclose(handle);
    $readmemh({directory, "/cordic.stim"}, stimulus);
    $readmemh({directory, "/cordic.expect"}, expected);
    $display("cordic: %0d cycles, latency %0d", cycles, LATENCY);

    // hold reset for a few cycles
    repeat (4) @(negedge clk);
    reset_n = 1'b1;

    checked = 0;
    errors = 0;
    for (cycle = 0; cycle < cycles + LATENCY; cycle = cycle + 1) begin
      @(negedge clk);

      // compare the word that entered LATENCY cycles ago
      if (cycle >= LATENCY && expected[cycle-LATENCY][63]) begin
        checked = checked + 1;
        if ({intensity_index, chroma, hue} !== expected[cycle-LATENCY][2*S+16:0]) begin
          errors = errors + 1;
          if (errors <= 10) begin
            $display("mismatch at word %0d: got hue %h chroma %h index %h, expected hue %h chroma %h index %h",
                     cycle - LATENCY, hue, chroma, intensity_index, expected[cycle-LATENCY][15:0],
                     expected[cycle-LATENCY][S+16:16], expected[cycle-LATENCY][2*S+16:S+17]);
          end
        end
      end

      // drive the next word
      if (cycle < cycles) begin
        {active_in, intensity, cp, ct} = stimulus[cycle];
      end else begin
        active_in = 1'b0;
      end
      if (cycle % 2000 == 0) begin
        $display("cordic: cycle %0d, %0d words checked", cycle, checked);
      end
    end

    if (errors == 0 && checked > 0) begin
      $display("PASS cordic: %0d words checked", checked);
    end else begin
      $display("FAIL cordic: %0d of %0d words wrong", errors, checked);
    end
    $finish;
  end

endmodule
