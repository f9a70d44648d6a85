// Matrix unit testbench
`timescale 1ns/1ps

module tb_matrix;

  // KIND 0 to 2 selects a constant matrix, 3 the programmable one
  parameter KIND = 0;
  localparam SAMPLE_BITS = 14;
  localparam S = SAMPLE_BITS;
  localparam PROG = (KIND == 3);
  localparam LATENCY = PROG ? 3 : 2;
  localparam IN_WIDTH = (KIND == 1 || KIND == 2) ? S : S + 5;
  localparam OUT_WIDTH = (KIND == 1 || KIND == 2) ? S : S + 7;
  localparam MAX_CYCLES = 20000;

  reg clk = 1'b0;
  reg reset_n = 1'b0;
  reg active_in = 1'b0;
  reg [143:0] coefficient = 144'd0;
  reg [IN_WIDTH-1:0] in_0 = 0;
  reg [IN_WIDTH-1:0] in_1 = 0;
  reg [IN_WIDTH-1:0] in_2 = 0;
  wire [OUT_WIDTH-1:0] out_0;
  wire [OUT_WIDTH-1:0] out_1;
  wire [OUT_WIDTH-1:0] out_2;

  reg [201:0] stimulus [0:MAX_CYCLES-1];
  reg [200:0] expected [0:MAX_CYCLES-1];
  string name;
  string directory;
  integer cycles;
  integer cycle;
  integer checked;
  integer errors;
  integer handle;
  integer status;

  generate
    if (PROG) begin : gen_prog
      gmap_matrix_prog #(.SAMPLE_BITS(S)) dut (
        .clk         (clk),
        .reset_n     (reset_n),
        .scan_en     (1'b0),
        .active_in   (active_in),
        .coefficient (coefficient),
        .in_0        (in_0),
        .in_1        (in_1),
        .in_2        (in_2),
        .out_0       (out_0),
        .out_1       (out_1),
        .out_2       (out_2)
      );
    end else begin : gen_const
      gmap_matrix_const #(.SAMPLE_BITS(S), .KIND(KIND)) dut (
        .clk       (clk),
        .reset_n   (reset_n),
        .scan_en   (1'b0),
        .active_in (active_in),
        .in_0      (in_0),
        .in_1      (in_1),
        .in_2      (in_2),
        .out_0     (out_0),
        .out_1     (out_1),
        .out_2     (out_2)
      );
    end
  endgenerate

  always #5 clk = ~clk;

  initial begin
    case (KIND)
      0: name = "rgb_to_lms";
      1: name = "lms_to_ictcp";
      2: name = "ictcp_to_lms";
      default: name = "prog";
    endcase
    if (!$value$plusargs("vectors=%s", directory)) begin
      $display("FAIL %s: no +vectors directory", name);
      $finish;
    end
    handle = $fopen({directory, "/", name, ".count"}, "r");
    if (handle == 0) begin
      $display("FAIL %s: no vectors in %s", name, directory);
      $finish;
    end
    status = $fscanf(handle, "%d", cycles);
    $fclose(handle);
    $readmemh({directory, "/", name, ".stim"}, stimulus);
    $readmemh({directory, "/", name, ".expect"}, expected);
    $display("%s: %0d cycles, latency %0d", name, cycles, LATENCY);

    // hold reset for a few cycles
    repeat (4) @(negedge clk);
    reset_n = 1'b1;

    checked = 0;
    errors = 0;
    for (cycle = 0; cycle < cycles + LATENCY; cycle = cycle + 1) begin
      @(negedge clk);

      // compare the word that entered LATENCY cycles ago
      if (cycle >= LATENCY && expected[cycle-LATENCY][200]) begin
        checked = checked + 1;
        if ({out_2, out_1, out_0} !== expected[cycle-LATENCY][3*OUT_WIDTH-1:0]) begin
          errors = errors + 1;
          if (errors <= 10) begin
            $display("mismatch at word %0d: got %h %h %h, expected %h %h %h", cycle - LATENCY, out_2, out_1, out_0,
                     expected[cycle-LATENCY][3*OUT_WIDTH-1:2*OUT_WIDTH], expected[cycle-LATENCY][2*OUT_WIDTH-1:OUT_WIDTH],
                     expected[cycle-LATENCY][OUT_WIDTH-1:0]);
          end
        end
      end

      // drive the next word
      if (cycle < cycles) begin
        {coefficient, active_in, in_2, in_1, in_0} = stimulus[cycle][144+3*IN_WIDTH:0];
      end else begin
        active_in = 1'b0;
      end
      if (cycle % 1000 == 0) begin
        $display("%s: cycle %0d, %0d words checked", name, cycle, checked);
      end
    end

    if (errors == 0 && checked > 0) begin
      $display("PASS %s: %0d words checked", name, checked);
    end else begin
      $display("FAIL %s: %0d of %0d words wrong", name, errors, checked);
    end
    $finish;
  end

endmodule
