// Settings registers
module gmap_settings (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         write_valid,
  input  wire [4:0]   write_address,
  input  wire [31:0]  write_data,
  output reg          output_enable,
  output reg          compress_enable,
  output reg  [11:0]  blank_r,
  output reg  [11:0]  blank_g,
  output reg  [11:0]  blank_b,
  output wire [143:0] coefficient,
  output wire [511:0] gain
);

  reg [31:0] matrix_pair [0:3];
  reg [15:0] matrix_last;
  reg [31:0] gain_pair [0:15];

  // control and blanking code
  always @(posedge clk) begin
    if (!reset_n) begin
      output_enable <= 1'b0;
      compress_enable <= 1'b0;
      blank_r <= 12'b0;
      blank_g <= 12'b0;
      blank_b <= 12'b0;
    end else if (write_valid && write_address == 5'd0) begin
      output_enable <= write_data[0];
      compress_enable <= write_data[1];
    end else if (write_valid && write_address == 5'd1) begin
      blank_r <= write_data[11:0];
      blank_g <= write_data[27:16];
    end else if (write_valid && write_address == 5'd2) begin
      blank_b <= write_data[11:0];
    end
  end

  // matrix, identity after reset
  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : gen_matrix
      always @(posedge clk) begin
        if (!reset_n) begin
          matrix_pair[index] <= (index == 0 || index == 2) ? 32'h0000_1000 : 32'h0000_0000;
        end else if (write_valid && write_address == index + 4) begin
          matrix_pair[index] <= write_data;
        end
      end

      assign coefficient[32*index+31 -: 32] = matrix_pair[index];
    end
  endgenerate

  always @(posedge clk) begin
    if (!reset_n) begin
      matrix_last <= 16'h1000;
    end else if (write_valid && write_address == 5'd8) begin
      matrix_last <= write_data[15:0];
    end
  end

  assign coefficient[143:128] = matrix_last;

  // knee gain, unity after reset
  generate
    for (index = 0; index < 16; index = index + 1) begin : gen_gain
      always @(posedge clk) begin
        if (!reset_n) begin
          gain_pair[index] <= 32'h8000_8000;
        end else if (write_valid && write_address == index + 16) begin
          gain_pair[index] <= write_data;
        end
      end

      assign gain[32*index+31 -: 32] = gain_pair[index];
    end
  endgenerate

endmodule
