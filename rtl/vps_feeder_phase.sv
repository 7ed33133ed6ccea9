// Start phase and channel step of one source-baseline pair.
module vps_feeder_phase
  import vps_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,        // source valid, baseline u read now
  input  logic [UVW_BITS-1:0]   baseline_u,
  input  logic [UVW_BITS-1:0]   baseline_v,   // read the cycle after start
  input  logic [UVW_BITS-1:0]   baseline_w,   // read two cycles after start
  input  logic [LMN_BITS-1:0]   source_l,
  input  logic [LMN_BITS-1:0]   source_m,
  input  logic [LMN_BITS-1:0]   source_n1,
  input  logic [RHO_BITS-1:0]   rho,
  output logic [PHASE_BITS-1:0] phase         // phi0 8 cycles after start, dphi one cycle later
);

  // SEQUENCE
  // step[n] is high n+1 cycles after start.
  logic [7:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[6:0], start};
    end
  end

  // OPERANDS
  logic [19:0] source_m_held;
  logic [19:0] source_n1_held;
  logic [31:0] coordinate;
  logic [19:0] direction;

  always_ff @(posedge clk) begin
    if (start) begin
      source_m_held <= source_m;
      source_n1_held <= source_n1;
      coordinate <= baseline_u;
      direction <= source_l;
    end else if (step[0]) begin
      coordinate <= baseline_v;
      direction <= source_m_held;
    end else begin
      coordinate <= baseline_w;
      direction <= source_n1_held;
    end
  end

  // D = u*l + v*m + w*n1
  // Products leave the multiplier in steps 1 to 3 and are added in carry-save
  // form to the running sum. |D| < 3 * 2^50, so 53 bits hold it.
  logic [52:0] product_sum;
  logic [52:0] product_carry;
  logic [52:0] running;
  logic [52:0] addend;
  logic [52:0] partial_sum;
  logic [52:0] partial_carry;
  logic [52:0] distance_next;
  logic        distance_negative;

  vps_feeder_multiplier #(
    .A_BITS       (32),
    .B_BITS       (20),
    .PRODUCT_BITS (53)
  ) u_distance_multiplier (
    .clk           (clk),
    .multiplicand  (coordinate),
    .multiplier    (direction),
    .product_sum   (product_sum),
    .product_carry (product_carry)
  );

  assign addend = step[1] ? '0 : running;
  assign partial_sum = addend ^ product_sum ^ product_carry;
  assign partial_carry = {(addend[51:0] & product_sum[51:0]) | (addend[51:0] & product_carry[51:0]) | (product_sum[51:0] & product_carry[51:0]), 1'b0};
  assign distance_next = partial_sum + partial_carry;

  always_ff @(posedge clk) begin
    running <= distance_next;
    if (step[3]) begin
      distance_negative <= distance_next[52];
    end
  end

  // D SHIFT REGISTER
  // D leaves 18 bits a cycle from the low end, with the bit below each window
  // kept apart. Bit 50 is shifted in as a sign, which moves D*rho by a
  // multiple of 2^51 only.
  logic [50:0] multiplier;
  logic        multiplier_below;
  logic [18:0] window;

  always_ff @(posedge clk) begin
    if (step[3]) begin
      multiplier <= distance_next[50:0];
      multiplier_below <= 1'b0;
    end else begin
      multiplier <= {{18{multiplier[50]}}, multiplier[50:18]};
      multiplier_below <= multiplier[17];
    end
  end

  assign window = {multiplier[17:0], multiplier_below};

  // START PHASE
  // wrap20(rnd(D, 7)) needs only D[26:0] and the sign of D.
  logic [19:0] start_phase;

  always_ff @(posedge clk) begin
    if (step[4]) begin
      start_phase <= multiplier[26:7] + {19'd0, multiplier[6] & (~distance_negative | (|multiplier[5:0]))};
    end
  end

  // D * rho
  // rho is the multiplicand, so its multiples up to 4 rho need one adder, and
  // D gives six radix-8 digits a cycle. Only D*rho modulo 2^51 and its sign
  // reach wrap20(rnd(D*rho, 31)), and the sign is that of D (a zero product
  // rounds to zero either way).
  localparam int TREE_BITS = 43;
  localparam int HIGH_BITS = TREE_BITS - 18;

  // Each row is written with its sign bit inverted, which adds 2^26 at the
  // weight of its digit. Below 2^51 those are the digits 0 to 8, and the
  // retiring adder takes their sum back above bit 17.
  localparam logic [50:0] ROW_OFFSETS = row_offsets();
  localparam logic [17:0] CORRECTION_MIDDLE = ROW_OFFSETS[35:18];
  localparam logic [17:0] CORRECTION_HIGH = {3'b000, ROW_OFFSETS[50:36]};

  logic [RHO_BITS-1:0]       rho_held;
  logic [25:0]               rho_triple;
  logic [8:0][TREE_BITS-1:0] rows;
  logic [TREE_BITS-1:0]      tree_sum;
  logic [TREE_BITS-1:0]      tree_carry;
  logic [HIGH_BITS-1:0]      high_sum;
  logic [HIGH_BITS-1:0]      high_carry;
  logic [17:0]               low_sum;
  logic [17:0]               low_carry;

  // rho comes from the run registers and stays for the run, so it is
  // registered on entry.
  always_ff @(posedge clk) begin
    rho_held <= rho;
    rho_triple <= {2'b00, rho_held} + {1'b0, rho_held, 1'b0};
  end

  for (genvar digit = 0; digit < 6; digit++) begin : g_digit
    logic [2:0]  magnitude;
    logic        negate;
    logic [25:0] multiple;
    assign {negate, magnitude} = booth8(window[3*digit+3:3*digit]);
    assign multiple = (magnitude == 3'd1) ? {2'b00, rho_held}
                    : (magnitude == 3'd2) ? {1'b0, rho_held, 1'b0}
                    : (magnitude == 3'd3) ? rho_triple
                    : (magnitude == 3'd4) ? {rho_held, 2'b00} : '0;
    assign rows[digit] = TREE_BITS'({~negate, multiple ^ {26{negate}}}) << (3 * digit);
  end

  // negation ones, then the running sum in carry-save form
  assign rows[6] = TREE_BITS'({g_digit[5].negate, 2'b00, g_digit[4].negate, 2'b00, g_digit[3].negate, 2'b00,
                               g_digit[2].negate, 2'b00, g_digit[1].negate, 2'b00, g_digit[0].negate});
  assign rows[7] = step[4] ? '0 : TREE_BITS'(high_sum);
  assign rows[8] = step[4] ? '0 : TREE_BITS'(high_carry);

  vps_feeder_tree #(
    .ROWS (9),
    .BITS (TREE_BITS)
  ) u_step_tree (
    .rows  (rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  // The 18 low bits leave the tree every cycle, the rest stay in it.
  always_ff @(posedge clk) begin
    high_sum <= tree_sum[TREE_BITS-1:18];
    high_carry <= tree_carry[TREE_BITS-1:18];
    low_sum <= tree_sum[17:0];
    low_carry <= tree_carry[17:0];
  end

  // RETIRED BITS
  // Bits 0 to 17 of D*rho leave in step 5, bits 18 to 35 in step 6 and bits
  // 36 to 50 in step 7, each with the carry of the ones before.
  logic [17:0] correction;
  logic [1:0]  retired_carry;
  logic [19:0] retired;
  logic        sticky;
  logic [5:0]  middle;
  logic        scaled_negative;

  assign correction = step[6] ? CORRECTION_MIDDLE : step[7] ? CORRECTION_HIGH : '0;
  assign retired = {2'b00, low_sum} + {2'b00, low_carry} + {2'b00, correction} + {18'd0, step[5] ? 2'b00 : retired_carry};

  always_ff @(posedge clk) begin
    retired_carry <= retired[19:18];
    if (step[5]) begin
      sticky <= |retired[17:0];
    end
    if (step[6]) begin
      sticky <= sticky | (|retired[11:0]);
      middle <= retired[17:12];
      scaled_negative <= distance_negative;
    end
  end

  // PHASE OUT
  logic [19:0] step_phase;

  assign step_phase = {retired[14:0], middle[5:1]} + {19'd0, middle[0] & (~scaled_negative | sticky)};

  always_ff @(posedge clk) begin
    phase <= step[7] ? step_phase : start_phase;
  end

  // radix-8 digit of a window as {negate, magnitude}
  function automatic logic [3:0] booth8(input logic [3:0] bits);
    int value;
    value = -4 * int'(bits[3]) + 2 * int'(bits[2]) + int'(bits[1]) + int'(bits[0]);
    return (value < 0) ? {1'b1, 3'(-value)} : {1'b0, 3'(value)};
  endfunction

  // 2^51 less the offsets of the rows of digits 0 to 8
  function automatic logic [50:0] row_offsets();
    logic [50:0] total;
    total = '0;
    for (int digit = 0; digit < 9; digit++) begin
      total = total + (51'(1) << (26 + 3 * digit));
    end
    return -total;
  endfunction

endmodule
