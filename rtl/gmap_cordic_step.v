// CORDIC vectoring step
module gmap_cordic_step #(
  parameter WIDTH = 19,
  parameter ANGLE_WIDTH = 18,
  parameter SHIFT = 1,
  parameter [ANGLE_WIDTH-1:0] ANGLE = 0
) (
  input  wire [WIDTH-1:0]       x_in,
  input  wire [WIDTH-1:0]       y_in,
  input  wire [ANGLE_WIDTH-1:0] z_in,
  output wire [WIDTH-1:0]       x_out,
  output wire [WIDTH-1:0]       y_out,
  output wire [ANGLE_WIDTH-1:0] z_out
);

  wire y_negative = y_in[WIDTH-1];
  wire [WIDTH-1:0] x_shifted = x_in >> SHIFT;
  wire [WIDTH-1:0] y_shifted = $signed(y_in) >>> SHIFT;

  // rotate towards the x axis
  wire x_unused;
  wire y_unused;
  wire z_unused;

  gmap_adder #(.WIDTH(WIDTH)) x_adder (
    .a         (x_in),
    .b         (y_shifted ^ {WIDTH{y_negative}}),
    .carry_in  (y_negative),
    .sum       (x_out),
    .carry_out (x_unused)
  );

  gmap_adder #(.WIDTH(WIDTH)) y_adder (
    .a         (y_in),
    .b         (x_shifted ^ {WIDTH{~y_negative}}),
    .carry_in  (~y_negative),
    .sum       (y_out),
    .carry_out (y_unused)
  );

  gmap_adder #(.WIDTH(ANGLE_WIDTH)) z_adder (
    .a         (z_in),
    .b         (ANGLE ^ {ANGLE_WIDTH{y_negative}}),
    .carry_in  (y_negative),
    .sum       (z_out),
    .carry_out (z_unused)
  );

endmodule
