// Gain product of one baseline, one radix-4 digit of g_q a cycle.
module vps_feeder_gain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [35:0] gain_p,
  input  logic [35:0] gain_q,
  output logic        done,
  output logic [35:0] product          // real in 17:0, imaginary in 35:18, valid with done
);

  // SEQUENCE
  // Digits 0 to 8 are taken in counts 1 to 9, the real part is rounded in
  // count 10 and the imaginary part in count 11.
  logic [3:0] count;
  logic       digit_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (start) begin
      count <= 4'd1;
    end else if (count != 4'd0) begin
      count <= (count == 4'd11) ? 4'd0 : count + 4'd1;
    end
  end

  assign digit_step = (count != 4'd0) && (count <= 4'd9);
  assign done = count == 4'd11;

  // OPERANDS
  // g_p = a + ib stays, g_q = c + id moves down two bits a digit. The bit
  // below the current digit is kept apart.
  logic [17:0] real_p;
  logic [17:0] imag_p;
  logic [17:0] real_q;
  logic [17:0] imag_q;
  logic        real_q_below;
  logic        imag_q_below;

  always_ff @(posedge clk) begin
    if (start) begin
      real_p <= gain_p[17:0];
      imag_p <= gain_p[35:18];
      real_q <= gain_q[17:0];
      imag_q <= gain_q[35:18];
      real_q_below <= 1'b0;
      imag_q_below <= 1'b0;
    end else if (digit_step) begin
      real_q <= {{2{real_q[17]}}, real_q[17:2]};
      imag_q <= {{2{imag_q[17]}}, imag_q[17:2]};
      real_q_below <= real_q[1];
      imag_q_below <= imag_q[1];
    end
  end

  // PARTIAL PRODUCTS
  // Each row is written with its sign bit inverted, which adds 2^18 to it.
  // The 2^19 that two rows add every digit is taken back once, at the end.
  logic [18:0] row_ac;
  logic [18:0] row_bd;
  logic [18:0] row_bc;
  logic [18:0] row_ad;
  logic        negate_ac;
  logic        negate_bd;
  logic        negate_bc;
  logic        negate_ad;

  assign {row_ac, negate_ac} = booth_row(real_p, {real_q[1:0], real_q_below}, 1'b0);
  assign {row_bd, negate_bd} = booth_row(imag_p, {imag_q[1:0], imag_q_below}, 1'b0);
  assign {row_bc, negate_bc} = booth_row(imag_p, {real_q[1:0], real_q_below}, 1'b0);
  assign {row_ad, negate_ad} = booth_row(real_p, {imag_q[1:0], imag_q_below}, 1'b1);

  // ACCUMULATORS
  // Carry-save, shifted down two bits a digit. The two bits that leave are
  // added at once, so the low half of the sum is exact.
  logic [18:0] real_sum;
  logic [18:0] real_carry;
  logic        real_low_carry;
  logic [1:0]  real_round_bits;
  logic        real_sticky;
  logic [18:0] imag_sum;
  logic [18:0] imag_carry;
  logic        imag_low_carry;
  logic [1:0]  imag_round_bits;
  logic        imag_sticky;
  logic [20:0] real_next_sum;
  logic [20:0] real_next_carry;
  logic [20:0] imag_next_sum;
  logic [20:0] imag_next_carry;
  logic [2:0]  real_low;
  logic [2:0]  imag_low;

  assign {real_next_sum, real_next_carry} = compress(real_sum, real_carry, row_ac, row_bd, negate_ac, negate_bd);
  assign {imag_next_sum, imag_next_carry} = compress(imag_sum, imag_carry, row_bc, row_ad, negate_bc, negate_ad);
  assign real_low = {1'b0, real_next_sum[1:0]} + {1'b0, real_next_carry[1:0]} + {2'b00, real_low_carry};
  assign imag_low = {1'b0, imag_next_sum[1:0]} + {1'b0, imag_next_carry[1:0]} + {2'b00, imag_low_carry};

  always_ff @(posedge clk) begin
    if (start) begin
      real_sum <= '0;
      real_carry <= '0;
      real_low_carry <= 1'b0;
      real_round_bits <= '0;
      real_sticky <= 1'b0;
      imag_sum <= '0;
      imag_carry <= '0;
      imag_low_carry <= 1'b0;
      imag_round_bits <= '0;
      imag_sticky <= 1'b0;
    end else if (digit_step) begin
      real_sum <= real_next_sum[20:2];
      real_carry <= real_next_carry[20:2];
      real_low_carry <= real_low[2];
      real_round_bits <= real_low[1:0];
      real_sticky <= real_sticky | (|real_round_bits);
      imag_sum <= imag_next_sum[20:2];
      imag_carry <= imag_next_carry[20:2];
      imag_low_carry <= imag_low[2];
      imag_round_bits <= imag_low[1:0];
      imag_sticky <= imag_sticky | (|imag_round_bits);
    end
  end

  // ROUNDING
  // The sum is 2^18 * (sum + carry + low carry - 174762) plus the low bits,
  // and that high part fits 19 signed bits. The real part is rounded first
  // and held.
  localparam logic [18:0] HIGH_OFFSET = 19'(-174762);

  logic        select_imag;
  logic [18:0] high_sum;
  logic [18:0] high_carry;
  logic        high_low_carry;
  logic [1:0]  round_bits;
  logic        sticky;
  logic [18:0] offset_sum;
  logic [18:0] offset_carry;
  logic [18:0] high;
  logic [17:0] rounded;
  logic [17:0] real_part;

  assign select_imag = count == 4'd11;
  assign high_sum = select_imag ? imag_sum : real_sum;
  assign high_carry = select_imag ? imag_carry : real_carry;
  assign high_low_carry = select_imag ? imag_low_carry : real_low_carry;
  assign round_bits = select_imag ? imag_round_bits : real_round_bits;
  assign sticky = select_imag ? imag_sticky : real_sticky;
  assign {offset_sum, offset_carry} = {high_sum ^ high_carry ^ HIGH_OFFSET,
                                       (high_sum[17:0] & high_carry[17:0]) | (high_sum[17:0] & HIGH_OFFSET[17:0])
                                       | (high_carry[17:0] & HIGH_OFFSET[17:0]), high_low_carry};
  assign high = offset_sum + offset_carry;
  assign rounded = round_saturate({high, round_bits}, sticky);

  always_ff @(posedge clk) begin
    if (count == 4'd10) begin
      real_part <= rounded;
    end
  end

  assign product = {rounded, real_part};

  // digit of the multiplier window times the multiplicand, sign bit inverted
  function automatic logic [19:0] booth_row(input logic [17:0] multiplicand, input logic [2:0] window, input logic negate_digit);
    logic        single;
    logic        double;
    logic        negate;
    logic [18:0] row;
    single = window[1] ^ window[0];
    double = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
    negate = window[2] ^ negate_digit;
    row = ({19{single}} & {multiplicand[17], multiplicand}) | ({19{double}} & {multiplicand, 1'b0});
    row = row ^ {19{negate}};
    return {~row[18], row[17:0], negate};
  endfunction

  // two rows and their negation bits into the carry-save accumulator
  function automatic logic [41:0] compress(input logic [18:0] sum, input logic [18:0] carry,
                                           input logic [18:0] first, input logic [18:0] second,
                                           input logic first_one, input logic second_one);
    logic [20:0] level_sum;
    logic [20:0] level_carry;
    logic [20:0] out_sum;
    logic [20:0] out_carry;
    level_sum = {2'b00, sum ^ carry ^ first};
    level_carry = {1'b0, (sum & carry) | (sum & first) | (carry & first), first_one};
    out_sum = level_sum ^ level_carry ^ {2'b00, second};
    out_carry = {(level_sum[19:0] & level_carry[19:0]) | (level_sum[19:0] & {1'b0, second}) | (level_carry[19:0] & {1'b0, second}), second_one};
    return {out_sum, out_carry};
  endfunction

  // sat(rnd(x, 17), 18) from the bits of x above 16, bit 16 and the OR of the rest
  function automatic logic [17:0] round_saturate(input logic [20:0] value, input logic rest);
    logic [19:0] rounded_value;
    rounded_value = value[20:1] + {19'd0, value[0] & (~value[20] | rest)};
    if (rounded_value[19:17] != {3{rounded_value[17]}}) begin
      return {rounded_value[19], {17{~rounded_value[19]}}};
    end
    return rounded_value[17:0];
  endfunction

endmodule
