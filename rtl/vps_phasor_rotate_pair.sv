// Two CORDIC rotations summed in the low bits and carried into the rest.
module vps_phasor_rotate_pair #(
  parameter int SHIFT = 8                 // of the first rotation
) (
  input  logic               forward_first,
  input  logic               forward_second,
  input  logic        [20:0] x_in,        // positive, below 2^20 + 16
  input  logic signed [20:0] y_in,
  output logic        [20:0] x_out,
  output logic signed [20:0] y_out
);

  localparam int SECOND = SHIFT + 1;
  localparam int LOW = 21 - SHIFT;        // both updates stay below 2^(21-SHIFT)
  localparam int WIDE = LOW + 2;
  localparam int TERM = (WIDE > SECOND) ? WIDE : SECOND;

  // The second rotation shifts a sum, so it is expanded into the shifted
  // inputs plus the carry that the first rotation passes across bit SECOND.

  // SHIFTED INPUTS
  logic [TERM-1:0] x_first;
  logic [WIDE-1:0] x_second;
  logic [WIDE-1:0] x_both;
  logic [TERM-1:0] y_first;
  logic [WIDE-1:0] y_second;
  logic [WIDE-1:0] y_both;

  assign x_first = TERM'(x_in >> SHIFT);
  assign x_second = WIDE'(x_in >> SECOND);
  assign x_both = WIDE'(x_in >> (SHIFT + SECOND));
  assign y_first = TERM'(y_in >>> SHIFT);
  assign y_second = WIDE'(y_in >>> SECOND);
  assign y_both = WIDE'(y_in >>> (SHIFT + SECOND));

  // FIRST ROTATION CARRIES INTO BIT SECOND
  logic [SECOND-1:0] x_first_term;
  logic [SECOND-1:0] y_first_term;
  logic              x_carry;
  logic              y_carry;

  assign x_first_term = y_first[SECOND-1:0] ^ {SECOND{forward_first}};
  assign y_first_term = x_first[SECOND-1:0] ^ {SECOND{~forward_first}};
  assign x_carry = ({1'b0, x_in[SECOND-1:0]} + {1'b0, x_first_term} + {{SECOND{1'b0}}, forward_first}) >= (SECOND+1)'(2 ** SECOND);
  assign y_carry = ({1'b0, y_in[SECOND-1:0]} + {1'b0, y_first_term} + {{SECOND{1'b0}}, ~forward_first}) >= (SECOND+1)'(2 ** SECOND);

  // LOW SUMS
  // The sum of the shifted terms and the constant ones of both rotations
  // maps to a carry-save tree with a single carry-propagate adder.
  logic [WIDE-1:0] x_low;
  logic [WIDE-1:0] y_low;

  assign x_low = WIDE'(x_in[LOW-1:0])
               + (y_first[WIDE-1:0] ^ {WIDE{forward_first}})
               + (y_second ^ {WIDE{forward_second}})
               + (x_both ^ {WIDE{~forward_first ^ forward_second}})
               + {{(WIDE-1){1'b0}}, forward_first} + {{(WIDE-1){1'b0}}, forward_second}
               + {{(WIDE-1){1'b0}}, y_carry ^ forward_second};
  assign y_low = WIDE'(y_in[LOW-1:0])
               + (x_first[WIDE-1:0] ^ {WIDE{~forward_first}})
               + (x_second ^ {WIDE{~forward_second}})
               + (y_both ^ {WIDE{forward_first ^ ~forward_second}})
               + {{(WIDE-1){1'b0}}, ~forward_first} + {{(WIDE-1){1'b0}}, ~forward_second}
               + {{(WIDE-1){1'b0}}, x_carry ^ ~forward_second};

  // HIGH BITS
  assign x_out = {x_in[20:LOW] + (21-LOW)'($signed(x_low[WIDE-1:LOW])), x_low[LOW-1:0]};
  assign y_out = {y_in[20:LOW] + (21-LOW)'($signed(y_low[WIDE-1:LOW])), y_low[LOW-1:0]};

endmodule
