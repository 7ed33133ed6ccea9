// Gain product of one baseline on a shared 18 x 18 multiplier.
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
  // step[n] is high n+1 cycles after start. The products a*c, b*d, a*d and
  // b*c leave the multiplier in steps 1 to 4, and a*d is subtracted.
  logic [5:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[4:0], start};
    end
  end

  assign done = step[5];

  // OPERANDS
  // Both operand pairs rotate so that the multiplier reads registers only:
  // the multiplicand every step, the multiplier after the first and third.
  logic [17:0] multiplicand;
  logic [17:0] multiplicand_next;
  logic [17:0] multiplier;
  logic [17:0] multiplier_next;

  always_ff @(posedge clk) begin
    if (start) begin
      multiplicand <= gain_p[17:0];
      multiplicand_next <= gain_p[35:18];
      multiplier <= gain_q[17:0];
      multiplier_next <= gain_q[35:18];
    end else begin
      multiplicand <= multiplicand_next;
      multiplicand_next <= multiplicand;
      if (step[0] | step[2]) begin
        multiplier <= multiplier_next;
        multiplier_next <= multiplier;
      end
    end
  end

  // MULTIPLY AND ACCUMULATE
  // |a*c + b*d| <= 2^35, so 37 bits hold every sum. The subtraction adds the
  // inverted carry-save product and two ones, one in the free low bit of the
  // carry row and one as the carry in.
  logic [36:0] product_sum;
  logic [36:0] product_carry;
  logic [36:0] accumulator;
  logic [36:0] addend;
  logic [36:0] term_sum;
  logic [36:0] term_carry;
  logic [36:0] partial_sum;
  logic [36:0] partial_carry;
  logic        subtract;
  logic [17:0] real_part;

  vps_feeder_multiplier #(
    .A_BITS       (18),
    .B_BITS       (18),
    .PRODUCT_BITS (37)
  ) u_multiplier (
    .clk           (clk),
    .multiplicand  (multiplicand),
    .multiplier    (multiplier),
    .product_sum   (product_sum),
    .product_carry (product_carry)
  );

  assign subtract = step[3];
  assign addend = (step[1] | step[3]) ? '0 : accumulator;
  assign term_sum = product_sum ^ {37{subtract}};
  assign term_carry = product_carry ^ {37{subtract}};
  assign partial_sum = addend ^ term_sum ^ term_carry;
  assign partial_carry = {(addend[35:0] & term_sum[35:0]) | (addend[35:0] & term_carry[35:0]) | (term_sum[35:0] & term_carry[35:0]), subtract};

  always_ff @(posedge clk) begin
    accumulator <= partial_sum + partial_carry + {36'd0, subtract};
    if (step[3]) begin
      real_part <= round_saturate(accumulator);
    end
  end

  assign product = {round_saturate(accumulator), real_part};

  // sat(rnd(x, 17), 18)
  function automatic logic [17:0] round_saturate(input logic [36:0] value);
    logic [19:0] rounded;
    rounded = value[36:17] + {19'd0, value[16] & (~value[36] | (|value[15:0]))};
    if (rounded[19:17] != {3{rounded[17]}}) begin
      return {rounded[19], {17{~rounded[19]}}};
    end
    return rounded[17:0];
  endfunction

endmodule
