// Gain product of one baseline, one bit of g_q a cycle.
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
  // Bits 0 to 17 of g_q are taken in counts 1 to 18. The real part's high
  // sum is formed in count 19 and rounded in count 20, the imaginary part's
  // in counts 20 and 21, and the product is out in count 22.
  logic [4:0] count;
  logic       bit_step;
  logic       sign_bit;
  logic       select_imag;
  logic       product_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      select_imag <= 1'b0;
      product_ready <= 1'b0;
    end else begin
      if (start) begin
        count <= 5'd1;
      end else if (count != 5'd0) begin
        count <= (count == 5'd21) ? 5'd0 : count + 5'd1;
      end
      select_imag <= count == 5'd19;
      product_ready <= count == 5'd21;
    end
  end

  assign bit_step = (count != 5'd0) && (count <= 5'd18);
  assign sign_bit = count == 5'd18;
  assign done = product_ready;

  // OPERANDS
  // g_p = a + ib stays, g_q = c + id moves down a bit a cycle.
  logic [17:0] real_p;
  logic [17:0] imag_p;
  logic [17:0] real_q;
  logic [17:0] imag_q;

  always_ff @(posedge clk) begin
    if (start) begin
      real_p <= gain_p[17:0];
      imag_p <= gain_p[35:18];
    end
    if (start) begin
      real_q <= gain_q[17:0];
      imag_q <= gain_q[35:18];
    end else begin
      real_q <= {1'b0, real_q[17:1]};
      imag_q <= {1'b0, imag_q[17:1]};
    end
  end

  // PARTIAL PRODUCTS
  // Bit 17 of g_q weighs -2^17, so its rows are subtracted, and a*d is
  // subtracted everywhere else. Each row has its sign bit inverted, which
  // adds 2^17 to it, and the 2^18 that two rows add every bit is taken back at
  // the end.
  logic [17:0] row_ac;
  logic [17:0] row_bd;
  logic [17:0] row_bc;
  logic [17:0] row_ad;

  assign row_ac = partial(real_p, real_q[0], sign_bit);
  assign row_bd = partial(imag_p, imag_q[0], sign_bit);
  assign row_bc = partial(imag_p, real_q[0], sign_bit);
  assign row_ad = partial(real_p, imag_q[0], ~sign_bit);

  // ACCUMULATORS
  // Carry-save, shifted down a bit a cycle. The bit that leaves is added at
  // once, so the low half of the sum is exact.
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
  logic [19:0] real_next_sum;
  logic [19:0] real_next_carry;
  logic [19:0] imag_next_sum;
  logic [19:0] imag_next_carry;
  logic [1:0]  real_low;
  logic [1:0]  imag_low;

  assign {real_next_sum, real_next_carry} = compress(real_sum, real_carry, row_ac, row_bd, sign_bit, sign_bit);
  assign {imag_next_sum, imag_next_carry} = compress(imag_sum, imag_carry, row_bc, row_ad, sign_bit, ~sign_bit);
  assign real_low = {1'b0, real_next_sum[0]} + {1'b0, real_next_carry[0]} + {1'b0, real_low_carry};
  assign imag_low = {1'b0, imag_next_sum[0]} + {1'b0, imag_next_carry[0]} + {1'b0, imag_low_carry};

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
    end else if (bit_step) begin
      real_sum <= real_next_sum[19:1];
      real_carry <= real_next_carry[19:1];
      real_low_carry <= real_low[1];
      real_round_bits <= {real_low[0], real_round_bits[1]};
      real_sticky <= real_sticky | real_round_bits[0];
      imag_sum <= imag_next_sum[19:1];
      imag_carry <= imag_next_carry[19:1];
      imag_low_carry <= imag_low[1];
      imag_round_bits <= {imag_low[0], imag_round_bits[1]};
      imag_sticky <= imag_sticky | imag_round_bits[0];
    end
  end

  // ROUNDING
  // The sum is 2^18 * (sum + carry + low carry - 262143) plus the low bits,
  // and that high part fits 19 signed bits. The real part is rounded first.
  localparam logic [18:0] HIGH_OFFSET = 19'(-262143);

  logic [18:0] high_sum;
  logic [18:0] high_carry;
  logic        high_low_carry;
  logic [1:0]  round_bits;
  logic        sticky;
  logic [18:0] offset_sum;
  logic [18:0] offset_carry;
  logic [18:0] high;
  logic [18:0] high_reg;
  logic [1:0]  round_bits_reg;
  logic        sticky_reg;
  logic [17:0] rounded;

  assign high_sum = select_imag ? imag_sum : real_sum;
  assign high_carry = select_imag ? imag_carry : real_carry;
  assign high_low_carry = select_imag ? imag_low_carry : real_low_carry;
  assign round_bits = select_imag ? imag_round_bits : real_round_bits;
  assign sticky = select_imag ? imag_sticky : real_sticky;
  assign {offset_sum, offset_carry} = {high_sum ^ high_carry ^ HIGH_OFFSET,
                                       (high_sum[17:0] & high_carry[17:0]) | (high_sum[17:0] & HIGH_OFFSET[17:0])
                                       | (high_carry[17:0] & HIGH_OFFSET[17:0]), high_low_carry};
  assign high = offset_sum + offset_carry;

  // The add and the rounding together missed the cycle at the top, so the
  // high sum is registered between them.
  always_ff @(posedge clk) begin
    high_reg <= high;
    round_bits_reg <= round_bits;
    sticky_reg <= sticky;
  end

  assign rounded = round_saturate({high_reg, round_bits_reg}, sticky_reg);

  always_ff @(posedge clk) begin
    if (count == 5'd20) begin
      product[17:0] <= rounded;
    end
    if (count == 5'd21) begin
      product[35:18] <= rounded;
    end
  end

  // the multiplicand or nothing, inverted when the row is subtracted, sign bit inverted
  function automatic logic [17:0] partial(input logic [17:0] multiplicand, input logic take, input logic negate);
    logic [17:0] row;
    row = (multiplicand & {18{take}}) ^ {18{negate}};
    return {~row[17], row[16:0]};
  endfunction

  // two rows and their negation bits into the carry-save accumulator
  function automatic logic [39:0] compress(input logic [18:0] sum, input logic [18:0] carry,
                                           input logic [17:0] first, input logic [17:0] second,
                                           input logic first_one, input logic second_one);
    logic [19:0] level_sum;
    logic [19:0] level_carry;
    logic [19:0] out_sum;
    logic [19:0] out_carry;
    level_sum = {1'b0, sum ^ carry ^ {1'b0, first}};
    level_carry = {(sum & carry) | (sum & {1'b0, first}) | (carry & {1'b0, first}), first_one};
    out_sum = level_sum ^ level_carry ^ {2'b00, second};
    out_carry = {(level_sum[18:0] & level_carry[18:0]) | (level_sum[18:0] & {1'b0, second}) | (level_carry[18:0] & {1'b0, second}), second_one};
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
