// Boundary table lookup
module gmap_boundary #(
  parameter SAMPLE_BITS = 14
) (
  input  wire                   clk,
  input  wire                   reset_n,
  input  wire                   scan_en,
  input  wire                   test_mode,
  input  wire                   active_in,
  input  wire [15:0]            hue,
  input  wire [SAMPLE_BITS-1:0] intensity_index,
  input  wire                   load_valid,
  input  wire [8:0]             load_address,
  input  wire [31:0]            load_data,
  output reg                    load_cancel,
  output wire [15:0]            limit,
  output wire [15:0]            reciprocal
);

  localparam FRACTION_BITS = SAMPLE_BITS - 4;

  // Track active words through the stages
  reg active_address;
  reg active_read;
  reg active_column;

  always @(posedge clk) begin
    if (!reset_n) begin
      active_address <= 1'b0;
      active_read <= 1'b0;
      active_column <= 1'b0;
    end else begin
      active_address <= active_in;
      active_read <= active_address;
      active_column <= active_read;
    end
  end

  // Gate each stage
  wire address_clk;
  wire read_clk;
  wire column_clk;
  wire output_clk;

  gmap_icg address_gate (
    .clk         (clk),
    .enable      (active_in),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  gmap_icg read_gate (
    .clk         (clk),
    .enable      (active_address),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  gmap_icg column_gate (
    .clk         (clk),
    .enable      (active_read),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  gmap_icg output_gate (
    .clk         (clk),
    .enable      (active_column),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Truncate the hue to node and fraction
  wire [10:0] hue_truncated = hue[15:5];

  wire [4:0]               hue_node = hue_truncated[10:6];
  wire [5:0]               hue_fraction = hue_truncated[5:0];
  wire [3:0]               intensity_node = intensity_index[SAMPLE_BITS-1:SAMPLE_BITS-4];
  wire [3:0]               next_intensity = intensity_node + 4'd1;
  wire [FRACTION_BITS-1:0] intensity_fraction = intensity_index[FRACTION_BITS-1:0];

  // Find the row of each macro
  // An odd hue node takes its even neighbour from the next row, and row 15 wraps to row 0.
  wire [3:0] odd_row = hue_node[4:1];
  wire [3:0] even_row = hue_node[4:1] + {3'b000, hue_node[0]};

  // Register the load bus beside the pair
  reg        load_pending;
  reg [8:0]  load_address_held;
  reg [31:0] load_data_held;

  always @(posedge clk) begin
    if (!reset_n) begin
      load_pending <= 1'b0;
    end else begin
      load_pending <= load_valid;
    end
  end

  always @(posedge clk) begin
    load_address_held <= load_address;
    load_data_held <= load_data;
  end

  // Drop a write that meets an active read
  wire       write_even = load_pending & ~load_address_held[4] & ~active_in;
  wire       write_odd = load_pending & load_address_held[4] & ~active_in;
  wire [7:0] write_address = {load_address_held[8:5], load_address_held[3:0]};

  always @(posedge clk) begin
    if (!reset_n) begin
      load_cancel <= 1'b0;
    end else begin
      load_cancel <= load_pending & active_in;
    end
  end

  // Share port 0 between reads and writes
  wire [7:0] even_address0 = active_in ? {even_row, intensity_node} : write_address;
  wire [7:0] odd_address0 = active_in ? {odd_row, intensity_node} : write_address;

  wire [31:0] even_low_word;
  wire [31:0] even_high_word;
  wire [31:0] odd_low_word;
  wire [31:0] odd_high_word;

  gmap_sram even_macro (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable0  (active_in),
    .write_enable0 (write_even),
    .address0      (even_address0),
    .write_data0   (load_data_held),
    .read_data0    (even_low_word),
    .read_enable1  (active_in),
    .address1      ({even_row, next_intensity}),
    .read_data1    (even_high_word)
  );

  gmap_sram odd_macro (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable0  (active_in),
    .write_enable0 (write_odd),
    .address0      (odd_address0),
    .write_data0   (load_data_held),
    .read_data0    (odd_low_word),
    .read_enable1  (active_in),
    .address1      ({odd_row, next_intensity}),
    .read_data1    (odd_high_word)
  );

  // Register the fractions beside the address
  reg [5:0]               hue_fraction_address;
  reg                     hue_parity_address;
  reg [FRACTION_BITS-1:0] intensity_fraction_address;

  always @(posedge address_clk) begin
    hue_fraction_address <= hue_fraction;
    hue_parity_address <= hue_node[0];
    intensity_fraction_address <= intensity_fraction;
  end

  // Capture the read words
  reg [31:0] even_low_read;
  reg [31:0] even_high_read;
  reg [31:0] odd_low_read;
  reg [31:0] odd_high_read;

  always @(posedge read_clk) begin
    even_low_read <= even_low_word;
    even_high_read <= even_high_word;
    odd_low_read <= odd_low_word;
    odd_high_read <= odd_high_word;
  end

  // Turn the hue fraction into odd-column selects
  // Bit 6 picks the column of node j, and bits 5:0 pick the column of node j + 1 where fh is set.
  reg [FRACTION_BITS-1:0] intensity_fraction_read;
  reg [6:0]               hue_select_read;
  reg [6:0]               hue_select_column;

  always @(posedge read_clk) begin
    intensity_fraction_read <= intensity_fraction_address;
    hue_select_read <= {hue_parity_address, hue_fraction_address ^ {6{hue_parity_address}}};
  end

  always @(posedge column_clk) begin
    hue_select_column <= hue_select_read;
  end

  // Interpolate both fields
  gmap_bilinear #(
    .SAMPLE_BITS (SAMPLE_BITS)
  ) limit_blend (
    .column_clk         (column_clk),
    .output_clk         (output_clk),
    .even_low           (even_low_read[31:16]),
    .even_high          (even_high_read[31:16]),
    .odd_low            (odd_low_read[31:16]),
    .odd_high           (odd_high_read[31:16]),
    .intensity_fraction (intensity_fraction_read),
    .hue_select         (hue_select_column),
    .value              (limit)
  );

  gmap_bilinear #(
    .SAMPLE_BITS (SAMPLE_BITS)
  ) reciprocal_blend (
    .column_clk         (column_clk),
    .output_clk         (output_clk),
    .even_low           (even_low_read[15:0]),
    .even_high          (even_high_read[15:0]),
    .odd_low            (odd_low_read[15:0]),
    .odd_high           (odd_high_read[15:0]),
    .intensity_fraction (intensity_fraction_read),
    .hue_select         (hue_select_column),
    .value              (reciprocal)
  );

endmodule
