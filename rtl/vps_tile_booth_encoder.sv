// Radix-4 Booth recoding of a signed multiplier.
module vps_tile_booth_encoder #(
  parameter int BITS = 18,
  parameter int DIGITS = BITS / 2
) (
  input  logic [BITS-1:0]   value,
  output logic [DIGITS-1:0] negate,
  output logic [DIGITS-1:0] times_one,
  output logic [DIGITS-1:0] times_two
);

  logic [BITS:0] extended;

  assign extended = {value, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit

    logic [2:0] window;

    assign window = extended[2*digit +: 3];
    assign negate[digit] = window[2];
    assign times_one[digit] = window[1] ^ window[0];
    assign times_two[digit] = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);

  end

endmodule
