// Control path testbench
module control_tb #(
  parameter READ_LIN = 1,
  parameter READ_PQE = 7,
  parameter READ_PQD = 31,
  parameter READ_OUT = 38,
  parameter READ_BND = 20,
  parameter CYCLES = 200000
);

  localparam DEPTH = 64;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         in_valid = 1'b0;
  reg  [39:0] in_data = 40'b0;
  reg  [47:0] stimulus [0:CYCLES-1];

  wire        reset_n;
  wire        word_valid;
  wire [3:0]  word_flags;
  wire        word_active;
  wire [35:0] word_sample;
  wire [31:0] packet_word;
  wire [4:0]  load_valid;
  wire        settings_valid;
  wire [8:0]  load_address;
  wire [31:0] load_data;
  wire        ready;
  wire [7:0]  status_dropped;
  wire [7:0]  status_applied;
  wire [2:0]  status_error;
  wire        output_enable;
  wire        compress_enable;
  wire [11:0] blank_r;
  wire [11:0] blank_g;
  wire [11:0] blank_b;
  wire [143:0] coefficient;
  wire [511:0] gain;
  wire        out_valid;
  wire [39:0] out_data;
  wire [7:0]  out_status_dropped;
  wire [7:0]  out_status_applied;
  wire [2:0]  out_status_error;
  wire        out_status_ready;
  reg  [4:0]  load_cancel;

  always #5 clk = ~clk;

  gmap_reset_sync reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .reset_n   (reset_n)
  );

  gmap_input input_register (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (1'b0),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .valid       (word_valid),
    .flags       (word_flags),
    .active      (word_active),
    .sample      (word_sample),
    .packet_word (packet_word)
  );

  gmap_packet packet (
    .clk            (clk),
    .reset_n        (reset_n),
    .word_valid     (word_valid),
    .word_packet    (word_flags[3]),
    .word_frame     (word_flags[0]),
    .word_active    (word_active),
    .word_data      (packet_word),
    .output_enable  (output_enable),
    .load_cancel    (load_cancel),
    .load_valid     (load_valid),
    .settings_valid (settings_valid),
    .load_address   (load_address),
    .load_data      (load_data),
    .ready          (ready),
    .status_dropped (status_dropped),
    .status_applied (status_applied),
    .status_error   (status_error)
  );

  gmap_settings settings (
    .clk             (clk),
    .reset_n         (reset_n),
    .write_valid     (settings_valid),
    .write_address   (load_address[4:0]),
    .write_data      (load_data),
    .output_enable   (output_enable),
    .compress_enable (compress_enable),
    .blank_r         (blank_r),
    .blank_g         (blank_g),
    .blank_b         (blank_b),
    .coefficient     (coefficient),
    .gain            (gain)
  );

  gmap_output #(
    .SAMPLE_BITS (14)
  ) output_register (
    .clk                (clk),
    .reset_n            (reset_n),
    .valid              (1'b0),
    .flags              (4'b0),
    .result_r           (14'b0),
    .result_g           (14'b0),
    .result_b           (14'b0),
    .blank_r            (blank_r),
    .blank_g            (blank_g),
    .blank_b            (blank_b),
    .ready              (ready),
    .status_dropped     (status_dropped),
    .status_applied     (status_applied),
    .status_error       (status_error),
    .out_valid          (out_valid),
    .out_data           (out_data),
    .out_status_dropped (out_status_dropped),
    .out_status_applied (out_status_applied),
    .out_status_error   (out_status_error),
    .out_status_ready   (out_status_ready)
  );

  // active flag of the word at each register stage, stage 1 being the input register
  reg [DEPTH:2] active_line;
  wire [DEPTH:1] stage_active = {active_line, word_active};

  always @(posedge clk) begin
    if (!reset_n) begin
      active_line <= '0;
    end else begin
      active_line <= stage_active[DEPTH-1:1];
    end
  end

  // pair stand-ins: load register, read of port 0 by an active word, registered cancel
  reg  [4:0]  pending;
  reg  [8:0]  pending_address [0:4];
  reg  [31:0] pending_data [0:4];
  wire [4:0]  reading = {stage_active[READ_BND], stage_active[READ_OUT], stage_active[READ_PQD], stage_active[READ_PQE], stage_active[READ_LIN]};

  always @(posedge clk) begin
    if (!reset_n) begin
      pending <= 5'b0;
      load_cancel <= 5'b0;
    end else begin
      pending <= load_valid;
      load_cancel <= pending & reading;
    end
    for (int target = 0; target < 5; target++) begin
      if (load_valid[target]) begin
        pending_address[target] <= load_address;
        pending_data[target] <= load_data;
      end
    end
  end

  // one line per edge: the write due at the macros, then the state after the edge
  integer out_file;
  integer cycle;
  integer landing;
  integer landing_target;
  reg [8:0]  landing_address;
  reg [31:0] landing_data;

  initial begin
    string stimulus_file;
    string result_file;
    if (!$value$plusargs("stim=%s", stimulus_file)) begin
      $fatal(1, "control_tb: +stim=FILE is required");
    end
    if (!$value$plusargs("out=%s", result_file)) begin
      $fatal(1, "control_tb: +out=FILE is required");
    end
    for (int index = 0; index < CYCLES; index++) begin
      stimulus[index] = 48'h8000_0000_0000;
    end
    $readmemh(stimulus_file, stimulus);
    out_file = $fopen(result_file, "w");
    if (out_file == 0) begin
      $fatal(1, "control_tb: cannot write %s", result_file);
    end

    cycle = 0;
    while (cycle < CYCLES && !stimulus[cycle][47]) begin
      #1;
      rst_n = stimulus[cycle][41];
      in_valid = stimulus[cycle][40];
      in_data = stimulus[cycle][39:0];
      #3;
      landing = 0;
      landing_target = 7;
      landing_address = 9'h0;
      landing_data = 32'h0;
      for (int target = 4; target >= 0; target--) begin
        if (pending[target]) begin
          landing = reading[target] ? 2 : 1;
          landing_target = target;
          landing_address = pending_address[target];
          landing_data = pending_data[target];
        end
      end
      @(posedge clk);
      #1;
      $fwrite(out_file, "%0d %0d %03x %08x ", landing, landing_target, landing_address, landing_data);
      $fwrite(out_file, "%02x %02x %0d %0d %0d ", out_status_dropped, out_status_applied, out_status_error,
              out_status_ready, ready);
      $fwrite(out_file, "%0d %0d %03x %03x %03x %036x %0128x ", output_enable, compress_enable, blank_r, blank_g,
              blank_b, coefficient, gain);
      $fwrite(out_file, "%02x %0d %03x %08x\n", load_valid, settings_valid,
              (load_valid != 0 || settings_valid) ? load_address : 9'h0,
              (load_valid != 0 || settings_valid) ? load_data : 32'h0);
      #4;
      cycle = cycle + 1;
    end
    $fclose(out_file);
    $display("control_tb: %0d cycles simulated", cycle);
    $finish;
  end

endmodule
