// Bit-accurate reference model of the Garfish-PPC arithmetic.
package garfish_model_pkg;

  // TYPES
  typedef struct packed {
    int re;
    int im;
  } complex_t;

  typedef complex_t spectrum_t [256];
  typedef complex_t spectra_t [4][256];
  typedef int magnitudes_t [8];

  typedef struct packed {
    int peak_bin;
    int delay;
    int phase;
    int peak_mag;
    int exponent;
  } channel_result_t;

  typedef struct packed {
    int beam;
    int beam_bin;
    int angle;
    int magnitude;
  } spatial_result_t;

  // BASIC OPERATIONS
  function automatic int sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic longint round_shift(longint value, int shift);
    longint offset;
    offset = (shift > 0) ? (longint'(1) <<< (shift - 1)) : 0;
    return (value + offset) >>> shift;
  endfunction

  function automatic longint absolute(longint value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int mag(longint a, longint b);
    longint abs_a;
    longint abs_b;
    abs_a = absolute(a);
    abs_b = absolute(b);
    if (abs_a >= abs_b)
      return int'(abs_a + (abs_b >>> 1));
    return int'(abs_b + (abs_a >>> 1));
  endfunction

  function automatic int sign_extend(longint value, int bits);
    longint mask;
    longint low;
    mask = (longint'(1) <<< bits) - 1;
    low = value & mask;
    if (low >= (longint'(1) <<< (bits - 1)))
      low = low - (longint'(1) <<< bits);
    return int'(low);
  endfunction

  function automatic logic [31:0] to_word(complex_t value);
    logic [31:0] word;
    word[31:16] = value.re[15:0];
    word[15:0] = value.im[15:0];
    return word;
  endfunction

  function automatic complex_t from_word(logic [31:0] word);
    complex_t value;
    value.re = int'(signed'(word[31:16]));
    value.im = int'(signed'(word[15:0]));
    return value;
  endfunction

  function automatic int bitrev8(int index);
    int result;
    result = 0;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      if (index[bit_index])
        result[7 - bit_index] = 1'b1;
    return result;
  endfunction

  // Three-point interpolation of the delay and of the angle.
  function automatic int interpolate(longint left, longint centre, longint right);
    longint denominator;
    longint fraction;
    denominator = 2 * centre - left - right;
    if (denominator == 0)
      return 0;
    fraction = (128 * (right - left)) / denominator;
    if (fraction > 127)
      fraction = 127;
    if (fraction < -128)
      fraction = -128;
    return int'(fraction);
  endfunction

  // DECHIRP
  function automatic complex_t dechirp(logic [9:0] sample_i, logic [9:0] sample_q, logic [31:0] replica);
    longint i_value;
    longint q_value;
    longint replica_re;
    longint replica_im;
    complex_t product;
    i_value = longint'(signed'(sample_i));
    q_value = longint'(signed'(sample_q));
    replica_re = longint'(signed'(replica[31:16]));
    replica_im = longint'(signed'(replica[15:0]));
    product.re = sat16((i_value * replica_re + q_value * replica_im + 512) >>> 10);
    product.im = sat16((q_value * replica_re - i_value * replica_im + 512) >>> 10);
    return product;
  endfunction

  // Which parts of the product sat16 clamps, imaginary in bit 1 and real in bit 0.
  function automatic logic [1:0] dechirp_clipped(logic [9:0] sample_i, logic [9:0] sample_q, logic [31:0] replica);
    longint i_value;
    longint q_value;
    longint replica_re;
    longint replica_im;
    longint product_re;
    longint product_im;
    i_value = longint'(signed'(sample_i));
    q_value = longint'(signed'(sample_q));
    replica_re = longint'(signed'(replica[31:16]));
    replica_im = longint'(signed'(replica[15:0]));
    product_re = (i_value * replica_re + q_value * replica_im + 512) >>> 10;
    product_im = (q_value * replica_re - i_value * replica_im + 512) >>> 10;
    return {product_im != sat16(product_im), product_re != sat16(product_re)};
  endfunction

  // TWIDDLES
  localparam real PI = 3.14159265358979323846;

  function automatic int twiddle_re(int index);
    return int'($floor(16384.0 * $cos(2.0 * PI * index / 256.0) + 0.5));
  endfunction

  function automatic int twiddle_im(int index);
    return int'($floor(-16384.0 * $sin(2.0 * PI * index / 256.0) + 0.5));
  endfunction

  // BLOCK-FLOATING-POINT FFT
  function automatic int block_shift(spectrum_t points);
    int shift;
    shift = 0;
    for (int index = 0; index < 256; index++) begin
      if (points[index].re < -16384 || points[index].re > 16383 ||
          points[index].im < -16384 || points[index].im > 16383)
        return 2;
      if (points[index].re < -8192 || points[index].re > 8191 ||
          points[index].im < -8192 || points[index].im > 8191)
        shift = 1;
    end
    return shift;
  endfunction

  function automatic void fft(input spectrum_t samples, output spectrum_t spectrum, output int exponent);
    spectrum_t points;
    int shift;
    int span;
    int twiddle_index;
    longint x_re;
    longint x_im;
    longint y_re;
    longint y_im;
    longint d_re;
    longint d_im;
    longint w_re;
    longint w_im;

    points = samples;
    exponent = 0;
    for (int stage = 0; stage < 8; stage++) begin
      shift = block_shift(points);
      exponent += shift;
      span = 1 << (7 - stage);
      for (int p = 0; p < 256; p++) begin
        if ((p & span) == 0) begin
          x_re = points[p].re;
          x_im = points[p].im;
          y_re = points[p + span].re;
          y_im = points[p + span].im;
          d_re = x_re - y_re;
          d_im = x_im - y_im;
          twiddle_index = (p % span) << stage;
          w_re = twiddle_re(twiddle_index);
          w_im = twiddle_im(twiddle_index);
          points[p].re = sat16(round_shift(x_re + y_re, shift));
          points[p].im = sat16(round_shift(x_im + y_im, shift));
          points[p + span].re = sat16((d_re * w_re - d_im * w_im + (longint'(1) <<< (13 + shift))) >>> (14 + shift));
          points[p + span].im = sat16((d_re * w_im + d_im * w_re + (longint'(1) <<< (13 + shift))) >>> (14 + shift));
        end
      end
    end

    for (int k = 0; k < 256; k++)
      spectrum[k] = points[bitrev8(k)];
  endfunction

  // PEAK AND DELAY
  function automatic void find_peak(input spectrum_t spectrum, output int peak_bin, output int delay, output int peak_mag);
    int magnitude [256];
    int best;
    int fraction;
    best = 0;
    for (int k = 0; k < 256; k++) begin
      magnitude[k] = mag(spectrum[k].re, spectrum[k].im);
      if (magnitude[k] > magnitude[best])
        best = k;
    end
    fraction = interpolate(magnitude[(best + 255) % 256], magnitude[best], magnitude[(best + 1) % 256]);
    peak_bin = best;
    delay = (256 * best + fraction) & 16'hFFFF;
    peak_mag = (magnitude[best] > 65535) ? 65535 : magnitude[best];
  endfunction

  // CORDIC PHASE
  function automatic int cordic_step_angle(int iteration);
    return int'($floor($atan(2.0 ** (-iteration)) * 32768.0 / PI + 0.5));
  endfunction

  function automatic int cordic_phase(int value_re, int value_im);
    longint x;
    longint y;
    longint z;
    longint next_x;
    longint next_y;
    x = value_re;
    y = value_im;
    z = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 32768;
    end
    for (int iteration = 0; iteration < 14; iteration++) begin
      if (y >= 0) begin
        next_x = x + (y >>> iteration);
        next_y = y - (x >>> iteration);
        z = z + cordic_step_angle(iteration);
      end else begin
        next_x = x - (y >>> iteration);
        next_y = y + (x >>> iteration);
        z = z - cordic_step_angle(iteration);
      end
      x = sign_extend(next_x, 20);
      y = sign_extend(next_y, 20);
      z = sign_extend(z, 20);
    end
    return int'(z & 16'hFFFF);
  endfunction

  // CHANNEL RESULTS
  function automatic void channel(input spectrum_t samples, output spectrum_t spectrum, output channel_result_t result);
    int exponent;
    fft(samples, spectrum, exponent);
    find_peak(spectrum, result.peak_bin, result.delay, result.peak_mag);
    result.phase = cordic_phase(spectrum[result.peak_bin].re, spectrum[result.peak_bin].im);
    result.exponent = exponent;
  endfunction

  // SPATIAL TRANSFORM
  function automatic complex_t times_minus_j(complex_t value);
    complex_t result;
    result.re = value.im;
    result.im = -value.re;
    return result;
  endfunction

  function automatic complex_t rotate_eighth(complex_t value);
    complex_t result;
    result.re = int'(((longint'(value.re) + value.im) * 23170 + 16384) >>> 15);
    result.im = int'(((longint'(value.im) - value.re) * 23170 + 16384) >>> 15);
    return result;
  endfunction

  function automatic complex_t rotate(complex_t value, int step);
    complex_t result;
    result = step[0] ? rotate_eighth(value) : value;
    for (int turn = 0; turn < step / 2; turn++)
      result = times_minus_j(result);
    return result;
  endfunction

  function automatic void beams(input complex_t inputs [4], output magnitudes_t magnitudes);
    complex_t term;
    longint sum_re;
    longint sum_im;
    for (int m = 0; m < 8; m++) begin
      sum_re = 0;
      sum_im = 0;
      for (int c = 0; c < 4; c++) begin
        term = rotate(inputs[c], (c * m) % 8);
        sum_re += term.re;
        sum_im += term.im;
      end
      magnitudes[m] = mag(sum_re, sum_im);
    end
  endfunction

  function automatic void spatial(input spectra_t spectrum, input int exponents [4], input logic [3:0] included,
                                  output spatial_result_t result);
    int largest;
    int best_magnitude;
    complex_t inputs [4];
    magnitudes_t magnitudes;
    magnitudes_t kept;

    largest = 0;
    for (int c = 0; c < 4; c++)
      if (included[c] && exponents[c] > largest)
        largest = exponents[c];

    best_magnitude = -1;
    result.beam = 0;
    result.beam_bin = 0;
    kept = '{default: 0};
    for (int k = 0; k < 256; k++) begin
      for (int c = 0; c < 4; c++) begin
        if (included[c]) begin
          inputs[c].re = spectrum[c][k].re >>> (largest - exponents[c]);
          inputs[c].im = spectrum[c][k].im >>> (largest - exponents[c]);
        end else begin
          inputs[c] = '0;
        end
      end
      beams(inputs, magnitudes);
      for (int m = 0; m < 8; m++) begin
        if (magnitudes[m] > best_magnitude) begin
          best_magnitude = magnitudes[m];
          result.beam = m;
          result.beam_bin = k;
          kept = magnitudes;
        end
      end
    end
    result.magnitude = best_magnitude;
    result.angle = (256 * result.beam +
                    interpolate(kept[(result.beam + 7) % 8], kept[result.beam], kept[(result.beam + 1) % 8])) & 11'h7FF;
  endfunction

  // PULSE TIMING
  // Cycles are counted from cycle 0, the first cycle of the start pulse. The
  // bench turns its pin edges into the cycle from which each pop may be
  // decided; these functions give the counts that the chip reports.
  localparam int START_CYCLES = 8;
  localparam int DELIVERY_EDGES = 3;       // core edges from the first one after a FIFO write to the pop decision
  localparam int FIRST_SAMPLE_EDGE = 4;    // lane rising edge, after the start pulse reaches the lane, that takes the first I
  localparam int WRITE_EDGES = 2;          // lane rising edges from the I of a sample to its FIFO write
  localparam int RESULT_LATENCY = 551;     // from the 256th pop decision to the result, beyond the transform

  function automatic int transform_cycles(int units);
    return 8 * (256 / (2 * units) + 9);
  endfunction

  // ready[n] is the first cycle in which every included lane has delivered
  // sample n. Pop n waits for it, for the end of the start pulse and for pop n-1.
  function automatic void pop_cycles(input int ready [256], output int first_pop, output int last_pop);
    int pop;
    pop = START_CYCLES - 1;
    for (int n = 0; n < 256; n++) begin
      pop = (ready[n] > pop + 1) ? ready[n] : pop + 1;
      if (n == 0)
        first_pop = pop;
    end
    last_pop = pop;
  endfunction

  function automatic int capture_cycle_count(int first_pop, int last_pop);
    return last_pop - first_pop + 1;
  endfunction

  function automatic int pulse_cycle_count(int last_pop, int units);
    return last_pop + transform_cycles(units) + RESULT_LATENCY;
  endfunction

  // TIMEOUT is checked in each cycle from cycle 0 while the capture runs, so
  // the pulse aborts in cycle TIMEOUT unless its last pop came earlier.
  function automatic logic timed_out(int last_pop, int timeout);
    return last_pop >= timeout;
  endfunction

endpackage
