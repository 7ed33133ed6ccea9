// Two CORDIC rotations of the phasor vector summed in carry-save form.
module vps_phasor_rotate_pair #(
  parameter int SHIFT = 1                 // of the first rotation
) (
  input  logic               forward_first,
  input  logic               forward_second,
  input  logic signed [21:0] x_in,
  input  logic signed [21:0] y_in,
  output logic signed [21:0] x_out,
  output logic signed [21:0] y_out
);

  localparam int SECOND = SHIFT + 1;

  // The second rotation shifts a sum, so it is expanded into the shifted
  // operands plus the carry that the first rotation passes across bit
  // SECOND. Only that carry waits for a prefix chain, and it enters the final
  // adder as its carry in.

  // SHIFTED INPUTS
  // kept apart so that the shifts stay arithmetic
  logic signed [21:0] x_shifted;
  logic signed [21:0] y_shifted;
  logic signed [21:0] x_shifted_second;
  logic signed [21:0] y_shifted_second;
  logic signed [21:0] x_shifted_both;
  logic signed [21:0] y_shifted_both;

  assign x_shifted = x_in >>> SHIFT;
  assign y_shifted = y_in >>> SHIFT;
  assign x_shifted_second = x_in >>> SECOND;
  assign y_shifted_second = y_in >>> SECOND;
  assign x_shifted_both = x_in >>> (SHIFT + SECOND);
  assign y_shifted_both = y_in >>> (SHIFT + SECOND);

  // FIRST ROTATION OPERANDS
  logic [21:0] x_first;
  logic [21:0] y_first;
  logic        x_carry;
  logic        y_carry;

  assign x_first = y_shifted ^ {22{forward_first}};
  assign y_first = x_shifted ^ {22{~forward_first}};

  assign x_carry = ({1'b0, x_in[SECOND-1:0]} + {1'b0, x_first[SECOND-1:0]} + {{SECOND{1'b0}}, forward_first}) >= (SECOND+1)'(2 ** SECOND);
  assign y_carry = ({1'b0, y_in[SECOND-1:0]} + {1'b0, y_first[SECOND-1:0]} + {{SECOND{1'b0}}, ~forward_first}) >= (SECOND+1)'(2 ** SECOND);

  // SECOND ROTATION OPERANDS
  logic [21:0] x_second;
  logic [21:0] x_cross;
  logic [21:0] y_second;
  logic [21:0] y_cross;

  assign x_second = y_shifted_second ^ {22{forward_second}};
  assign x_cross = x_shifted_both ^ {22{~forward_first ^ forward_second}};
  assign y_second = x_shifted_second ^ {22{~forward_second}};
  assign y_cross = y_shifted_both ^ {22{forward_first ^ ~forward_second}};

  // CARRY-SAVE SUMS
  // The constant ones of both rotations fill the free low bits of the carry
  // rows, and the late carry term goes in last.
  logic [21:0] x_sum;
  logic [21:0] x_carries;
  logic [21:0] x_total;
  logic [21:0] x_total_carries;
  logic [21:0] y_sum;
  logic [21:0] y_carries;
  logic [21:0] y_total;
  logic [21:0] y_total_carries;

  assign x_sum = x_in ^ x_first ^ x_second;
  assign x_carries = {majority(x_in[20:0], x_first[20:0], x_second[20:0]), forward_first};
  assign x_total = x_sum ^ x_carries ^ x_cross;
  assign x_total_carries = {majority(x_sum[20:0], x_carries[20:0], x_cross[20:0]), forward_second};
  assign x_out = x_total + x_total_carries + {21'd0, y_carry ^ forward_second};

  assign y_sum = y_in ^ y_first ^ y_second;
  assign y_carries = {majority(y_in[20:0], y_first[20:0], y_second[20:0]), ~forward_first};
  assign y_total = y_sum ^ y_carries ^ y_cross;
  assign y_total_carries = {majority(y_sum[20:0], y_carries[20:0], y_cross[20:0]), ~forward_second};
  assign y_out = y_total + y_total_carries + {21'd0, x_carry ^ ~forward_second};

  function automatic logic [20:0] majority(input logic [20:0] first, input logic [20:0] second, input logic [20:0] third);
    return (first & second) | (first & third) | (second & third);
  endfunction

endmodule
