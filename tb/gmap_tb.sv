// Top-level testbench
module gmap_tb;

  localparam integer DEPTH = 1 << 20;
  localparam integer LATENCY = 43;
  localparam integer DRAIN = LATENCY + 5;
  localparam integer SHOWN = 10;
  localparam integer HISTORY = 64;
  localparam integer IN_FLIGHT = 128;

  // Settings can change only while no active word is in flight and a packet has arrived since the
  // last active word. Treat a few edges before and many after that window as a possible change, to
  // allow for the packet path's own delay.
  localparam integer QUIET_EDGES = LATENCY - 3;
  localparam integer APPLY_EDGES = 16 + 64;

  // Ports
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

  // Case files
  reg [47:0] stimulus [0:DEPTH-1];
  reg [63:0] expected [0:DEPTH-1];
  string     test_name;
  integer    case_cycles;
  bit        workload;

  // Clock
  real period_ns;
  real low_ns;
  real high_ns;
  bit  running;

  // Words sampled in the last edges
  bit        sampled_valid   [0:HISTORY-1];
  bit [3:0]  sampled_flags   [0:HISTORY-1];
  bit        sampled_active  [0:HISTORY-1];
  integer    sampled_epoch   [0:HISTORY-1];
  bit        reset_level     [0:HISTORY-1];

  // Words in flight, by the edge that sampled them
  integer in_flight [0:IN_FLIGHT-1];
  integer flight_head;
  integer flight_tail;

  // Reset and settings tracking
  bit        reset_seen;
  integer    last_reset_edge;
  integer    last_active_edge;
  integer    last_packet_edge;
  bit        packet_since_active;
  integer    epoch;
  bit        code_known;
  bit [35:0] blanking_code;
  integer    ready_low_lines;

  // Results
  integer compared_lines;
  integer mismatches;
  integer check_failures;
  integer words_entered;
  integer words_left;
  integer words_lost;
  integer latency_min;
  integer latency_max;

  function automatic bit contains(input string text, input string part);
    for (int index = 0; index + part.len() <= text.len(); index++) begin
      if (text.substr(index, index + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  event never;

  // Stop at once, and hold the caller until the time step ends
  task automatic fail_now(input string reason);
    $display("%s", reason);
    $display("BENCH FAIL");
    $finish;
    @(never);
  endtask

  task automatic mismatch(input integer line, input string field, input logic [63:0] want, input logic [63:0] got);
    if (mismatches < SHOWN) begin
      $display("MISMATCH cycle %0d %s expected 0x%0h actual 0x%0h", line, field, want, got);
    end
    mismatches++;
  endtask

  task automatic check_failed(input integer line, input string check, input logic [63:0] want, input logic [63:0] got);
    if (check_failures < SHOWN) begin
      $display("CHECK FAILED cycle %0d %s expected 0x%0h actual 0x%0h", line, check, want, got);
    end
    check_failures++;
  endtask

  // Compare one line of the expected file
  task automatic compare_expected(input integer line);
    logic [63:0] want;
    want = expected[line];
    if (!want[63]) return;
    compared_lines++;
    if (out_valid !== want[40]) mismatch(line, "out_valid", want[40], out_valid);
    if (out_data[39:36] !== want[39:36]) mismatch(line, "out_data.flags", want[39:36], out_data[39:36]);
    if (out_data[35:24] !== want[35:24]) mismatch(line, "out_data.r", want[35:24], out_data[35:24]);
    if (out_data[23:12] !== want[23:12]) mismatch(line, "out_data.g", want[23:12], out_data[23:12]);
    if (out_data[11:0] !== want[11:0]) mismatch(line, "out_data.b", want[11:0], out_data[11:0]);
    if (out_status_dropped !== want[48:41]) mismatch(line, "out_status_dropped", want[48:41], out_status_dropped);
    if (out_status_applied !== want[56:49]) mismatch(line, "out_status_applied", want[56:49], out_status_applied);
    if (out_status_error !== want[59:57]) mismatch(line, "out_status_error", want[59:57], out_status_error);
    if (out_status_ready !== want[60]) mismatch(line, "out_status_ready", want[60], out_status_ready);
  endtask

  // Compare a word's data with the blanking code of its epoch
  task automatic check_blanking(input integer line, input integer word_epoch, input string check);
    if (word_epoch != epoch) return;
    if (!code_known) begin
      blanking_code = out_data[35:0];
      code_known = 1'b1;
    end else if (out_data[35:0] !== blanking_code) begin
      check_failed(line, check, blanking_code, out_data[35:0]);
    end
  endtask

  // Record the word of edge k and follow reset and settings
  task automatic sample_edge(input integer edge_index);
    integer slot;
    integer previous;
    integer window_end;
    bit     in_reset;
    bit     active;
    slot = edge_index % HISTORY;
    reset_level[slot] = rst_n;
    in_reset = !(reset_level[slot] && reset_level[(edge_index + HISTORY - 1) % HISTORY]
                 && reset_level[(edge_index + HISTORY - 2) % HISTORY]);
    active = in_valid && !in_data[38] && !in_data[39];
    sampled_valid[slot] = in_valid;
    sampled_flags[slot] = in_data[39:36];
    sampled_active[slot] = active;
    sampled_epoch[slot] = epoch;

    // Judge nothing before two edges in reset, because the first one can meet a synchronizer that
    // never saw rst_n fall at power-up.
    previous = (edge_index + HISTORY - 1) % HISTORY;
    if (in_reset && !reset_seen && (reset_level[slot] || reset_level[previous])) return;
    if (in_reset) begin
      reset_seen = 1'b1;
      last_reset_edge = edge_index;
      words_lost += flight_tail - flight_head;
      flight_head = 0;
      flight_tail = 0;
      last_active_edge = -DEPTH;
      last_packet_edge = -DEPTH;
      packet_since_active = 1'b0;
      epoch++;
      code_known = 1'b1;
      blanking_code = 36'd0;
      return;
    end
    if (!reset_seen) return;

    // follow the words that must leave
    if (in_valid) begin
      if (flight_tail - flight_head >= IN_FLIGHT)
        fail_now($sformatf("cycle %0d: over %0d words in flight", edge_index, IN_FLIGHT));
      in_flight[flight_tail % IN_FLIGHT] = edge_index;
      flight_tail++;
      words_entered++;
    end

    // open an epoch wherever a packet could change the settings
    if (active) begin
      last_active_edge = edge_index;
      packet_since_active = 1'b0;
    end else if (in_valid && in_data[39]) begin
      last_packet_edge = edge_index;
      packet_since_active = 1'b1;
    end
    window_end = (last_packet_edge > last_active_edge + LATENCY) ? last_packet_edge : last_active_edge + LATENCY;
    window_end += APPLY_EDGES;
    if (packet_since_active && edge_index - last_active_edge >= QUIET_EDGES && edge_index <= window_end) begin
      epoch++;
      code_known = 1'b0;
    end
  endtask

  // Check the outputs after edge k against the interface rules
  task automatic check_outputs(input integer line);
    integer source;
    integer slot;
    integer latency;
    bit     in_reset;
    logic [19:0] status;
    if (!reset_seen) return;
    in_reset = (last_reset_edge == line);
    ready_low_lines = out_status_ready ? 0 : ready_low_lines + 1;

    // Check that the outputs are known. scan_out is left out, because once the chains are stitched it
    // shows the last flop of each chain, which the function does not define.
    status = {out_status_dropped, out_status_applied, out_status_error, out_status_ready};
    if ((^{status, out_valid, out_data}) === 1'bx) check_failed(line, "outputs known", 0, {status, out_valid, out_data});

    // zero during reset and until the first accepted word leaves
    if (in_reset) begin
      if (status !== 20'd0) check_failed(line, "status zero in reset", 0, status);
    end
    source = line + 1 - LATENCY;
    if (source <= last_reset_edge) begin
      if ({out_valid, out_data} !== 41'd0) check_failed(line, "output zero after reset", 0, {out_valid, out_data});
      return;
    end

    // valid and flags of the word sampled LATENCY edges before
    slot = source % HISTORY;
    if (out_valid !== sampled_valid[slot]) check_failed(line, "out_valid delayed", sampled_valid[slot], out_valid);
    if (out_data[39:36] !== (sampled_valid[slot] ? sampled_flags[slot] : 4'd0))
      check_failed(line, "flags unchanged", sampled_valid[slot] ? sampled_flags[slot] : 4'd0, out_data[39:36]);

    // blanking code on words without processed samples
    if (!sampled_active[slot]) begin
      check_blanking(line, sampled_epoch[slot], "blanking code");
    end else if (ready_low_lines > LATENCY + 4) begin
      check_blanking(line, sampled_epoch[slot], "blanking code while not ready");
    end

    // measure latency by word order
    if (out_valid === 1'b1) begin
      if (flight_head == flight_tail) begin
        check_failed(line, "word left without entering", 0, 1);
      end else begin
        latency = line + 1 - in_flight[flight_head % IN_FLIGHT];
        flight_head++;
        words_left++;
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
      end
    end
  endtask

  // Generate the clock once its period is known
  initial begin
    clk = 1'b0;
    wait (running);
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Stop a run that outlives its case
  initial begin
    wait (running);
    #((case_cycles + DRAIN + 100) * period_ns);
    $display("watchdog: no verdict after %0d cycles", case_cycles + DRAIN + 100);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    integer file;
    integer line;
    integer total;
    logic [47:0] word;

    // Hold test inputs and clear the case arrays
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    in_valid = 1'b0;
    in_data = 40'd0;
    running = 1'b0;
    for (int index = 0; index < DEPTH; index++) begin
      stimulus[index] = 48'd0;
      expected[index] = 64'd0;
    end
    for (int index = 0; index < HISTORY; index++) begin
      reset_level[index] = 1'b1;
      sampled_valid[index] = 1'b0;
      sampled_flags[index] = 4'd0;
      sampled_active[index] = 1'b0;
      sampled_epoch[index] = 0;
    end
    flight_head = 0;
    flight_tail = 0;
    reset_seen = 1'b0;
    last_reset_edge = -DEPTH;
    last_active_edge = -DEPTH;
    last_packet_edge = -DEPTH;
    packet_since_active = 1'b0;
    epoch = 0;
    code_known = 1'b0;
    blanking_code = 36'd0;
    ready_low_lines = 0;
    compared_lines = 0;
    mismatches = 0;
    check_failures = 0;
    words_entered = 0;
    words_left = 0;
    words_lost = 0;
    latency_min = DEPTH;
    latency_max = 0;

    // Read the run's arguments
    if (!$value$plusargs("test=%s", test_name)) fail_now("no +test=NAME given");
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 11.111;
    low_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    high_ns = period_ns - low_ns;
    workload = contains(test_name, "workload");

    // Load the case
    file = $fopen({"tests/cases/", test_name, ".stim"}, "r");
    if (file == 0) fail_now({"cannot read tests/cases/", test_name, ".stim"});
    $fclose(file);
    file = $fopen({"tests/cases/", test_name, ".expect"}, "r");
    if (file == 0) fail_now({"cannot read tests/cases/", test_name, ".expect"});
    $fclose(file);
    $readmemh({"tests/cases/", test_name, ".stim"}, stimulus);
    $readmemh({"tests/cases/", test_name, ".expect"}, expected);
    case_cycles = -1;
    for (int index = 0; index < DEPTH && case_cycles < 0; index++) begin
      if (stimulus[index][47]) case_cycles = index;
    end
    if (case_cycles <= 0) fail_now({"no end marker in tests/cases/", test_name, ".stim"});
    total = case_cycles + DRAIN;
    $display("gmap_tb: case %s, %0d cycles, clock %0.3f ns", test_name, case_cycles, period_ns);

    // Drive line 0 and start the clock
    word = stimulus[0];
    rst_n = word[41];
    in_valid = word[40];
    in_data = word[39:0];
    running = 1'b1;

    // Run the case, then drain the words in flight
    for (line = 0; line < total; line++) begin
      @(posedge clk);
      sample_edge(line);
      @(negedge clk);
      if (line < case_cycles) compare_expected(line);
      check_outputs(line);
      if (line > 0 && line % 5000 == 0) $display("gmap_tb: cycle %0d of %0d", line, total);
      word = (line + 1 < case_cycles) ? stimulus[line + 1] : (48'd1 << 41);
      rst_n = word[41];
      in_valid = word[40];
      in_data = word[39:0];
    end

    // Measure throughput and latency at the ports
    $display("gmap_tb: %0d lines compared, %0d mismatches, %0d own check failures",
             compared_lines, mismatches, check_failures);
    $display("gmap_tb: %0d words entered, %0d left, %0d lost to reset, latency %0d to %0d cycles",
             words_entered, words_left, words_lost, words_left ? latency_min : 0, latency_max);
    if (compared_lines == 0) fail_now("no line of the expected file is marked for comparison");
    if (flight_tail != flight_head) fail_now($sformatf("%0d words entered and never left", flight_tail - flight_head));
    if (words_left > 0 && (latency_min != LATENCY || latency_max != LATENCY))
      fail_now($sformatf("latency %0d to %0d cycles, not %0d", latency_min, latency_max, LATENCY));
    if (workload) begin
      if (words_entered == 0) fail_now("the workload sent no word");
      $display("FIGURE pixels_per_cycle %0.4f", real'(words_left) / real'(words_entered));
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    if (mismatches > 0 || check_failures > 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
