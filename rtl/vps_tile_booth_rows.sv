// Booth partial products of one multiplicand, each with its sign bit inverted.
module vps_tile_booth_rows #(
  parameter int BITS = 18,
  parameter int DIGITS = 9
) (
  input  logic [BITS-1:0]             multiplicand,
  input  logic [DIGITS-1:0]           negate,
  input  logic [DIGITS-1:0]           times_one,
  input  logic [DIGITS-1:0]           times_two,
  output logic [DIGITS-1:0][BITS:0]   rows
);

  logic [BITS:0] once;
  logic [BITS:0] twice;

  assign once = {multiplicand[BITS-1], multiplicand};
  assign twice = {multiplicand, 1'b0};

  // A row of -x is ~x here; the parent adds the negate bit at the row's LSB.
  // Inverting the sign bit makes every row non-negative, and the parent adds
  // back minus the sign weight of each row as one constant.
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_row

    logic [BITS:0] magnitude;
    logic [BITS:0] signed_row;

    assign magnitude = (once & {(BITS+1){times_one[digit]}}) | (twice & {(BITS+1){times_two[digit]}});
    assign signed_row = magnitude ^ {(BITS+1){negate[digit]}};
    assign rows[digit] = {~signed_row[BITS], signed_row[BITS-1:0]};

  end

endmodule
