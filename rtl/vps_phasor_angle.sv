// One CORDIC step of the phasor angle, narrowed to the range left.
module vps_phasor_angle #(
  parameter int WIDTH = 23,
  parameter logic [23:0] ARCTANGENT = 24'd0
) (
  input  logic [WIDTH:0]   angle_in,
  output logic [WIDTH-1:0] angle_out
);

  logic             forward;
  logic [WIDTH-1:0] step;

  assign forward = ~angle_in[WIDTH];
  assign step = ARCTANGENT[WIDTH-1:0];

  // The result always fits in WIDTH bits, so the sum is taken modulo 2^WIDTH.
  assign angle_out = angle_in[WIDTH-1:0] + (step ^ {WIDTH{forward}}) + {{(WIDTH-1){1'b0}}, forward};

endmodule
