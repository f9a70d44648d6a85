// Carry-save row reduction
module gmap_curve_csa #(
  parameter WIDTH = 16,
  parameter ROWS = 3
) (
  input  wire [WIDTH*ROWS-1:0] rows,
  output wire [WIDTH-1:0]      sum,
  output wire [WIDTH-1:0]      carry,
  output wire [WIDTH-1:0]      total
);

  // count rows left after a number of 3:2 levels
  function integer rows_at;
    input integer start;
    input integer level;
    integer index;
    begin
      rows_at = start;
      for (index = 0; index < level; index = index + 1) begin
        if (rows_at > 2) begin
          rows_at = rows_at - rows_at / 3;
        end
      end
    end
  endfunction

  function integer level_count;
    input integer start;
    integer count;
    begin
      level_count = 0;
      count = start;
      while (count > 2) begin
        count = count - count / 3;
        level_count = level_count + 1;
      end
    end
  endfunction


  localparam LEVELS = level_count(ROWS);

  wire [WIDTH*ROWS*(LEVELS+1)-1:0] stage;

  assign stage[WIDTH*ROWS-1:0] = rows;

  genvar level;
  genvar group;
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : gen_level
      localparam COUNT = rows_at(ROWS, level);
      localparam GROUPS = COUNT / 3;
      localparam BELOW = WIDTH * ROWS * level;
      localparam ABOVE = WIDTH * ROWS * (level + 1);

      // compress each group of three rows into a sum and a carry row
      for (group = 0; group < GROUPS; group = group + 1) begin : gen_group
        wire [WIDTH-1:0] first = stage[BELOW + WIDTH*(3*group) +: WIDTH];
        wire [WIDTH-1:0] second = stage[BELOW + WIDTH*(3*group+1) +: WIDTH];
        wire [WIDTH-1:0] third = stage[BELOW + WIDTH*(3*group+2) +: WIDTH];
        wire [WIDTH-1:0] majority = (first & second) | (first & third) | (second & third);
        assign stage[ABOVE + WIDTH*(2*group) +: WIDTH] = first ^ second ^ third;
        assign stage[ABOVE + WIDTH*(2*group+1) +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
      end

      // pass the leftover rows to the next level
      for (group = 3*GROUPS; group < COUNT; group = group + 1) begin : gen_pass
        assign stage[ABOVE + WIDTH*(group-GROUPS) +: WIDTH] = stage[BELOW + WIDTH*group +: WIDTH];
      end

      // tie off unused row slots
      if (COUNT - GROUPS < ROWS) begin : gen_unused
        assign stage[ABOVE + WIDTH*(COUNT-GROUPS) +: WIDTH*(ROWS-COUNT+GROUPS)] = {WIDTH*(ROWS-COUNT+GROUPS){1'b0}};
      end
    end
  endgenerate

  // take the last two rows
  localparam LAST = WIDTH * ROWS * LEVELS;

  generate
    if (rows_at(ROWS, LEVELS) == 1) begin : gen_single
      assign sum = stage[LAST +: WIDTH];
      assign carry = {WIDTH{1'b0}};
    end else begin : gen_pair
      assign sum = stage[LAST +: WIDTH];
      assign carry = stage[LAST + WIDTH +: WIDTH];
    end
  endgenerate

  // add the two rows with the prefix adder
  wire unused_carry_out;

  gmap_adder #(
    .WIDTH (WIDTH)
  ) adder (
    .a         (sum),
    .b         (carry),
    .carry_in  (1'b0),
    .sum       (total),
    .carry_out (unused_carry_out)
  );

endmodule
