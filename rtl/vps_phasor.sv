// Phase to Q1.17 phasor by quarter-turn fold and a 20-step CORDIC.
module vps_phasor (
  input  logic        clk,
  input  logic [19:0] phase,
  output logic [17:0] cosine,
  output logic [17:0] sine
);

  localparam int STAGES = 9;
  localparam logic signed [21:0] X_START = 22'sd636751;

  function automatic logic [23:0] arctangent(input int step);
    case (step)
      0:       return 24'd2097152;
      1:       return 24'd1238021;
      2:       return 24'd654136;
      3:       return 24'd332050;
      4:       return 24'd166669;
      5:       return 24'd83416;
      6:       return 24'd41718;
      7:       return 24'd20860;
      8:       return 24'd10430;
      9:       return 24'd5215;
      10:      return 24'd2608;
      11:      return 24'd1304;
      12:      return 24'd652;
      13:      return 24'd326;
      14:      return 24'd163;
      15:      return 24'd81;
      16:      return 24'd41;
      17:      return 24'd20;
      18:      return 24'd10;
      default: return 24'd5;
    endcase
  endfunction

  // The angle runs one step ahead of the vector, so every rotation in a
  // stage takes its direction from a register. Angle i is kept in 24 - i bits.

  // FOLD AND FIRST ANGLE STEPS
  logic [1:0]         fold_quadrant;
  logic [23:0]        fold_angle;
  logic               fold_forward;
  logic [22:0]        fold_angle_1;
  logic [21:0]        fold_angle_2;
  logic [1:0]         quadrant_1;
  logic signed [21:0] y_1;
  logic               forward_1;
  logic [21:0]        angle_2;

  assign fold_quadrant = phase[19:18] + {1'b0, phase[17]};
  assign fold_angle = {{2{phase[17]}}, phase[17:0], 4'b0000};
  assign fold_forward = ~phase[17];

  vps_phasor_angle #(
    .WIDTH      (23),
    .ARCTANGENT (arctangent(0))
  ) u_angle_0 (
    .angle_in  (fold_angle),
    .angle_out (fold_angle_1)
  );

  vps_phasor_angle #(
    .WIDTH      (22),
    .ARCTANGENT (arctangent(1))
  ) u_angle_1 (
    .angle_in  (fold_angle_1),
    .angle_out (fold_angle_2)
  );

  always_ff @(posedge clk) begin
    quadrant_1 <= fold_quadrant;
    y_1 <= fold_forward ? X_START : -X_START;
    forward_1 <= ~fold_angle_1[22];
    angle_2 <= fold_angle_2;
  end

  // CORDIC STAGES
  // Stage s rotates by steps 2s-1 and 2s, and moves the angle by steps 2s
  // and 2s+1.
  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    localparam int STEP = 2 * stage - 1;
    localparam int WIDTH = 23 - STEP;
    logic [1:0]         quadrant_in;
    logic signed [21:0] x_in;
    logic signed [21:0] y_in;
    logic               forward_in;
    logic [WIDTH-1:0]   angle_in;
    logic               forward_next;
    logic [WIDTH-2:0]   angle_next;
    logic signed [21:0] x_next;
    logic signed [21:0] y_next;
    logic [1:0]         quadrant_reg;
    logic signed [21:0] x_reg;
    logic signed [21:0] y_reg;
    logic               forward_reg;

    if (stage == 1) begin : g_first
      assign quadrant_in = quadrant_1;
      assign x_in = X_START;
      assign y_in = y_1;
      assign forward_in = forward_1;
      assign angle_in = angle_2;
    end else begin : g_chain
      assign quadrant_in = g_stage[stage-1].quadrant_reg;
      assign x_in = g_stage[stage-1].x_reg;
      assign y_in = g_stage[stage-1].y_reg;
      assign forward_in = g_stage[stage-1].forward_reg;
      assign angle_in = g_stage[stage-1].g_angle.angle_reg;
    end

    vps_phasor_rotate_pair #(
      .SHIFT (STEP)
    ) u_rotate (
      .forward_first  (forward_in),
      .forward_second (~angle_in[WIDTH-1]),
      .x_in           (x_in),
      .y_in           (y_in),
      .x_out          (x_next),
      .y_out          (y_next)
    );

    vps_phasor_angle #(
      .WIDTH      (WIDTH - 1),
      .ARCTANGENT (arctangent(STEP + 1))
    ) u_angle_even (
      .angle_in  (angle_in),
      .angle_out (angle_next)
    );

    assign forward_next = ~angle_next[WIDTH-2];

    always_ff @(posedge clk) begin
      quadrant_reg <= quadrant_in;
      x_reg <= x_next;
      y_reg <= y_next;
      forward_reg <= forward_next;
    end

    // the last stage needs only the direction of step 19
    if (stage < STAGES) begin : g_angle
      logic [WIDTH-3:0] angle_odd;
      logic [WIDTH-3:0] angle_reg;

      vps_phasor_angle #(
        .WIDTH      (WIDTH - 2),
        .ARCTANGENT (arctangent(STEP + 2))
      ) u_angle_odd (
        .angle_in  (angle_next),
        .angle_out (angle_odd)
      );

      always_ff @(posedge clk) begin
        angle_reg <= angle_odd;
      end
    end
  end

  // LAST ROTATION
  logic signed [21:0] x_last;
  logic signed [21:0] y_last;
  logic [1:0]         quadrant;
  logic signed [21:0] x_final;
  logic signed [21:0] y_final;

  vps_phasor_rotate #(
    .SHIFT (19)
  ) u_rotate_last (
    .forward (g_stage[STAGES].forward_reg),
    .x_in    (g_stage[STAGES].x_reg),
    .y_in    (g_stage[STAGES].y_reg),
    .x_out   (x_last),
    .y_out   (y_last)
  );

  always_ff @(posedge clk) begin
    quadrant <= g_stage[STAGES].quadrant_reg;
    x_final <= x_last;
    y_final <= y_last;
  end

  // QUADRANT, ROUNDING AND SATURATION
  logic               cosine_negate;
  logic               sine_negate;
  logic signed [21:0] cosine_value;
  logic signed [21:0] sine_value;

  assign cosine_value = quadrant[0] ? y_final : x_final;
  assign sine_value = quadrant[0] ? x_final : y_final;
  assign cosine_negate = quadrant[0] ^ quadrant[1];
  assign sine_negate = quadrant[1];

  always_ff @(posedge clk) begin
    cosine <= round_saturate(cosine_value, cosine_negate);
    sine <= round_saturate(sine_value, sine_negate);
  end

  // sat(rnd(+-value, 3), 18), with the negation folded into the rounding
  // offset (-v = ~v + 1), so only the carry out of the three low bits is added
  function automatic logic [17:0] round_saturate(input logic signed [21:0] value, input logic negate);
    logic        positive;
    logic [2:0]  offset;
    logic [2:0]  low;
    logic        carry;
    logic [18:0] rounded;
    positive = ~value[21] & (|value);
    if (negate) begin
      offset = positive ? 3'd4 : 3'd5;
    end else begin
      offset = value[21] ? 3'd3 : 3'd4;
    end
    low = value[2:0] ^ {3{negate}};
    carry = ({1'b0, low} + {1'b0, offset}) > 4'd7;
    rounded = (value[21:3] ^ {19{negate}}) + {18'd0, carry};
    if (rounded[18] != rounded[17]) begin
      return {rounded[18], {17{~rounded[18]}}};
    end
    return rounded[17:0];
  endfunction

endmodule
