// Phase to Q1.17 phasor by quarter-turn fold and a 20-step CORDIC, the first steps from a table.
module vps_phasor (
  input  logic        clk,
  input  logic [19:0] phase,
  output logic [17:0] cosine,             // from the last stage registers through the rounding
  output logic [17:0] sine
);

  localparam int START_STEPS = 7;         // rotations taken from the table
  localparam int PAIRS = 6;               // rotations 8 to 19
  localparam int X_START = 636751;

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

  // Vector after the first START_STEPS rotations, for the directions in the
  // bits of pattern (bit i set for a forward step i).
  function automatic logic [41:0] start_vector(input int pattern);
    int x;
    int y;
    int x_next;
    x = X_START;
    y = 0;
    for (int step = 0; step < START_STEPS; step++) begin
      if (pattern[step]) begin
        x_next = x - (y >>> step);
        y = y + (x >>> step);
      end else begin
        x_next = x + (y >>> step);
        y = y - (x >>> step);
      end
      x = x_next;
    end
    return {21'(x), 21'(y)};
  endfunction

  // A pattern is reached when some remainder r in [-2^17, 2^17) gives all its
  // directions. Step i goes forward exactly when 16r is at least the angle
  // moved before it.
  function automatic logic reachable(input int pattern);
    int low;
    int high;
    int moved;
    low = -(1 << 17);
    high = (1 << 17) - 1;
    moved = 0;
    for (int step = 0; step < START_STEPS; step++) begin
      if (pattern[step]) begin
        if (moved >= 0) low = (low > (moved + 15) / 16) ? low : (moved + 15) / 16;
        else low = (low > moved / 16) ? low : moved / 16;
        moved = moved + int'(arctangent(step));
      end else begin
        if (moved > 0) high = (high < (moved - 1) / 16) ? high : (moved - 1) / 16;
        else high = (high < (moved - 16) / 16) ? high : (moved - 16) / 16;
        moved = moved - int'(arctangent(step));
      end
    end
    return low <= high;
  endfunction

  // FOLD AND FIRST ANGLE STEPS
  // The fold leaves 16r in [-2^21, 2^21), so step 0 goes forward exactly
  // when r >= 0 and step 1 always the other way.
  logic [1:0]  fold_quadrant;
  logic [21:0] fold_angle;
  logic [21:0] fold_angle_2;
  logic [20:0] fold_angle_3;
  logic [1:0]  quadrant_1;
  logic [2:0]  pattern_1;
  logic [20:0] angle_3;

  assign fold_quadrant = phase[19:18] + {1'b0, phase[17]};
  assign fold_angle = {~phase[17], phase[16:0], 4'b0000};

  vps_phasor_angle #(
    .WIDTH      (22),
    .ARCTANGENT (arctangent(1))
  ) u_angle_1 (
    .angle_in  ({fold_angle[21], fold_angle}),
    .angle_out (fold_angle_2)
  );

  vps_phasor_angle #(
    .WIDTH      (21),
    .ARCTANGENT (arctangent(2))
  ) u_angle_2 (
    .angle_in  (fold_angle_2),
    .angle_out (fold_angle_3)
  );

  always_ff @(posedge clk) begin
    quadrant_1 <= fold_quadrant;
    pattern_1 <= {~fold_angle_2[21], phase[17], ~phase[17]};
    angle_3 <= fold_angle_3;
  end

  // ANGLE STEPS 3 AND 4
  logic [19:0] angle_4;
  logic [18:0] angle_5_next;
  logic [1:0]  quadrant_2;
  logic [4:0]  pattern_2;
  logic [18:0] angle_5;

  vps_phasor_angle #(
    .WIDTH      (20),
    .ARCTANGENT (arctangent(3))
  ) u_angle_3 (
    .angle_in  (angle_3),
    .angle_out (angle_4)
  );

  vps_phasor_angle #(
    .WIDTH      (19),
    .ARCTANGENT (arctangent(4))
  ) u_angle_4 (
    .angle_in  (angle_4),
    .angle_out (angle_5_next)
  );

  always_ff @(posedge clk) begin
    quadrant_2 <= quadrant_1;
    pattern_2 <= {~angle_4[19], ~angle_3[20], pattern_1};
    angle_5 <= angle_5_next;
  end

  // ANGLE STEPS 5 AND 6, START VECTOR
  // The table is split on the last direction, which arrives one adder late.
  logic [17:0]        angle_6;
  logic [16:0]        angle_7_next;
  logic [5:0]         pattern_3;
  logic [41:0]        vector_early [2**(START_STEPS-1)];
  logic [41:0]        vector_late [2**(START_STEPS-1)];
  logic [1:0]         quadrant_3;
  logic [20:0]        x_7;
  logic signed [20:0] y_7;
  logic [16:0]        angle_7;

  vps_phasor_angle #(
    .WIDTH      (18),
    .ARCTANGENT (arctangent(5))
  ) u_angle_5 (
    .angle_in  (angle_5),
    .angle_out (angle_6)
  );

  vps_phasor_angle #(
    .WIDTH      (17),
    .ARCTANGENT (arctangent(6))
  ) u_angle_6 (
    .angle_in  (angle_6),
    .angle_out (angle_7_next)
  );

  assign pattern_3 = {~angle_5[18], pattern_2};

  for (genvar pattern = 0; pattern < 2 ** (START_STEPS - 1); pattern++) begin : g_start
    localparam int LATE = pattern + 2 ** (START_STEPS - 1);
    localparam bit EARLY_REACHED = reachable(pattern);
    localparam bit LATE_REACHED = reachable(LATE);
    localparam logic [41:0] EARLY_VECTOR = start_vector(pattern);
    localparam logic [41:0] LATE_VECTOR = start_vector(LATE);
    assign vector_early[pattern] = EARLY_REACHED ? EARLY_VECTOR : 'x;
    assign vector_late[pattern] = LATE_REACHED ? LATE_VECTOR : 'x;
  end

  always_ff @(posedge clk) begin
    quadrant_3 <= quadrant_2;
    {x_7, y_7} <= angle_6[17] ? vector_early[pattern_3] : vector_late[pattern_3];
    angle_7 <= angle_7_next;
  end

  // ROTATION 7
  logic [20:0]        x_8_next;
  logic signed [20:0] y_8_next;
  logic [15:0]        angle_8;
  logic [14:0]        angle_9_next;
  logic [1:0]         quadrant_4;
  logic [20:0]        x_8;
  logic signed [20:0] y_8;
  logic               forward_8;
  logic [14:0]        angle_9;

  vps_phasor_rotate #(
    .SHIFT (START_STEPS)
  ) u_rotate_7 (
    .forward (~angle_7[16]),
    .x_in    (x_7),
    .y_in    (y_7),
    .x_out   (x_8_next),
    .y_out   (y_8_next)
  );

  vps_phasor_angle #(
    .WIDTH      (16),
    .ARCTANGENT (arctangent(7))
  ) u_angle_7 (
    .angle_in  (angle_7),
    .angle_out (angle_8)
  );

  vps_phasor_angle #(
    .WIDTH      (15),
    .ARCTANGENT (arctangent(8))
  ) u_angle_8 (
    .angle_in  (angle_8),
    .angle_out (angle_9_next)
  );

  always_ff @(posedge clk) begin
    quadrant_4 <= quadrant_3;
    x_8 <= x_8_next;
    y_8 <= y_8_next;
    forward_8 <= ~angle_8[15];
    angle_9 <= angle_9_next;
  end

  // ROTATION PAIRS
  // Pair s rotates by steps 2s+8 and 2s+9 and moves the angle by steps 2s+9
  // and 2s+10. The angle runs one step ahead of the vector, so every rotation
  // takes its direction from a register.
  for (genvar stage = 0; stage < PAIRS; stage++) begin : g_pair
    localparam int STEP = 2 * stage + START_STEPS + 1;
    localparam int WIDTH = 23 - STEP;
    logic [1:0]         quadrant_in;
    logic [20:0]        x_in;
    logic signed [20:0] y_in;
    logic               forward_in;
    logic [WIDTH-1:0]   angle_in;
    logic [20:0]        x_next;
    logic signed [20:0] y_next;
    logic [1:0]         quadrant_reg;
    logic [20:0]        x_reg;
    logic signed [20:0] y_reg;

    if (stage == 0) begin : g_first
      assign quadrant_in = quadrant_4;
      assign x_in = x_8;
      assign y_in = y_8;
      assign forward_in = forward_8;
      assign angle_in = angle_9;
    end else begin : g_chain
      assign quadrant_in = g_pair[stage-1].quadrant_reg;
      assign x_in = g_pair[stage-1].x_reg;
      assign y_in = g_pair[stage-1].y_reg;
      assign forward_in = g_pair[stage-1].g_angle.forward_reg;
      assign angle_in = g_pair[stage-1].g_angle.angle_reg;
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

    always_ff @(posedge clk) begin
      quadrant_reg <= quadrant_in;
      x_reg <= x_next;
      y_reg <= y_next;
    end

    // the last pair takes both directions from the stage before it
    if (stage < PAIRS - 1) begin : g_angle
      logic [WIDTH-2:0] angle_even;
      logic [WIDTH-3:0] angle_odd;
      logic             forward_reg;
      logic [WIDTH-3:0] angle_reg;

      vps_phasor_angle #(
        .WIDTH      (WIDTH - 1),
        .ARCTANGENT (arctangent(STEP + 1))
      ) u_angle_even (
        .angle_in  (angle_in),
        .angle_out (angle_even)
      );

      vps_phasor_angle #(
        .WIDTH      (WIDTH - 2),
        .ARCTANGENT (arctangent(STEP + 2))
      ) u_angle_odd (
        .angle_in  (angle_even),
        .angle_out (angle_odd)
      );

      always_ff @(posedge clk) begin
        forward_reg <= ~angle_even[WIDTH-2];
        angle_reg <= angle_odd;
      end
    end
  end

  // QUADRANT, ROUNDING AND SATURATION
  logic [1:0]         quadrant;
  logic [20:0]        x_final;
  logic signed [20:0] y_final;
  logic               cosine_negate;
  logic               sine_negate;
  logic signed [21:0] cosine_value;
  logic signed [21:0] sine_value;

  assign quadrant = g_pair[PAIRS-1].quadrant_reg;
  assign x_final = g_pair[PAIRS-1].x_reg;
  assign y_final = g_pair[PAIRS-1].y_reg;
  assign cosine_value = quadrant[0] ? 22'(y_final) : {1'b0, x_final};
  assign sine_value = quadrant[0] ? {1'b0, x_final} : 22'(y_final);
  assign cosine_negate = quadrant[0] ^ quadrant[1];
  assign sine_negate = quadrant[1];

  assign cosine = round_saturate(cosine_value, cosine_negate);
  assign sine = round_saturate(sine_value, sine_negate);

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
