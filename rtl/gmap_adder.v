// Prefix adder
module gmap_adder #(
  parameter WIDTH = 16
) (
  input  wire [WIDTH-1:0] a,
  input  wire [WIDTH-1:0] b,
  input  wire             carry_in,
  output wire [WIDTH-1:0] sum,
  output wire             carry_out
);

  function integer ceil_log2;
    input integer value;
    integer remaining;
    begin
      ceil_log2 = 0;
      remaining = value - 1;
      while (remaining > 0) begin
        ceil_log2 = ceil_log2 + 1;
        remaining = remaining >> 1;
      end
    end
  endfunction

  localparam LEVELS = ceil_log2(WIDTH);

  wire [WIDTH-1:0] propagate = a ^ b;
  wire [WIDTH-1:0] generate_bit = a & b;

  // Keep every prefix level as a net. Without the mark ABC folds the tree back into a ripple chain,
  // which misses the clock at the slow corner.
  (* keep *) wire [WIDTH-1:0] group_generate [0:LEVELS];
  wire [WIDTH-1:0] group_propagate [0:LEVELS];

  // fold the carry into bit 0
  assign group_generate[0] = {generate_bit[WIDTH-1:1], generate_bit[0] | (propagate[0] & carry_in)};
  assign group_propagate[0] = propagate;

  // merge the carries in Kogge-Stone levels, which keep the fanout at two
  genvar level;
  genvar bit_index;
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : gen_level
      for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : gen_bit
        if (bit_index >= (1 << level)) begin : gen_merge
          localparam LOWER = bit_index - (1 << level);
          assign group_generate[level+1][bit_index] = group_generate[level][bit_index] | (group_propagate[level][bit_index] & group_generate[level][LOWER]);
          assign group_propagate[level+1][bit_index] = group_propagate[level][bit_index] & group_propagate[level][LOWER];
        end else begin : gen_pass
          assign group_generate[level+1][bit_index] = group_generate[level][bit_index];
          assign group_propagate[level+1][bit_index] = group_propagate[level][bit_index];
        end
      end
    end
  endgenerate

  wire [WIDTH:0] carry = {group_generate[LEVELS], carry_in};

  assign sum = propagate ^ carry[WIDTH-1:0];
  assign carry_out = carry[WIDTH];

endmodule
