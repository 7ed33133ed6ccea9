// Term of one source and channel, the phasor scaled by the source flux.
module vps_tile_flux_product
  import vps_pkg::*;
#(
  parameter int DIGITS = FLUX_BITS / 2
) (
  input  logic                     clk,
  input  logic [2*PHASOR_BITS-1:0] phasor,
  input  logic [DIGITS-1:0]        flux_negate,
  input  logic [DIGITS-1:0]        flux_times_one,
  input  logic [DIGITS-1:0]        flux_times_two,
  input  logic                     flux_top,
  output logic [2*TERM_BITS-1:0]   term
);

  localparam int WIDTH = PHASOR_BITS + FLUX_BITS;
  localparam int FRACTION = WIDTH - TERM_BITS;
  localparam int ROWS = DIGITS + 2;
  localparam int PARTIAL_ROWS = 4;
  localparam int TOP_COLUMN = 2 * DIGITS;
  localparam logic [WIDTH-1:0] SIGN_WEIGHTS = WIDTH'((((64'd1 << (2 * DIGITS)) - 1) / 3) << PHASOR_BITS);
  localparam logic [WIDTH-1:0] TOP_SIGN_WEIGHT = WIDTH'(64'd1 << (TOP_COLUMN + PHASOR_BITS - 1));
  localparam logic [WIDTH-1:0] ROUND_BELOW_HALF = WIDTH'((64'd1 << (FRACTION - 1)) - 1);
  localparam logic [WIDTH-1:0] ROW_CONSTANT = ROUND_BELOW_HALF - SIGN_WEIGHTS - TOP_SIGN_WEIGHT;

  // Real part in part 0, imaginary part in part 1.
  for (genvar part = 0; part < 2; part++) begin : g_part

    logic [PHASOR_BITS-1:0]             multiplicand;
    logic [DIGITS-1:0][PHASOR_BITS:0]   booth_rows;
    logic [ROWS-1:0][WIDTH-1:0]         rows;
    logic [PARTIAL_ROWS-1:0][WIDTH-1:0] partial_next;
    logic [PARTIAL_ROWS-1:0][WIDTH-1:0] partial;
    logic [1:0][WIDTH-1:0]              carry_save_next;
    logic [1:0][WIDTH-1:0]              carry_save;
    // The dropped low bits only carry into the term.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [WIDTH-1:0]                   product_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    assign multiplicand = phasor[part*PHASOR_BITS +: PHASOR_BITS];

    // STAGE 1: PARTIAL PRODUCTS
    vps_tile_booth_rows #(
      .BITS   (PHASOR_BITS),
      .DIGITS (DIGITS)
    ) u_booth_rows (
      .multiplicand (multiplicand),
      .negate       (flux_negate),
      .times_one    (flux_times_one),
      .times_two    (flux_times_two),
      .rows         (booth_rows)
    );

    // Digit j sits at column 2j, with the negate bit of digit j-1 in its free column 2j-2.
    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_row
      if (digit == 0) begin : g_first
        assign rows[0] = WIDTH'(booth_rows[0]);
      end else if (digit == 2) begin : g_rounding
        // Flux is never negative, so the product has the sign of P and the
        // rounding increment is the half less one for negative P. A zero
        // product rounds to zero with either increment.
        assign rows[2] = (WIDTH'(booth_rows[2]) << 4) | (WIDTH'(flux_negate[1]) << 2) | WIDTH'({~multiplicand[PHASOR_BITS-1]});
      end else begin : g_next
        assign rows[digit] = (WIDTH'(booth_rows[digit]) << (2 * digit)) | (WIDTH'(flux_negate[digit-1]) << (2 * digit - 2));
      end
    end

    // The top flux bit adds P at column 18, coded like the others with its sign bit inverted.
    assign rows[DIGITS] = (WIDTH'({~(multiplicand[PHASOR_BITS-1] & flux_top), multiplicand[PHASOR_BITS-2:0] & {(PHASOR_BITS-1){flux_top}}}) << TOP_COLUMN)
                        | (WIDTH'(flux_negate[DIGITS-1]) << (TOP_COLUMN - 2));
    assign rows[ROWS-1] = ROW_CONSTANT;

    vps_tile_compressor #(
      .WIDTH    (WIDTH),
      .ROWS_IN  (ROWS),
      .ROWS_OUT (PARTIAL_ROWS)
    ) u_partial (
      .rows_in  (rows),
      .rows_out (partial_next)
    );

    always_ff @(posedge clk) begin
      partial <= partial_next;
    end

    // STAGE 2: CARRY-SAVE REDUCTION
    vps_tile_compressor #(
      .WIDTH    (WIDTH),
      .ROWS_IN  (PARTIAL_ROWS),
      .ROWS_OUT (2)
    ) u_carry_save (
      .rows_in  (partial),
      .rows_out (carry_save_next)
    );

    always_ff @(posedge clk) begin
      carry_save <= carry_save_next;
    end

    // STAGE 3: CARRY-PROPAGATE ADD
    assign product_sum = carry_save[0] + carry_save[1];

    always_ff @(posedge clk) begin
      term[part*TERM_BITS +: TERM_BITS] <= product_sum[WIDTH-1:FRACTION];
    end

  end

endmodule
