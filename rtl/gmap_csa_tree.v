// Carry-save adder tree
module gmap_csa_tree #(
  parameter WIDTH = 16,
  parameter COUNT = 3
) (
  input  wire [COUNT*WIDTH-1:0] terms,
  output wire [WIDTH-1:0]       sum,
  output wire [WIDTH-1:0]       carry
);

  // Nodes form a queue: compressor k takes nodes 3k to 3k+2 and appends its sum and carry, which
  // keeps the tree as shallow as a Wallace tree. The last two nodes are the result.
  localparam NODES = 3 * COUNT - 4;

  wire [WIDTH-1:0] node [0:NODES-1];

  genvar index;
  generate
    for (index = 0; index < COUNT; index = index + 1) begin : gen_term
      assign node[index] = terms[index*WIDTH +: WIDTH];
    end

    for (index = 0; index < COUNT - 2; index = index + 1) begin : gen_compress
      wire [WIDTH-1:0] a = node[3*index];
      wire [WIDTH-1:0] b = node[3*index+1];
      wire [WIDTH-1:0] c = node[3*index+2];
      wire [WIDTH-1:0] majority = (a & b) | (a & c) | (b & c);

      assign node[COUNT+2*index] = a ^ b ^ c;
      assign node[COUNT+2*index+1] = {majority[WIDTH-2:0], 1'b0};
    end
  endgenerate

  assign sum = node[NODES-2];
  assign carry = node[NODES-1];

endmodule
