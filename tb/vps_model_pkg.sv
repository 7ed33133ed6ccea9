package vps_model_pkg;

  import vps_pkg::*;

  typedef logic signed [127:0] wide_t;

  typedef struct packed {
    int re;
    int im;
  } complex_t;

  // CORDIC CONSTANTS
  localparam int CORDIC_STEPS = 20;
  localparam int CORDIC_START = 636751;
  localparam int CORDIC_ANGLE [CORDIC_STEPS] = '{
    2097152, 1238021, 654136, 332050, 166669,
    83416, 41718, 20860, 10430, 5215,
    2608, 1304, 652, 326, 163,
    81, 41, 20, 10, 5
  };

  // REQUANTIZATION
  function automatic wide_t rnd(wide_t x, int k);
    wide_t magnitude;
    wide_t half;
    if (k <= 0)
      return x;
    half = wide_t'(1) <<< (k - 1);
    magnitude = (x < 0) ? -x : x;
    magnitude = (magnitude + half) >>> k;
    return (x < 0) ? -magnitude : magnitude;
  endfunction

  function automatic wide_t sat(wide_t x, int n);
    wide_t top;
    wide_t bottom;
    top = (wide_t'(1) <<< (n - 1)) - 1;
    bottom = -(wide_t'(1) <<< (n - 1));
    if (x > top)
      return top;
    if (x < bottom)
      return bottom;
    return x;
  endfunction

  function automatic int wrap20(wide_t x);
    return int'(x[PHASE_BITS-1:0]);
  endfunction

  function automatic int field(logic [127:0] entry, int low, int width);
    logic [127:0] bits;
    bits = (entry >> low) & ((128'd1 << width) - 1);
    if (bits[width-1])
      bits = bits | ~((128'd1 << width) - 1);
    return int'(bits[31:0]);
  endfunction

  // PHASOR
  function automatic complex_t phasor(int phase);
    int quadrant;
    int rest;
    int x;
    int y;
    int z;
    int x_next;
    int y_next;
    int c;
    int s;
    complex_t result;

    phase = phase & ((1 << PHASE_BITS) - 1);
    quadrant = ((phase + (1 << 17)) >> 18) % 4;
    rest = (phase - quadrant * (1 << 18)) & ((1 << PHASE_BITS) - 1);
    if (rest >= (1 << 19))
      rest = rest - (1 << PHASE_BITS);

    x = CORDIC_START;
    y = 0;
    z = rest * 16;
    for (int i = 0; i < CORDIC_STEPS; i++) begin
      if (z >= 0) begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        z = z - CORDIC_ANGLE[i];
      end else begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        z = z + CORDIC_ANGLE[i];
      end
      x = x_next;
      y = y_next;
    end

    case (quadrant)
      0: begin c = x; s = y; end
      1: begin c = -y; s = x; end
      2: begin c = -x; s = -y; end
      default: begin c = y; s = -x; end
    endcase
    result.re = int'(sat(rnd(wide_t'(c), 3), PHASOR_BITS));
    result.im = int'(sat(rnd(wide_t'(s), 3), PHASOR_BITS));
    return result;
  endfunction

  // COMPLEX PRODUCTS
  function automatic complex_t cmul(complex_t x, complex_t y);
    wide_t x_re;
    wide_t x_im;
    wide_t y_re;
    wide_t y_im;
    complex_t result;
    x_re = wide_t'(x.re);
    x_im = wide_t'(x.im);
    y_re = wide_t'(y.re);
    y_im = wide_t'(y.im);
    result.re = int'(sat(rnd(x_re * y_re - x_im * y_im, 17), PHASOR_BITS));
    result.im = int'(sat(rnd(x_re * y_im + x_im * y_re, 17), PHASOR_BITS));
    return result;
  endfunction

  function automatic complex_t gain_product(complex_t gain_p, complex_t gain_q);
    wide_t a;
    wide_t b;
    wide_t c;
    wide_t d;
    complex_t result;
    a = wide_t'(gain_p.re);
    b = wide_t'(gain_p.im);
    c = wide_t'(gain_q.re);
    d = wide_t'(gain_q.im);
    result.re = int'(sat(rnd(a * c + b * d, 17), PHASOR_BITS));
    result.im = int'(sat(rnd(b * c - a * d, 17), PHASOR_BITS));
    return result;
  endfunction

  // TABLE FIELDS
  function automatic complex_t gain_entry(logic [127:0] entry);
    complex_t result;
    result.re = field(entry, 0, PHASOR_BITS);
    result.im = field(entry, 18, PHASOR_BITS);
    return result;
  endfunction

  function automatic int antenna_p(logic [127:0] baseline);
    return int'(baseline[103:96]);
  endfunction

  function automatic int antenna_q(logic [127:0] baseline);
    return int'(baseline[111:104]);
  endfunction

  // FEEDER
  function automatic wide_t phase_distance(logic [127:0] baseline, logic [127:0] source);
    wide_t u;
    wide_t v;
    wide_t w;
    wide_t l;
    wide_t m;
    wide_t n1;
    u = wide_t'(field(baseline, 0, UVW_BITS));
    v = wide_t'(field(baseline, 32, UVW_BITS));
    w = wide_t'(field(baseline, 64, UVW_BITS));
    l = wide_t'(field(source, 0, LMN_BITS));
    m = wide_t'(field(source, 20, LMN_BITS));
    n1 = wide_t'(field(source, 40, LMN_BITS));
    return u * l + v * m + w * n1;
  endfunction

  function automatic void feeder_phases(input logic [127:0] baseline, input logic [127:0] source,
                                        input logic [RHO_BITS-1:0] rho, output int phi0, output int dphi);
    wide_t distance;
    wide_t ratio;
    distance = phase_distance(baseline, source);
    ratio = wide_t'({104'd0, rho});
    phi0 = wrap20(rnd(distance, 7));
    dphi = wrap20(rnd(distance * ratio, 31));
  endfunction

  function automatic logic [OP_BITS-1:0] pack_word(complex_t start, complex_t step, int flux,
                                                   complex_t gain, bit first, bit last);
    logic [OP_BITS-1:0] word;
    word = '0;
    word[OP_P0_RE +: PHASOR_BITS] = start.re[PHASOR_BITS-1:0];
    word[OP_P0_IM +: PHASOR_BITS] = start.im[PHASOR_BITS-1:0];
    word[OP_STEP_RE +: PHASOR_BITS] = step.re[PHASOR_BITS-1:0];
    word[OP_STEP_IM +: PHASOR_BITS] = step.im[PHASOR_BITS-1:0];
    word[OP_FLUX +: FLUX_BITS] = flux[FLUX_BITS-1:0];
    if (last) begin
      word[OP_GAIN_RE +: PHASOR_BITS] = gain.re[PHASOR_BITS-1:0];
      word[OP_GAIN_IM +: PHASOR_BITS] = gain.im[PHASOR_BITS-1:0];
    end
    word[OP_FIRST] = first;
    word[OP_LAST] = last;
    return word;
  endfunction

  function automatic logic [OP_BITS-1:0] operand_word(logic [127:0] baseline, logic [127:0] source,
                                                      logic [RHO_BITS-1:0] rho, complex_t gain,
                                                      bit first, bit last);
    int phi0;
    int dphi;
    feeder_phases(baseline, source, rho, phi0, dphi);
    return pack_word(phasor(phi0), phasor(dphi), int'(source[77:60]), gain, first, last);
  endfunction

  function automatic logic [OP_BITS-1:0] padding_word(complex_t gain, bit first, bit last);
    return pack_word('0, '0, 0, gain, first, last);
  endfunction

  // TILE
  function automatic void tile_sums(input logic [OP_BITS-1:0] words [256], input int count,
                                    output longint sum_re [CHANNELS], output longint sum_im [CHANNELS]);
    complex_t phase;
    complex_t step;
    wide_t flux;

    for (int c = 0; c < CHANNELS; c++) begin
      sum_re[c] = 0;
      sum_im[c] = 0;
    end

    for (int k = 0; k < count; k++) begin
      phase.re = field(words[k], OP_P0_RE, PHASOR_BITS);
      phase.im = field(words[k], OP_P0_IM, PHASOR_BITS);
      step.re = field(words[k], OP_STEP_RE, PHASOR_BITS);
      step.im = field(words[k], OP_STEP_IM, PHASOR_BITS);
      flux = wide_t'({110'd0, words[k][OP_FLUX +: FLUX_BITS]});
      for (int c = 0; c < CHANNELS; c++) begin
        sum_re[c] = sum_re[c] + longint'(rnd(wide_t'(phase.re) * flux, 13));
        sum_im[c] = sum_im[c] + longint'(rnd(wide_t'(phase.im) * flux, 13));
        phase = cmul(phase, step);
      end
    end
  endfunction

  // Exact value of pred before the rounding, real part then imaginary part.
  function automatic void gain_products(input longint sum_re, input longint sum_im, input complex_t gain,
                                        output wide_t product_re, output wide_t product_im);
    product_re = wide_t'(sum_re) * wide_t'(gain.re) - wide_t'(sum_im) * wide_t'(gain.im);
    product_im = wide_t'(sum_re) * wide_t'(gain.im) + wide_t'(sum_im) * wide_t'(gain.re);
  endfunction

  function automatic void tile_residuals(input logic [OP_BITS-1:0] words [256], input int count,
                                         input logic [47:0] vis [CHANNELS],
                                         output logic [47:0] residual [CHANNELS]);
    longint sum_re [CHANNELS];
    longint sum_im [CHANNELS];
    complex_t gain;
    wide_t product_re;
    wide_t product_im;
    wide_t out_re;
    wide_t out_im;

    gain = '0;
    for (int k = 0; k < count; k++) begin
      if (words[k][OP_LAST]) begin
        gain.re = field(words[k], OP_GAIN_RE, PHASOR_BITS);
        gain.im = field(words[k], OP_GAIN_IM, PHASOR_BITS);
      end
    end
    tile_sums(words, count, sum_re, sum_im);

    for (int c = 0; c < CHANNELS; c++) begin
      gain_products(sum_re[c], sum_im[c], gain, product_re, product_im);
      out_re = sat(wide_t'(field({80'd0, vis[c]}, 0, VIS_BITS)) - rnd(product_re, 21), VIS_BITS);
      out_im = sat(wide_t'(field({80'd0, vis[c]}, 24, VIS_BITS)) - rnd(product_im, 21), VIS_BITS);
      residual[c] = {out_im[VIS_BITS-1:0], out_re[VIS_BITS-1:0]};
    end
  endfunction

  // ONE BASELINE
  function automatic void baseline_words(input logic [127:0] baseline, input complex_t gain,
                                         input logic [127:0] sources [256], input int source_count,
                                         input logic [RHO_BITS-1:0] rho,
                                         output logic [OP_BITS-1:0] words [256], output int count);
    int groups;
    bit first;
    bit last;

    groups = (source_count + 3) / 4;
    count = groups * 4;
    for (int k = 0; k < count; k++) begin
      first = (k / 4 == 0);
      last = (k / 4 == groups - 1);
      if (k < source_count)
        words[k] = operand_word(baseline, sources[k], rho, gain, first, last);
      else
        words[k] = padding_word(gain, first, last);
    end
  endfunction

  function automatic void baseline_residuals(input logic [127:0] baseline, input logic [127:0] gain_p,
                                             input logic [127:0] gain_q, input logic [127:0] sources [256],
                                             input int source_count, input logic [RHO_BITS-1:0] rho,
                                             input logic [47:0] vis [CHANNELS],
                                             output logic [47:0] residual [CHANNELS]);
    logic [OP_BITS-1:0] words [256];
    int count;
    baseline_words(baseline, gain_product(gain_entry(gain_p), gain_entry(gain_q)), sources, source_count, rho,
                   words, count);
    tile_residuals(words, count, vis, residual);
  endfunction

endpackage
