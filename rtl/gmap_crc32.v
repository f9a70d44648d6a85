// CRC-32 word update
module gmap_crc32 (
  input  wire [31:0] crc_in,
  input  wire [31:0] data,
  output wire [31:0] crc_out
);

  // reflected form of 0x04C11DB7, bit 0 of the word enters first
  localparam [31:0] POLYNOMIAL = 32'hEDB88320;

  // shift one word through the register a bit at a time
  function [31:0] serial_update;
    input [31:0] state;
    input [31:0] word;
    integer index;
    begin
      serial_update = state;
      for (index = 0; index < 32; index = index + 1) begin
        if (serial_update[0] ^ word[index]) begin
          serial_update = (serial_update >> 1) ^ POLYNOMIAL;
        end else begin
          serial_update = serial_update >> 1;
        end
      end
    end
  endfunction

  // find which state and data bits feed one output bit
  function [63:0] feed_mask;
    input [4:0] out_bit;
    integer in_bit;
    reg [31:0] state_column;
    reg [31:0] data_column;
    begin
      feed_mask = 64'b0;
      for (in_bit = 0; in_bit < 32; in_bit = in_bit + 1) begin
        state_column = serial_update(32'b1 << in_bit, 32'b0);
        data_column = serial_update(32'b0, 32'b1 << in_bit);
        feed_mask[in_bit] = state_column[out_bit];
        feed_mask[32+in_bit] = data_column[out_bit];
      end
    end
  endfunction

  // Form each output bit as one balanced parity tree, because the bit-serial
  // form leaves about eleven XOR levels after mapping.
  genvar index;
  generate
    for (index = 0; index < 32; index = index + 1) begin : gen_bit
      localparam [63:0] MASK = feed_mask(index);
      assign crc_out[index] = ^({data, crc_in} & MASK);
    end
  endgenerate

endmodule
