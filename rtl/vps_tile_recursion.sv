// Phasor recursion P(c+1) = P(c) * S for four sources interleaved in a four-stage loop.
module vps_tile_recursion
  import vps_pkg::*;
#(
  parameter int DIGITS = PHASOR_BITS / 2
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     test_enable,

  input  logic                     word_valid,
  input  logic [1:0]               word_slot,
  input  logic [2*PHASOR_BITS-1:0] start_phasor,
  input  logic [2*PHASOR_BITS-1:0] step_phasor,
  input  logic [FLUX_BITS-1:0]     flux,

  output logic [2*PHASOR_BITS-1:0] phasor,
  output logic [DIGITS-1:0]        flux_negate,
  output logic [DIGITS-1:0]        flux_times_one,
  output logic [DIGITS-1:0]        flux_times_two,
  output logic                     flux_top
);

  localparam int WIDTH = 2 * PHASOR_BITS + 1;
  localparam int PARTIAL_ROWS = 6;
  localparam int FRACTION = PHASOR_BITS - 1;
  localparam int QUOTIENT_BITS = WIDTH - FRACTION;
  localparam logic [PHASOR_BITS-1:0] PHASOR_MAX = {1'b0, {(PHASOR_BITS-1){1'b1}}};
  localparam logic [PHASOR_BITS-1:0] PHASOR_MIN = {1'b1, {(PHASOR_BITS-1){1'b0}}};
  localparam int SLOT_BITS = 9 * DIGITS + 1;
  localparam logic [WIDTH-1:0] ROUND_HALF = WIDTH'(64'd1 << (FRACTION - 1));

  // SOURCE SLOTS
  logic [DIGITS-1:0]    write_real_negate;
  logic [DIGITS-1:0]    write_real_one;
  logic [DIGITS-1:0]    write_real_two;
  logic [DIGITS-1:0]    write_imag_negate;
  logic [DIGITS-1:0]    write_imag_one;
  logic [DIGITS-1:0]    write_imag_two;
  logic [DIGITS-1:0]    write_flux_negate;
  logic [DIGITS-1:0]    write_flux_one;
  logic [DIGITS-1:0]    write_flux_two;
  logic [SLOT_BITS-1:0] slot_write_data;
  logic [SLOT_BITS-1:0] slot_data [4];
  logic [3:0]           loop_slot;
  logic [SLOT_BITS-1:0] selected;
  logic [DIGITS-1:0]    step_real_negate;
  logic [DIGITS-1:0]    step_real_one;
  logic [DIGITS-1:0]    step_real_two;
  logic [DIGITS-1:0]    step_imag_negate;
  logic [DIGITS-1:0]    step_imag_one;
  logic [DIGITS-1:0]    step_imag_two;

  vps_tile_booth_encoder #(
    .BITS (PHASOR_BITS)
  ) u_step_real_encoder (
    .value     (step_phasor[PHASOR_BITS-1:0]),
    .negate    (write_real_negate),
    .times_one (write_real_one),
    .times_two (write_real_two)
  );

  vps_tile_booth_encoder #(
    .BITS (PHASOR_BITS)
  ) u_step_imag_encoder (
    .value     (step_phasor[2*PHASOR_BITS-1:PHASOR_BITS]),
    .negate    (write_imag_negate),
    .times_one (write_imag_one),
    .times_two (write_imag_two)
  );

  // Flux is unsigned. It is coded as a signed value here, and its top bit
  // is kept apart to add one more row in the flux product.
  vps_tile_booth_encoder #(
    .BITS (FLUX_BITS)
  ) u_flux_encoder (
    .value     (flux),
    .negate    (write_flux_negate),
    .times_one (write_flux_one),
    .times_two (write_flux_two)
  );

  assign slot_write_data = {
    flux[FLUX_BITS-1],
    write_flux_two, write_flux_one, write_flux_negate,
    write_imag_two, write_imag_one, write_imag_negate,
    write_real_two, write_real_one, write_real_negate
  };

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot

    logic                 slot_clk;
    logic [SLOT_BITS-1:0] value;

    vps_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_valid && word_slot == 2'(slot)),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value <= slot_write_data;
    end

    assign slot_data[slot] = value;

  end

  // Slot 0 is selected together with the start phasor of source 0. The
  // select is set from word 0 rather than at the group start, because a
  // group can start one cycle after the last one ended, while the source 3
  // terms of that group still need slot 3.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      loop_slot <= 4'b0001;
    end else if (word_valid && word_slot == 2'd0) begin
      loop_slot <= 4'b0001;
    end else begin
      loop_slot <= {loop_slot[2:0], loop_slot[3]};
    end
  end

  always_comb begin
    selected = '0;
    for (int slot = 0; slot < 4; slot++) begin
      selected = selected | (slot_data[slot] & {SLOT_BITS{loop_slot[slot]}});
    end
  end

  assign {
    flux_top,
    flux_times_two, flux_times_one, flux_negate,
    step_imag_two, step_imag_one, step_imag_negate,
    step_real_two, step_real_one, step_real_negate
  } = selected;

  // STAGE 1: PARTIAL PRODUCTS
  // Real part: P_re * S_re + P_im * (-S_im). Imaginary part: P_re * S_im + P_im * S_re.
  logic [2*PHASOR_BITS-1:0]           loop_phasor;
  logic [PARTIAL_ROWS-1:0][WIDTH-1:0] real_partial_next;
  logic [PARTIAL_ROWS-1:0][WIDTH-1:0] imag_partial_next;
  logic [PARTIAL_ROWS-1:0][WIDTH-1:0] real_partial;
  logic [PARTIAL_ROWS-1:0][WIDTH-1:0] imag_partial;

  vps_tile_booth_sum #(
    .BITS     (PHASOR_BITS),
    .DIGITS   (DIGITS),
    .WIDTH    (WIDTH),
    .CONSTANT (ROUND_HALF),
    .ROWS_OUT (PARTIAL_ROWS)
  ) u_real_partial (
    .first_multiplicand  (loop_phasor[PHASOR_BITS-1:0]),
    .first_negate        (step_real_negate),
    .first_one           (step_real_one),
    .first_two           (step_real_two),
    .second_multiplicand (loop_phasor[2*PHASOR_BITS-1:PHASOR_BITS]),
    .second_negate       (~step_imag_negate),
    .second_one          (step_imag_one),
    .second_two          (step_imag_two),
    .rows_out            (real_partial_next)
  );

  vps_tile_booth_sum #(
    .BITS     (PHASOR_BITS),
    .DIGITS   (DIGITS),
    .WIDTH    (WIDTH),
    .CONSTANT (ROUND_HALF),
    .ROWS_OUT (PARTIAL_ROWS)
  ) u_imag_partial (
    .first_multiplicand  (loop_phasor[PHASOR_BITS-1:0]),
    .first_negate        (step_imag_negate),
    .first_one           (step_imag_one),
    .first_two           (step_imag_two),
    .second_multiplicand (loop_phasor[2*PHASOR_BITS-1:PHASOR_BITS]),
    .second_negate       (step_real_negate),
    .second_one          (step_real_one),
    .second_two          (step_real_two),
    .rows_out            (imag_partial_next)
  );

  always_ff @(posedge clk) begin
    real_partial <= real_partial_next;
    imag_partial <= imag_partial_next;
  end

  // STAGES 2 TO 4, REAL PART IN PART 0
  logic [1:0][PARTIAL_ROWS-1:0][WIDTH-1:0] partial;
  logic [1:0][PHASOR_BITS-1:0]             phasor_next;

  assign partial[0] = real_partial;
  assign partial[1] = imag_partial;

  for (genvar part = 0; part < 2; part++) begin : g_part

    // STAGE 2: CARRY-SAVE REDUCTION AND LOW COLUMNS
    // The 17 dropped columns are added here. Only their carry and whether
    // they are all zero (an exact half before the increment) go on.
    logic [1:0][WIDTH-1:0]              carry_save;
    logic [FRACTION:0]                  low_sum;
    logic [1:0][QUOTIENT_BITS-1:0]      high_rows;
    logic                               low_carry;
    logic                               tie;

    vps_tile_compressor #(
      .WIDTH    (WIDTH),
      .ROWS_IN  (PARTIAL_ROWS),
      .ROWS_OUT (2)
    ) u_carry_save (
      .rows_in  (partial[part]),
      .rows_out (carry_save)
    );

    assign low_sum = {1'b0, carry_save[0][FRACTION-1:0]} + {1'b0, carry_save[1][FRACTION-1:0]};

    always_ff @(posedge clk) begin
      high_rows[0] <= carry_save[0][WIDTH-1:FRACTION];
      high_rows[1] <= carry_save[1][WIDTH-1:FRACTION];
      low_carry <= low_sum[FRACTION];
      tie <= low_sum[FRACTION-1:0] == '0;
    end

    // STAGE 3: HIGH COLUMNS, TIE AND SATURATION DECISIONS
    // A negative sum with an exact half was rounded up by the increment and
    // must come down by one. Only -2^17 can then leave the range downwards.
    logic [QUOTIENT_BITS-1:0] quotient;
    logic                     quotient_negative;
    logic                     quotient_zero;
    logic                     quotient_in_range;
    logic [PHASOR_BITS-1:0]   rounded_low;
    logic                     decrement;
    logic                     above;
    logic                     below;

    assign quotient = high_rows[0] + high_rows[1] + QUOTIENT_BITS'(low_carry);
    assign quotient_negative = quotient[QUOTIENT_BITS-1];
    assign quotient_zero = quotient == '0;
    assign quotient_in_range = quotient[QUOTIENT_BITS-1:PHASOR_BITS-1] == {(QUOTIENT_BITS-PHASOR_BITS+1){quotient_negative}};

    always_ff @(posedge clk) begin
      rounded_low <= quotient[PHASOR_BITS-1:0];
      decrement <= tie && (quotient_negative || quotient_zero);
      above <= !quotient_negative && !quotient_in_range;
      below <= quotient_negative && (!quotient_in_range || (tie && quotient[PHASOR_BITS-1:0] == PHASOR_MIN));
    end

    // STAGE 4: DECREMENT AND SATURATION
    always_comb begin
      if (above) begin
        phasor_next[part] = PHASOR_MAX;
      end else if (below) begin
        phasor_next[part] = PHASOR_MIN;
      end else begin
        phasor_next[part] = rounded_low - PHASOR_BITS'(decrement);
      end
    end

  end

  // START SELECT AND LOOP REGISTER
  always_ff @(posedge clk) begin
    loop_phasor <= word_valid ? start_phasor : phasor_next;
  end

  assign phasor = loop_phasor;

endmodule
