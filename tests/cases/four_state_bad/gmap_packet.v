// Packet unit without the reset of status_applied
module gmap_packet (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        word_valid,
  input  wire        word_packet,
  input  wire        word_frame,
  input  wire        word_active,
  input  wire [31:0] word_data,
  input  wire        output_enable,
  input  wire [4:0]  load_cancel,
  output reg  [4:0]  load_valid,
  output reg         settings_valid,
  output reg  [8:0]  load_address,
  output reg  [31:0] load_data,
  output wire        ready,
  output reg  [7:0]  status_dropped,
  output reg  [7:0]  status_applied,
  output reg  [2:0]  status_error
);

  localparam [1:0] KIND_SETTINGS = 2'd1;
  localparam [1:0] KIND_TABLE = 2'd2;
  localparam [1:0] KIND_COMMIT = 2'd3;

  localparam [1:0] RECEIVE_HEADER = 2'd0;
  localparam [1:0] RECEIVE_PAYLOAD = 2'd1;
  localparam [1:0] RECEIVE_CRC = 2'd2;
  localparam [1:0] RECEIVE_SKIP = 2'd3;

  localparam [1:0] APPLY_EMPTY = 2'd0;
  localparam [1:0] APPLY_WAIT = 2'd1;
  localparam [1:0] APPLY_ISSUE = 2'd2;
  localparam [1:0] APPLY_SETTLE = 2'd3;

  localparam [2:0] ERROR_CRC = 3'd1;
  localparam [2:0] ERROR_TRUNCATED = 3'd2;
  localparam [2:0] ERROR_OUTSIDE_BLANKING = 3'd3;
  localparam [2:0] ERROR_BUSY = 3'd4;
  localparam [2:0] ERROR_BAD_HEADER = 3'd5;
  localparam [2:0] ERROR_CUT_SHORT = 3'd6;
  localparam [2:0] ERROR_COMMIT_REFUSED = 3'd7;

  // The count trails the input register by one edge, so a count of 41 with no
  // active word in the input register means 43 edges since the last one.
  localparam [5:0] IDLE_COUNT = 6'd41;

  localparam [10:0] COUNT_LIMIT = 11'd2047;

  reg        in_blanking;
  reg [5:0]  idle_count;
  reg [1:0]  receive_state;
  reg [4:0]  receive_index;
  reg [31:0] crc;
  reg [31:0] buffer [0:15];
  reg [1:0]  packet_kind;
  reg [2:0]  packet_target;
  reg [8:0]  packet_address;
  reg [3:0]  packet_last;
  reg [1:0]  apply_state;
  reg [3:0]  apply_index;
  reg        apply_cut;
  reg        apply_refused;
  reg [1:0]  issued;
  reg [4:0]  pair_valid;
  reg [4:0]  land_valid;
  reg [10:0] table_count [0:4];
  reg        committed;
  reg        committed_once;

  wire plain_word = word_valid & ~word_packet;
  wire packet_word = word_valid & word_packet;

  // track vertical blanking
  always @(posedge clk) begin
    if (!reset_n) begin
      in_blanking <= 1'b0;
    end else if (word_active) begin
      in_blanking <= 1'b0;
    end else if (plain_word && word_frame) begin
      in_blanking <= 1'b1;
    end
  end

  // count edges since the last active word
  always @(posedge clk) begin
    if (!reset_n) begin
      idle_count <= IDLE_COUNT;
    end else if (word_active) begin
      idle_count <= 6'd0;
    end else if (idle_count != IDLE_COUNT) begin
      idle_count <= idle_count + 6'd1;
    end
  end

  wire quiet = ~word_active & (idle_count == IDLE_COUNT);

  // judge the header fields
  wire [3:0] field_kind = word_data[31:28];
  wire [2:0] field_target = word_data[27:25];
  wire [8:0] field_address = word_data[24:16];
  wire [4:0] field_count = word_data[15:11];
  wire [9:0] field_end = {1'b0, field_address} + {5'b0, field_count};
  wire [9:0] table_size = (field_target == 3'd4) ? 10'd512 : 10'd256;

  wire kind_settings = field_kind == {2'b0, KIND_SETTINGS};
  wire kind_table = field_kind == {2'b0, KIND_TABLE};
  wire kind_commit = field_kind == {2'b0, KIND_COMMIT};
  wire count_fault = (field_count == 5'd0) | (field_count > 5'd16);
  wire table_fault = (field_target > 3'd4) | (field_end > table_size);
  wire settings_fault = field_end > 10'd32;
  wire commit_fault = field_count != 5'd5;
  wire header_fault = ~(kind_settings | kind_table | kind_commit) | count_fault | (kind_table & table_fault) | (kind_settings & settings_fault) | (kind_commit & commit_fault);

  // classify the word for the receiver
  wire apply_busy = (apply_state == APPLY_WAIT) | (apply_state == APPLY_ISSUE);
  wire header_seen = packet_word & (receive_state == RECEIVE_HEADER);
  wire header_outside = header_seen & ~in_blanking;
  wire header_busy = header_seen & in_blanking & apply_busy;
  wire header_bad = header_seen & in_blanking & ~apply_busy & header_fault;
  wire header_good = header_seen & in_blanking & ~apply_busy & ~header_fault;
  wire header_drop = header_outside | header_busy | header_bad;
  wire payload_seen = packet_word & (receive_state == RECEIVE_PAYLOAD);
  wire payload_last = receive_index[3:0] == packet_last;
  wire crc_seen = packet_word & (receive_state == RECEIVE_CRC);
  wire skip_seen = packet_word & (receive_state == RECEIVE_SKIP);
  wire truncate_drop = plain_word & ((receive_state == RECEIVE_PAYLOAD) | (receive_state == RECEIVE_CRC));

  // run the CRC over the header and payload
  wire [31:0] crc_next;

  gmap_crc32 crc_unit (
    .crc_in  (crc),
    .data    (word_data),
    .crc_out (crc_next)
  );

  wire crc_match = word_data == ~crc;
  wire accept = crc_seen & crc_match;
  wire crc_drop = crc_seen & ~crc_match;

  // Preset the CRC whenever no packet is open after this edge, so that no
  // start-value mux sits in the parity trees.
  wire packet_open = (receive_state == RECEIVE_PAYLOAD) | (receive_state == RECEIVE_CRC);

  always @(posedge clk) begin
    if (!reset_n) begin
      crc <= 32'hFFFF_FFFF;
    end else if (header_good || payload_seen) begin
      crc <= crc_next;
    end else if (!packet_open || word_valid) begin
      crc <= 32'hFFFF_FFFF;
    end
  end

  // step the receiver
  always @(posedge clk) begin
    if (!reset_n) begin
      receive_state <= RECEIVE_HEADER;
    end else if (plain_word) begin
      receive_state <= RECEIVE_HEADER;
    end else if (header_good) begin
      receive_state <= RECEIVE_PAYLOAD;
    end else if (header_drop) begin
      receive_state <= RECEIVE_SKIP;
    end else if (payload_seen && payload_last) begin
      receive_state <= RECEIVE_CRC;
    end else if (crc_seen) begin
      receive_state <= RECEIVE_HEADER;
    end else if (skip_seen && receive_index == 5'd0) begin
      receive_state <= RECEIVE_HEADER;
    end
  end

  // Skip a dropped packet by its count field plus the CRC word, so that the
  // next packet word is taken as a header.
  always @(posedge clk) begin
    if (header_good) begin
      receive_index <= 5'd0;
    end else if (header_drop) begin
      receive_index <= field_count;
    end else if (payload_seen) begin
      receive_index <= receive_index + 5'd1;
    end else if (skip_seen) begin
      receive_index <= receive_index - 5'd1;
    end
  end

  // keep the header of the packet in the buffer
  always @(posedge clk) begin
    if (header_good) begin
      packet_kind <= field_kind[1:0];
      packet_target <= field_target;
      packet_address <= field_address;
      packet_last <= field_count[3:0] - 4'd1;
    end
  end

  // stage the payload
  always @(posedge clk) begin
    if (payload_seen) begin
      buffer[receive_index[3:0]] <= word_data;
    end
  end

  // judge a commit against the counts of landed words
  wire [4:0] count_match;
  wire [4:0] count_full;

  genvar index;
  generate
    for (index = 0; index < 5; index = index + 1) begin : gen_match
      assign count_match[index] = buffer[index][10:0] == table_count[index];
      if (index == 4) begin : gen_boundary
        assign count_full[index] = table_count[index][10:9] != 2'b0;
      end else begin : gen_curve
        assign count_full[index] = table_count[index][10:8] != 3'b0;
      end
    end
  endgenerate

  wire commit_match = (&count_match) & (committed_once | (&count_full));

  // Each pair registers its cancel, so a cancel belongs to the write that was
  // due at the macro one edge earlier.
  wire cancel = |(land_valid & load_cancel);

  // decide the issue of the next payload word
  wire stop = word_active | cancel;
  wire start = (apply_state == APPLY_WAIT) & quiet;
  wire issue_now = start | ((apply_state == APPLY_ISSUE) & ~stop);
  wire issue_last = (packet_kind == KIND_COMMIT) | (apply_index == packet_last);
  wire issue_table = issue_now & (packet_kind == KIND_TABLE);
  wire issue_settings = issue_now & (packet_kind == KIND_SETTINGS);
  wire commit_judged = issue_now & (packet_kind == KIND_COMMIT);
  wire commit_success = commit_judged & commit_match;

  wire wait_cut = (apply_state == APPLY_WAIT) & word_active;
  wire issue_cut = (apply_state == APPLY_ISSUE) & stop;
  wire settle_cut = (apply_state == APPLY_SETTLE) & cancel & ~apply_cut;
  wire finish = (apply_state == APPLY_SETTLE) & ~(|issued);
  wire finish_clean = finish & ~apply_cut & ~cancel;
  wire refuse_drop = finish_clean & apply_refused;
  wire applied_now = finish_clean & ~apply_refused;

  // step the applier
  always @(posedge clk) begin
    if (!reset_n) begin
      apply_state <= APPLY_EMPTY;
    end else if (accept) begin
      apply_state <= APPLY_WAIT;
    end else if (wait_cut) begin
      apply_state <= APPLY_EMPTY;
    end else if (issue_now && issue_last) begin
      apply_state <= APPLY_SETTLE;
    end else if (start) begin
      apply_state <= APPLY_ISSUE;
    end else if (issue_cut) begin
      apply_state <= APPLY_SETTLE;
    end else if (finish) begin
      apply_state <= APPLY_EMPTY;
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      issued <= 2'b0;
    end else begin
      issued <= {issued[0], issue_now};
    end
  end

  always @(posedge clk) begin
    if (accept) begin
      apply_index <= 4'd0;
      apply_cut <= 1'b0;
      apply_refused <= 1'b0;
    end else begin
      if (issue_now) begin
        apply_index <= apply_index + 4'd1;
      end
      if (issue_cut || settle_cut) begin
        apply_cut <= 1'b1;
      end
      if (commit_judged) begin
        apply_refused <= ~commit_match;
      end
    end
  end

  // drive the load bus
  always @(posedge clk) begin
    if (!reset_n) begin
      load_valid <= 5'b0;
      settings_valid <= 1'b0;
      pair_valid <= 5'b0;
      land_valid <= 5'b0;
    end else begin
      load_valid <= {5{issue_table}} & (5'b00001 << packet_target);
      settings_valid <= issue_settings;
      pair_valid <= load_valid;
      land_valid <= pair_valid;
    end
  end

  always @(posedge clk) begin
    if (issue_now) begin
      load_address <= packet_address + {5'b0, apply_index};
      load_data <= buffer[apply_index];
    end
  end

  // Count the words of table packets applied in full since the last commit. A cut-short packet adds
  // nothing, and every commit clears the counts, so after a refusal the host resends the whole load.
  // Latch the packet's own size at acceptance, because the next header may replace the header
  // registers while this packet settles.
  reg        count_table;
  reg [2:0]  count_target;
  reg [10:0] count_words;

  always @(posedge clk) begin
    if (accept) begin
      count_table <= packet_kind == KIND_TABLE;
      count_target <= packet_target;
      count_words <= {7'b0, packet_last} + 11'd1;
    end
  end

  generate
    for (index = 0; index < 5; index = index + 1) begin : gen_count
      wire [11:0] count_sum = {1'b0, table_count[index]} + {1'b0, count_words};

      always @(posedge clk) begin
        if (!reset_n) begin
          table_count[index] <= 11'd0;
        end else if (commit_judged) begin
          table_count[index] <= 11'd0;
        end else if (applied_now && count_table && count_target == index) begin
          table_count[index] <= count_sum[11] ? COUNT_LIMIT : count_sum[10:0];
        end
      end
    end
  endgenerate

  // commit state
  always @(posedge clk) begin
    if (!reset_n) begin
      committed <= 1'b0;
      committed_once <= 1'b0;
    end else if (commit_success) begin
      committed <= 1'b1;
      committed_once <= 1'b1;
    end else if (issue_table) begin
      committed <= 1'b0;
    end
  end

  assign ready = output_enable & committed;

  // record drops, the receiver's code first
  wire receive_drop = header_drop | crc_drop | truncate_drop;
  wire apply_drop = wait_cut | issue_cut | settle_cut | refuse_drop;
  wire [8:0] dropped_sum = {1'b0, status_dropped} + {7'b0, receive_drop & apply_drop, receive_drop ^ apply_drop};

  wire [2:0] receive_code = header_outside ? ERROR_OUTSIDE_BLANKING : header_busy ? ERROR_BUSY : header_bad ? ERROR_BAD_HEADER : crc_drop ? ERROR_CRC : ERROR_TRUNCATED;
  wire [2:0] apply_code = refuse_drop ? ERROR_COMMIT_REFUSED : ERROR_CUT_SHORT;

  always @(posedge clk) begin
    if (!reset_n) begin
      status_dropped <= 8'd0;
      status_error <= 3'd0;
    end else begin
      status_dropped <= dropped_sum[8] ? 8'hFF : dropped_sum[7:0];
      if (receive_drop) begin
        status_error <= receive_code;
      end else if (apply_drop) begin
        status_error <= apply_code;
      end
      if (applied_now) begin
        status_applied <= status_applied + 8'd1;
      end
    end
  end

endmodule
