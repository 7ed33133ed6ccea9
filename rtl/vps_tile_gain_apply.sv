// Gain product applied to the channel sums of a baseline and subtracted from its visibilities.
module vps_tile_gain_apply
  import vps_pkg::*;
#(
  parameter int DIGITS = PHASOR_BITS / 2
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     test_enable,

  input  logic                     gain_capture,
  input  logic [2*PHASOR_BITS-1:0] gain,

  input  logic                     sum_valid,
  input  logic                     sum_first_channel,
  input  logic [2*ACC_BITS-1:0]    sum,

  output logic                     visibility_read,
  input  logic [2*VIS_BITS-1:0]    visibility,

  output logic                     residual_write,
  output logic [2*VIS_BITS-1:0]    residual
);

  localparam int WIDTH = ACC_BITS + PHASOR_BITS + 1;
  localparam int FRACTION = PHASOR_BITS - 1 + TERM_FRACTION;
  localparam int QUOTIENT_BITS = WIDTH - FRACTION;
  localparam int PARTIAL_ROWS = 6;
  localparam logic [WIDTH-1:0] ROUND_HALF = WIDTH'(64'd1 << (FRACTION - 1));
  localparam logic [QUOTIENT_BITS:0] RESIDUAL_MAX = (QUOTIENT_BITS+1)'((64'd1 << (VIS_BITS - 1)) - 1);
  localparam logic [QUOTIENT_BITS:0] RESIDUAL_MIN = (QUOTIENT_BITS+1)'(-(64'sd1 <<< (VIS_BITS - 1)));

  // GAIN
  // G is taken from word 0 of a last group and moves into the multiplier
  // codes with that group's channel 0 sum, so a following baseline's G
  // never scales this baseline's channels.
  logic [2*PHASOR_BITS-1:0] gain_pending;
  logic                     gain_clk;
  logic                     code_clk;
  logic                     load_gain;
  logic [DIGITS-1:0]        code_real_negate;
  logic [DIGITS-1:0]        code_real_one;
  logic [DIGITS-1:0]        code_real_two;
  logic [DIGITS-1:0]        code_imag_negate;
  logic [DIGITS-1:0]        code_imag_one;
  logic [DIGITS-1:0]        code_imag_two;
  logic [DIGITS-1:0]        gain_real_negate;
  logic [DIGITS-1:0]        gain_real_one;
  logic [DIGITS-1:0]        gain_real_two;
  logic [DIGITS-1:0]        gain_imag_negate;
  logic [DIGITS-1:0]        gain_imag_one;
  logic [DIGITS-1:0]        gain_imag_two;

  vps_clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (gain_capture),
    .test_enable (test_enable),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    gain_pending <= gain;
  end

  vps_tile_booth_encoder #(
    .BITS (PHASOR_BITS)
  ) u_gain_real_encoder (
    .value     (gain_pending[PHASOR_BITS-1:0]),
    .negate    (code_real_negate),
    .times_one (code_real_one),
    .times_two (code_real_two)
  );

  vps_tile_booth_encoder #(
    .BITS (PHASOR_BITS)
  ) u_gain_imag_encoder (
    .value     (gain_pending[2*PHASOR_BITS-1:PHASOR_BITS]),
    .negate    (code_imag_negate),
    .times_one (code_imag_one),
    .times_two (code_imag_two)
  );

  assign load_gain = sum_valid && sum_first_channel;

  vps_clock_gate u_code_gate (
    .clk         (clk),
    .enable      (load_gain),
    .test_enable (test_enable),
    .gated_clk   (code_clk)
  );

  always_ff @(posedge code_clk) begin
    gain_real_negate <= code_real_negate;
    gain_real_one <= code_real_one;
    gain_real_two <= code_real_two;
    gain_imag_negate <= code_imag_negate;
    gain_imag_one <= code_imag_one;
    gain_imag_two <= code_imag_two;
  end

  // CHANNEL SUM
  logic [2*ACC_BITS-1:0] channel_sum;
  logic                  sum_clk;
  logic                  phase_real;
  logic                  phase_imag;

  vps_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    channel_sum <= sum;
  end

  // Each channel uses the two multipliers twice, the real part first.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase_real <= 1'b0;
      phase_imag <= 1'b0;
    end else begin
      phase_real <= sum_valid;
      phase_imag <= phase_real;
    end
  end

  // STAGE 1: PARTIAL PRODUCTS
  // Real part: A_re * G_re + A_im * (-G_im). Imaginary part: A_re * G_im + A_im * G_re.
  logic [DIGITS-1:0]                  first_negate;
  logic [DIGITS-1:0]                  first_one;
  logic [DIGITS-1:0]                  first_two;
  logic [DIGITS-1:0]                  second_negate;
  logic [DIGITS-1:0]                  second_one;
  logic [DIGITS-1:0]                  second_two;
  logic [PARTIAL_ROWS-1:0][WIDTH-1:0] partial_next;
  logic [PARTIAL_ROWS-1:0][WIDTH-1:0] partial;
  logic                               stage1_clk;
  logic                               stage1_valid;
  logic                               stage1_imag;

  assign first_negate = phase_imag ? gain_imag_negate : gain_real_negate;
  assign first_one = phase_imag ? gain_imag_one : gain_real_one;
  assign first_two = phase_imag ? gain_imag_two : gain_real_two;
  assign second_negate = phase_imag ? gain_real_negate : ~gain_imag_negate;
  assign second_one = phase_imag ? gain_real_one : gain_imag_one;
  assign second_two = phase_imag ? gain_real_two : gain_imag_two;

  vps_tile_booth_sum #(
    .BITS     (ACC_BITS),
    .DIGITS   (DIGITS),
    .WIDTH    (WIDTH),
    .CONSTANT (ROUND_HALF),
    .ROWS_OUT (PARTIAL_ROWS)
  ) u_partial (
    .first_multiplicand  (channel_sum[ACC_BITS-1:0]),
    .first_negate        (first_negate),
    .first_one           (first_one),
    .first_two           (first_two),
    .second_multiplicand (channel_sum[2*ACC_BITS-1:ACC_BITS]),
    .second_negate       (second_negate),
    .second_one          (second_one),
    .second_two          (second_two),
    .rows_out            (partial_next)
  );

  vps_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (phase_real || phase_imag),
    .test_enable (test_enable),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    partial <= partial_next;
  end

  // STAGE 2: CARRY-SAVE REDUCTION AND LOW COLUMNS
  // The 21 dropped columns are added here. Only their carry and whether
  // they are all zero (an exact half before the increment) go on.
  logic [1:0][WIDTH-1:0]         carry_save;
  logic [FRACTION:0]             low_sum;
  logic [1:0][QUOTIENT_BITS-1:0] high_rows;
  logic                          low_carry;
  logic                          tie;
  logic                          stage2_clk;
  logic                          stage2_valid;
  logic                          stage2_imag;

  vps_tile_compressor #(
    .WIDTH    (WIDTH),
    .ROWS_IN  (PARTIAL_ROWS),
    .ROWS_OUT (2)
  ) u_carry_save (
    .rows_in  (partial),
    .rows_out (carry_save)
  );

  assign low_sum = {1'b0, carry_save[0][FRACTION-1:0]} + {1'b0, carry_save[1][FRACTION-1:0]};

  vps_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    high_rows[0] <= carry_save[0][WIDTH-1:FRACTION];
    high_rows[1] <= carry_save[1][WIDTH-1:FRACTION];
    low_carry <= low_sum[FRACTION];
    tie <= low_sum[FRACTION-1:0] == '0;
  end

  // STAGE 3: HIGH COLUMNS AND TIE DECISION
  // A negative sum with an exact half was rounded up by the increment and
  // must come down by one.
  logic [QUOTIENT_BITS-1:0] quotient_next;
  logic [QUOTIENT_BITS-1:0] quotient;
  logic                     decrement;
  logic                     stage3_clk;
  logic                     stage3_valid;
  logic                     stage3_imag;

  assign quotient_next = high_rows[0] + high_rows[1] + QUOTIENT_BITS'(low_carry);

  vps_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (test_enable),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    quotient <= quotient_next;
    decrement <= tie && (quotient_next[QUOTIENT_BITS-1] || quotient_next == '0);
  end

  // The visibility is read for the real part and held for the imaginary part.
  assign visibility_read = stage2_valid && !stage2_imag;

  // STAGE 4: SUBTRACT AND SATURATE
  // vis - (q - decrement) is formed as vis + ~q + 1 + decrement in one adder.
  logic [VIS_BITS-1:0]    measured;
  logic [QUOTIENT_BITS:0] difference;
  logic [VIS_BITS-1:0]    part;
  logic                   stage4_clk;
  logic                   stage4_valid;
  logic                   stage4_imag;

  assign measured = stage3_imag ? visibility[2*VIS_BITS-1:VIS_BITS] : visibility[VIS_BITS-1:0];
  assign difference = (QUOTIENT_BITS+1)'($signed(measured)) + ~{quotient[QUOTIENT_BITS-1], quotient} + {{(QUOTIENT_BITS-1){1'b0}}, decrement, !decrement};

  vps_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (test_enable),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    if ($signed(difference) > $signed(RESIDUAL_MAX)) begin
      part <= RESIDUAL_MAX[VIS_BITS-1:0];
    end else if ($signed(difference) < $signed(RESIDUAL_MIN)) begin
      part <= RESIDUAL_MIN[VIS_BITS-1:0];
    end else begin
      part <= difference[VIS_BITS-1:0];
    end
  end

  // RESIDUAL
  logic [VIS_BITS-1:0] residual_real;
  logic                real_clk;

  vps_clock_gate u_real_gate (
    .clk         (clk),
    .enable      (stage4_valid && !stage4_imag),
    .test_enable (test_enable),
    .gated_clk   (real_clk)
  );

  always_ff @(posedge real_clk) begin
    residual_real <= part;
  end

  assign residual_write = stage4_valid && stage4_imag;
  assign residual = {part, residual_real};

  // PIPELINE CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      stage1_imag <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_imag <= 1'b0;
      stage3_valid <= 1'b0;
      stage3_imag <= 1'b0;
      stage4_valid <= 1'b0;
      stage4_imag <= 1'b0;
    end else begin
      stage1_valid <= phase_real || phase_imag;
      stage1_imag <= phase_imag;
      stage2_valid <= stage1_valid;
      stage2_imag <= stage1_imag;
      stage3_valid <= stage2_valid;
      stage3_imag <= stage2_imag;
      stage4_valid <= stage3_valid;
      stage4_imag <= stage3_imag;
    end
  end

endmodule
