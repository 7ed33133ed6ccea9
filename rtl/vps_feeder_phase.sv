// Start phase and channel step of one source-baseline pair.
module vps_feeder_phase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,              // source valid, baseline u read now
  input  logic [31:0] baseline_u,
  input  logic [31:0] baseline_v,         // read the cycle after start
  input  logic [31:0] baseline_w,         // read two cycles after start
  input  logic [19:0] source_l,
  input  logic [19:0] source_m,
  input  logic [19:0] source_n1,
  input  logic [23:0] rho,
  output logic [19:0] phase               // phi0 9 cycles after start, dphi one cycle later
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
  logic [50:0] distance;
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
      distance <= distance_next[50:0];
      distance_negative <= distance_next[52];
    end
  end

  // START PHASE
  // wrap20(rnd(D, 7)) needs only D[26:0] and the sign of D.
  logic [19:0] start_phase;

  always_ff @(posedge clk) begin
    if (step[4]) begin
      start_phase <= distance[26:7] + {19'd0, distance[6] & (~distance_negative | (|distance[5:0]))};
    end
  end

  // D * rho
  // rho is taken a byte at a time, high byte first, on a 51 x 8 multiplier.
  // Only D*rho modulo 2^51 and its sign reach wrap20(rnd(D*rho, 31)), and the
  // sign is that of D (a zero product rounds to zero either way).
  logic [7:0]  rho_byte;
  logic [50:0] scaled_sum;
  logic [50:0] scaled_carry;
  logic [50:0] scaled;
  logic [50:0] scaled_addend;
  logic [50:0] scaled_partial_sum;
  logic [50:0] scaled_partial_carry;
  logic        scaled_negative;

  always_ff @(posedge clk) begin
    if (step[3]) begin
      rho_byte <= rho[23:16];
    end else if (step[4]) begin
      rho_byte <= rho[15:8];
    end else begin
      rho_byte <= rho[7:0];
    end
  end

  vps_feeder_multiplier #(
    .A_BITS       (51),
    .B_BITS       (10),
    .PRODUCT_BITS (51)
  ) u_step_multiplier (
    .clk           (clk),
    .multiplicand  (distance),
    .multiplier    ({2'b00, rho_byte}),
    .product_sum   (scaled_sum),
    .product_carry (scaled_carry)
  );

  assign scaled_addend = step[5] ? '0 : {scaled[42:0], 8'd0};
  assign scaled_partial_sum = scaled_addend ^ scaled_sum ^ scaled_carry;
  assign scaled_partial_carry = {(scaled_addend[49:0] & scaled_sum[49:0]) | (scaled_addend[49:0] & scaled_carry[49:0]) | (scaled_sum[49:0] & scaled_carry[49:0]), 1'b0};

  always_ff @(posedge clk) begin
    scaled <= scaled_partial_sum + scaled_partial_carry;
    if (step[6]) begin
      scaled_negative <= distance_negative;
    end
  end

  // PHASE OUT
  logic [19:0] step_phase;

  assign step_phase = scaled[50:31] + {19'd0, scaled[30] & (~scaled_negative | (|scaled[29:0]))};

  always_ff @(posedge clk) begin
    phase <= step[7] ? start_phase : step_phase;
  end

endmodule
