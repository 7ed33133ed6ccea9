// Sum of two Booth products and a constant, reduced to carry-save rows.
module vps_tile_booth_sum #(
  parameter int                BITS = 18,
  parameter int                DIGITS = 9,
  parameter int                WIDTH = 37,
  parameter logic [WIDTH-1:0]  CONSTANT = '0,
  parameter int                ROWS_OUT = 6
) (
  input  logic [BITS-1:0]              first_multiplicand,
  input  logic [DIGITS-1:0]            first_negate,
  input  logic [DIGITS-1:0]            first_one,
  input  logic [DIGITS-1:0]            first_two,
  input  logic [BITS-1:0]              second_multiplicand,
  input  logic [DIGITS-1:0]            second_negate,
  input  logic [DIGITS-1:0]            second_one,
  input  logic [DIGITS-1:0]            second_two,
  output logic [ROWS_OUT-1:0][WIDTH-1:0] rows_out
);

  localparam int ROWS = 2 * DIGITS + 1;
  localparam int LAST_COLUMN = 2 * DIGITS - 2;
  localparam logic [WIDTH-1:0] SIGN_WEIGHTS = WIDTH'((((64'd1 << (2 * DIGITS)) - 1) / 3) << BITS);
  localparam logic [WIDTH-1:0] ROW_CONSTANT = CONSTANT - (SIGN_WEIGHTS << 1);

  logic [DIGITS-1:0][BITS:0]  first_rows;
  logic [DIGITS-1:0][BITS:0]  second_rows;
  logic [ROWS-1:0][WIDTH-1:0] rows;
  logic [1:0]                 last_negates;

  vps_tile_booth_rows #(
    .BITS   (BITS),
    .DIGITS (DIGITS)
  ) u_first_rows (
    .multiplicand (first_multiplicand),
    .negate       (first_negate),
    .times_one    (first_one),
    .times_two    (first_two),
    .rows         (first_rows)
  );

  vps_tile_booth_rows #(
    .BITS   (BITS),
    .DIGITS (DIGITS)
  ) u_second_rows (
    .multiplicand (second_multiplicand),
    .negate       (second_negate),
    .times_one    (second_one),
    .times_two    (second_two),
    .rows         (second_rows)
  );

  // ROW PLACEMENT
  // Digit j sits at column 2j, and the negate bit of digit j-1 fills the
  // free column 2j-2 of the same product's next row.
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_row
    if (digit == 0) begin : g_first
      assign rows[0] = WIDTH'(first_rows[0]);
      assign rows[1] = WIDTH'(second_rows[0]);
    end else begin : g_next
      assign rows[2*digit] = (WIDTH'(first_rows[digit]) << (2 * digit)) | (WIDTH'(first_negate[digit-1]) << (2 * digit - 2));
      assign rows[2*digit+1] = (WIDTH'(second_rows[digit]) << (2 * digit)) | (WIDTH'(second_negate[digit-1]) << (2 * digit - 2));
    end
  end

  // The two last negate bits have no free column, so their sum joins the constant row.
  assign last_negates = {1'b0, first_negate[DIGITS-1]} + {1'b0, second_negate[DIGITS-1]};
  assign rows[ROWS-1] = ROW_CONSTANT + (WIDTH'(last_negates) << LAST_COLUMN);

  // REDUCTION
  vps_tile_compressor #(
    .WIDTH    (WIDTH),
    .ROWS_IN  (ROWS),
    .ROWS_OUT (ROWS_OUT)
  ) u_compressor (
    .rows_in  (rows),
    .rows_out (rows_out)
  );

endmodule
