// One CORDIC rotation, added in the low bits and carried into the rest.
module vps_phasor_rotate #(
  parameter int SHIFT = 7
) (
  input  logic               forward,    // angle left is not negative
  input  logic        [20:0] x_in,       // positive, below 2^20 + 16
  input  logic signed [20:0] y_in,
  output logic        [20:0] x_out,
  output logic signed [20:0] y_out
);

  // From step 7 on x stays below 2^20 + 16 and |y| below 2^20, so neither
  // update reaches 2^(21-SHIFT). The low LOW bits take the sum and the bits
  // above them move by at most one.
  localparam int LOW = 21 - SHIFT;

  logic [LOW+1:0]     x_step;
  logic [LOW+1:0]     y_step;
  logic [LOW+1:0]     x_low;
  logic [LOW+1:0]     y_low;

  assign x_step = (LOW+2)'(y_in >>> SHIFT);
  assign y_step = (LOW+2)'(x_in >> SHIFT);

  assign x_low = {2'b00, x_in[LOW-1:0]} + (x_step ^ {(LOW+2){forward}}) + {{(LOW+1){1'b0}}, forward};
  assign y_low = {2'b00, y_in[LOW-1:0]} + (y_step ^ {(LOW+2){~forward}}) + {{(LOW+1){1'b0}}, ~forward};

  assign x_out = {x_in[20:LOW] + (21-LOW)'($signed(x_low[LOW+1:LOW])), x_low[LOW-1:0]};
  assign y_out = {y_in[20:LOW] + (21-LOW)'($signed(y_low[LOW+1:LOW])), y_low[LOW-1:0]};

endmodule
