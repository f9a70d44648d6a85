// Four-state reset bench
`timescale 1ns / 1ps

module gmap_four_state_tb;

  localparam integer DEPTH = 1 << 16;
  localparam integer RESET_CYCLES = 4;
  localparam integer DRAIN = 50;
  localparam integer SHOWN = 20;
  localparam real PERIOD_NS = 11.111;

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

  reg [47:0] stimulus [0:DEPTH-1];
  reg [1023:0] stimulus_file;
  integer stimulus_lines;
  integer total_cycles;
  integer cycle;
  integer reset_edges;
  integer judged;
  integer unknown;
  integer ready_cycles;

  // Print one unknown field
  task report_unknown;
    input [8*24-1:0] field;
    input [63:0] value;
    begin
      if (unknown < SHOWN) begin
        $display("UNKNOWN cycle %0d %0s 0x%0h", cycle, field, value);
      end
      unknown = unknown + 1;
    end
  endtask

  // Clock
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // Read the stimulus
  initial begin
    if (!$value$plusargs("stim=%s", stimulus_file)) begin
      $display("four_state: no +stim given");
      $display("FOUR_STATE ERROR");
      $finish;
    end
    if (!$value$plusargs("lines=%d", stimulus_lines)) begin
      $display("four_state: no +lines given");
      $display("FOUR_STATE ERROR");
      $finish;
    end
    for (cycle = 0; cycle < DEPTH; cycle = cycle + 1) begin
      stimulus[cycle] = 48'hx;
    end
    $readmemh(stimulus_file, stimulus);
    for (cycle = 0; cycle < stimulus_lines; cycle = cycle + 1) begin
      if (^stimulus[cycle] === 1'bx || stimulus[cycle][47]) begin
        $display("four_state: stimulus has %0d usable lines, %0d asked for", cycle, stimulus_lines);
        $display("FOUR_STATE ERROR");
        $finish;
      end
    end
  end

  // Drive inputs at the falling edge, judge outputs at the next falling edge
  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'b0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = 40'b0;
    reset_edges = 0;
    judged = 0;
    unknown = 0;
    ready_cycles = 0;
    #1;
    total_cycles = RESET_CYCLES + stimulus_lines + DRAIN;
    $display("four_state: %0d reset cycles, %0d stimulus lines from %0s, %0d drain cycles",
             RESET_CYCLES, stimulus_lines, stimulus_file, DRAIN);

    for (cycle = 0; cycle < total_cycles; cycle = cycle + 1) begin
      @(negedge clk);

      // judge the outputs of the edge before
      if (reset_edges >= 2) begin
        judged = judged + 1;
        if (^out_valid !== 1'b0 && ^out_valid !== 1'b1) report_unknown("out_valid", out_valid);
        if (^out_data[39:36] !== 1'b0 && ^out_data[39:36] !== 1'b1) report_unknown("out_data[39:36]", out_data[39:36]);
        if (^out_status_dropped !== 1'b0 && ^out_status_dropped !== 1'b1) report_unknown("out_status_dropped", out_status_dropped);
        if (^out_status_applied !== 1'b0 && ^out_status_applied !== 1'b1) report_unknown("out_status_applied", out_status_applied);
        if (^out_status_error !== 1'b0 && ^out_status_error !== 1'b1) report_unknown("out_status_error", out_status_error);
        if (out_status_ready !== 1'b0 && out_status_ready !== 1'b1) report_unknown("out_status_ready", out_status_ready);
        if (^scan_out !== 1'b0 && ^scan_out !== 1'b1) report_unknown("scan_out", scan_out);
        if (out_status_ready === 1'b1) begin
          ready_cycles = ready_cycles + 1;
        end else if (^out_data !== 1'b0 && ^out_data !== 1'b1) begin
          report_unknown("out_data", out_data);
        end
      end

      // drive the next line
      if (cycle < RESET_CYCLES) begin
        rst_n = 1'b0;
        in_valid = 1'b0;
        in_data = 40'b0;
      end else if (cycle < RESET_CYCLES + stimulus_lines) begin
        rst_n = stimulus[cycle - RESET_CYCLES][41];
        in_valid = stimulus[cycle - RESET_CYCLES][40];
        in_data = stimulus[cycle - RESET_CYCLES][39:0];
      end else begin
        rst_n = 1'b1;
        in_valid = 1'b0;
        in_data = 40'b0;
      end

      // count edges with rst_n low before judging anything
      @(posedge clk);
      if (rst_n === 1'b0) begin
        reset_edges = reset_edges + 1;
      end
      if (cycle > 0 && cycle % 200 == 0) begin
        $display("four_state: cycle %0d of %0d, %0d unknown so far", cycle, total_cycles, unknown);
      end
    end

    @(negedge clk);
    $display("four_state: %0d cycles judged, %0d with ready high, %0d unknown fields", judged, ready_cycles, unknown);
    $display("FOUR_STATE DONE");
    $finish;
  end

endmodule
