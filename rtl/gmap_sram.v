// Table memory wrapper
module gmap_sram (
  input  wire        clk,
  input  wire        test_mode,
  input  wire        read_enable0,
  input  wire        write_enable0,
  input  wire [7:0]  address0,
  input  wire [31:0] write_data0,
  output wire [31:0] read_data0,
  input  wire        read_enable1,
  input  wire [7:0]  address1,
  output wire [31:0] read_data1
);

  // hold both chip selects off in test mode so that scan shift never writes
  wire select0_n = test_mode | ~(read_enable0 | write_enable0);
  wire select1_n = test_mode | ~read_enable1;

  sky130_sram_1kbyte_1rw1r_32x256_8 macro (
    .clk0   (clk),
    .csb0   (select0_n),
    .web0   (~write_enable0),
    .wmask0 (4'hf),
    .addr0  (address0),
    .din0   (write_data0),
    .dout0  (read_data0),
    .clk1   (clk),
    .csb1   (select1_n),
    .addr1  (address1),
    .dout1  (read_data1)
  );

endmodule
