// One CORDIC rotation of the phasor vector.
module vps_phasor_rotate #(
  parameter int SHIFT = 0
) (
  input  logic               forward,    // angle left is not negative
  input  logic signed [21:0] x_in,
  input  logic signed [21:0] y_in,
  output logic signed [21:0] x_out,
  output logic signed [21:0] y_out
);

  logic signed [21:0] x_shifted;
  logic signed [21:0] y_shifted;

  assign x_shifted = x_in >>> SHIFT;
  assign y_shifted = y_in >>> SHIFT;

  // Each update is one adder with an inverted operand and a carry in, which
  // maps far shallower than a select between a sum and a difference.
  assign x_out = x_in + (y_shifted ^ {22{forward}}) + {21'd0, forward};
  assign y_out = y_in + (x_shifted ^ {22{~forward}}) + {21'd0, ~forward};

endmodule
