// Self-test of the reference model against hand-worked values.
module model_tb;
  import garfish_model_pkg::*;

  int failures = 0;

  task automatic check(string name, longint actual, longint expected);
    if (actual !== expected) begin
      $display("FAIL %s: got %0d, expected %0d", name, actual, expected);
      failures++;
    end
  endtask

  initial begin
    spectrum_t samples;
    spectrum_t spectrum;
    spectra_t channels;
    channel_result_t result;
    spatial_result_t beam;
    complex_t value;
    complex_t inputs [4];
    magnitudes_t magnitudes;
    int exponent;
    int exponents [4];

    // BASIC OPERATIONS
    check("sat16 high", sat16(40000), 32767);
    check("sat16 low", sat16(-40000), -32768);
    check("mag 3 4", mag(3, 4), 5);
    check("mag -32768 0", mag(-32768, 0), 32768);
    check("mag -5 2", mag(-5, 2), 6);
    check("round_shift -3 1", round_shift(-3, 1), -1);
    check("round_shift 5 2", round_shift(5, 2), 1);
    check("bitrev8 1", bitrev8(1), 128);
    check("bitrev8 6", bitrev8(6), 96);
    check("interpolate equal sides", interpolate(10, 20, 10), 0);
    check("interpolate right equal", interpolate(0, 20, 20), 127);
    check("interpolate flat", interpolate(20, 20, 20), 0);
    check("interpolate left", interpolate(15, 20, 5), -64);

    // DECHIRP
    value = dechirp(10'd100, -10'sd50, {16'd16384, 16'd0});
    check("dechirp re", value.re, 1600);
    check("dechirp im", value.im, -800);
    value = dechirp(-10'sd512, -10'sd512, 32'h8000_8000);
    check("dechirp saturated re", value.re, 32767);
    check("dechirp saturated im", value.im, 0);
    check("dechirp clipped re", dechirp_clipped(-10'sd512, -10'sd512, 32'h8000_8000), 2'b01);
    value = dechirp(-10'sd512, -10'sd512, 32'h8000_7FFF);
    check("dechirp second saturated re", value.re, 1);
    check("dechirp second saturated im", value.im, 32767);
    check("dechirp clipped im", dechirp_clipped(-10'sd512, -10'sd512, 32'h8000_7FFF), 2'b10);
    check("dechirp not clipped", dechirp_clipped(10'sd511, 10'sd511, 32'h8000_8000), 2'b00);

    // TWIDDLES AND CORDIC ANGLES
    check("w_re 0", twiddle_re(0), 16384);
    check("w_im 0", twiddle_im(0), 0);
    check("w_re 32", twiddle_re(32), 11585);
    check("w_im 32", twiddle_im(32), -11585);
    check("w_re 64", twiddle_re(64), 0);
    check("w_im 64", twiddle_im(64), -16384);
    check("w_im 1", twiddle_im(1), -402);
    check("A 0", cordic_step_angle(0), 8192);
    check("A 1", cordic_step_angle(1), 4836);
    check("A 7", cordic_step_angle(7), 81);
    check("A 12", cordic_step_angle(12), 3);
    check("A 13", cordic_step_angle(13), 1);

    // FFT OF AN IMPULSE
    samples = '{default: '0};
    samples[0] = '{re: 1000, im: 0};
    fft(samples, spectrum, exponent);
    check("impulse exponent", exponent, 0);
    for (int k = 0; k < 256; k++) begin
      check($sformatf("impulse bin %0d re", k), spectrum[k].re, 1000);
      check($sformatf("impulse bin %0d im", k), spectrum[k].im, 0);
    end

    // FFT OF A CONSTANT
    // Stages 4 to 7 each shift by one, so X[0] = 256000 / 2^4.
    samples = '{default: '{re: 1000, im: 0}};
    channel(samples, spectrum, result);
    check("constant exponent", result.exponent, 4);
    check("constant bin 0 re", spectrum[0].re, 16000);
    check("constant bin 0 im", spectrum[0].im, 0);
    for (int k = 1; k < 256; k++)
      check($sformatf("constant bin %0d", k), mag(spectrum[k].re, spectrum[k].im), 0);
    check("constant peak", result.peak_bin, 0);
    check("constant delay", result.delay, 0);
    check("constant peak_mag", result.peak_mag, 16000);

    // FFT OF A TONE ON BIN 5
    for (int n = 0; n < 256; n++) begin
      samples[n].re = int'($floor(4000.0 * $cos(2.0 * PI * 5 * n / 256.0) + 0.5));
      samples[n].im = int'($floor(4000.0 * $sin(2.0 * PI * 5 * n / 256.0) + 0.5));
    end
    channel(samples, spectrum, result);
    check("tone peak", result.peak_bin, 5);
    check("tone delay", result.delay, 1280);
    check("tone exponent", result.exponent, 6);

    // CORDIC AT KNOWN ANGLES
    // Fourteen iterations leave a residue of a few steps at each axis.
    check("phase 0", cordic_phase(1000, 0), 11);
    check("phase pi/2", cordic_phase(0, 1000), 16391);
    check("phase pi", cordic_phase(-1000, 0), 32779);
    check("phase -pi/2", cordic_phase(0, -1000), 49163);
    check("phase pi/4", cordic_phase(1000, 1000), 8189);
    check("phase -3pi/4", cordic_phase(-1000, -1000), 40957);
    check("phase full scale", cordic_phase(-32768, -32768), 40959);

    // SPATIAL ROTATIONS
    value = rotate_eighth('{re: 16384, im: 0});
    check("H re", value.re, 11585);
    check("H im", value.im, -11585);
    value = rotate_eighth('{re: -32768, im: -32768});
    check("H full scale re", value.re, -46340);
    check("H full scale im", value.im, 0);
    value = rotate('{re: 1000, im: 0}, 6);
    check("R q6 re", value.re, 0);
    check("R q6 im", value.im, 1000);

    // A PLANE WAVE ON BEAM 6
    inputs[0] = '{re: 1000, im: 0};
    inputs[1] = '{re: 0, im: -1000};
    inputs[2] = '{re: -1000, im: 0};
    inputs[3] = '{re: 0, im: 1000};
    beams(inputs, magnitudes);
    check("beam 6", magnitudes[6], 4000);
    check("beam 0", magnitudes[0], 0);
    check("beam 5", magnitudes[5], 2914);
    check("beam 7", magnitudes[7], 2914);

    // The wave sits in bin 9; channel 2 has exponent 3 and the others 1,
    // so channels 0, 1 and 3 enter shifted right by 2.
    channels = '{default: '{default: '0}};
    channels[0][9] = '{re: 4000, im: 0};
    channels[1][9] = '{re: 0, im: -4000};
    channels[2][9] = '{re: -1000, im: 0};
    channels[3][9] = '{re: 0, im: 4003};
    exponents = '{1, 1, 3, 1};
    spatial(channels, exponents, 4'b1111, beam);
    check("spatial beam", beam.beam, 6);
    check("spatial bin", beam.beam_bin, 9);
    check("spatial angle", beam.angle, 1536);
    check("spatial magnitude", beam.magnitude, 4000);

    // With channel 2 left out the largest exponent is 1, so nothing shifts.
    spatial(channels, exponents, 4'b1011, beam);
    check("excluded beam", beam.beam, 6);
    check("excluded magnitude", beam.magnitude, 12003);

    if (failures == 0)
      $display("MODEL PASS");
    else
      $display("MODEL FAIL: %0d checks", failures);
    $finish;
  end

endmodule
