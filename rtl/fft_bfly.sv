// Radix-2 decimation-in-frequency butterfly with a block-floating-point shift.
module fft_bfly (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,         // pipeline clock enable
  input  logic [1:0]  shift,          // k of the running stage
  input  logic        rotate,         // multiply the difference by -j, with pair
  input  logic [63:0] pair,           // {x, y}, each {re, im}
  input  logic [47:0] twiddle,        // {w_re, w_im - w_re, w_re + w_im}, a cycle after pair
  output logic [31:0] sum_point,      // a, for point p
  output logic [31:0] rotated_point,  // b, for point p + span
  output logic        over_half,      // a part lies outside [-16384, 16383]
  output logic        over_quarter    // a part lies outside [-8192, 8191]
);

  logic pipe_clk;

  clock_gate u_pipe_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(test_mode),
    .gated_clk  (pipe_clk)
  );

  function automatic logic [15:0] sat16(input logic signed [31:0] value);
    if (value > 32'sd32767) begin
      sat16 = 16'h7FFF;
    end else if (value < -32'sd32768) begin
      sat16 = 16'h8000;
    end else begin
      sat16 = value[15:0];
    end
  endfunction

  // SUM AND DIFFERENCE
  // With rotate the difference becomes (d_im, -d_re), which stands in for
  // the twiddle w[m + 64] = -j w[m].
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic signed [15:0] y_re;
  logic signed [15:0] y_im;
  logic signed [15:0] first_plus;
  logic signed [15:0] first_minus;
  logic signed [15:0] second_plus;
  logic signed [15:0] second_minus;

  always_comb begin
    x_re = pair[63:48];
    x_im = pair[47:32];
    y_re = pair[31:16];
    y_im = pair[15:0];
    if (rotate) begin
      first_plus = x_im;
      first_minus = y_im;
      second_plus = y_re;
      second_minus = x_re;
    end else begin
      first_plus = x_re;
      first_minus = y_re;
      second_plus = x_im;
      second_minus = y_im;
    end
  end

  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] diff_re;
  logic signed [16:0] diff_im;
  logic signed [17:0] diff_sum;

  always_ff @(posedge pipe_clk) begin
    sum_re <= x_re + y_re;
    sum_im <= x_im + y_im;
    diff_re <= first_plus - first_minus;
    diff_im <= second_plus - second_minus;
    diff_sum <= 18'(first_plus) + 18'(second_plus) - 18'(first_minus) - 18'(second_minus);
  end

  // SCALED SUM
  logic signed [17:0] sum_bias;
  logic signed [17:0] sum_re_rounded;
  logic signed [17:0] sum_im_rounded;

  always_comb begin
    case (shift)
      2'd1:    sum_bias = 18'sd1;
      2'd2:    sum_bias = 18'sd2;
      default: sum_bias = 18'sd0;
    endcase
    sum_re_rounded = (sum_re + sum_bias) >>> shift;
    sum_im_rounded = (sum_im + sum_bias) >>> shift;
  end

  // PARTIAL PRODUCTS
  // The complex product takes three real products:
  //   re = w_re (d_re + d_im) - d_im (w_re + w_im)
  //   im = w_re (d_re + d_im) + d_re (w_im - w_re)
  // Each is split at bit 8 of its twiddle term (signed high byte, unsigned
  // low byte), so that the multiply spans two register stages.
  logic signed [15:0] w_re;
  logic signed [15:0] w_difference;
  logic signed [15:0] w_sum;

  always_comb begin
    w_re = twiddle[47:32];
    w_difference = twiddle[31:16];
    w_sum = twiddle[15:0];
  end

  logic signed [25:0] common_high;
  logic signed [25:0] common_low;
  logic signed [24:0] imaginary_high;
  logic signed [24:0] imaginary_low;
  logic signed [24:0] real_high;
  logic signed [24:0] real_low;
  logic [31:0]        sum_delay_1;

  always_ff @(posedge pipe_clk) begin
    common_high <= diff_sum * $signed(w_re[15:8]);
    common_low <= diff_sum * $signed({1'b0, w_re[7:0]});
    imaginary_high <= diff_re * $signed(w_difference[15:8]);
    imaginary_low <= diff_re * $signed({1'b0, w_difference[7:0]});
    real_high <= diff_im * $signed(w_sum[15:8]);
    real_low <= diff_im * $signed({1'b0, w_sum[7:0]});
    sum_delay_1 <= {sat16(32'(sum_re_rounded)), sat16(32'(sum_im_rounded))};
  end

  // ROTATED DIFFERENCE
  // Both sums fit in 32 bits (|d| |w| + 2^15 < 2^31), so the wider
  // intermediate terms are cut at the register.
  logic signed [34:0] product_bias;
  logic signed [31:0] rotated_re;
  logic signed [31:0] rotated_im;
  logic [31:0]        sum_delay_2;

  always_comb begin
    case (shift)
      2'd1:    product_bias = 35'sd16384;
      2'd2:    product_bias = 35'sd32768;
      default: product_bias = 35'sd8192;
    endcase
  end

  always_ff @(posedge pipe_clk) begin
    rotated_re <= 32'((35'(common_high) - 35'(real_high)) * 35'sd256 + 35'(common_low) - 35'(real_low) + product_bias);
    rotated_im <= 32'((35'(common_high) + 35'(imaginary_high)) * 35'sd256 + 35'(common_low) + 35'(imaginary_low) + product_bias);
    sum_delay_2 <= sum_delay_1;
  end

  // SHIFT AND SATURATE
  logic [4:0]  product_shift;
  logic [31:0] rotated_delay;
  logic [31:0] sum_delay_3;

  always_comb begin
    product_shift = 5'd14 + 5'(shift);
  end

  always_ff @(posedge pipe_clk) begin
    rotated_delay <= {sat16(rotated_re >>> product_shift), sat16(rotated_im >>> product_shift)};
    sum_delay_3 <= sum_delay_2;
  end

  // OUTPUT REGISTERS
  always_ff @(posedge pipe_clk) begin
    rotated_point <= rotated_delay;
    sum_point <= sum_delay_3;
  end

  // RANGE OF THE OUTPUTS
  logic [3:0] part_half;
  logic [3:0] part_quarter;

  always_comb begin
    part_half[0] = sum_point[31] ^ sum_point[30];
    part_half[1] = sum_point[15] ^ sum_point[14];
    part_half[2] = rotated_point[31] ^ rotated_point[30];
    part_half[3] = rotated_point[15] ^ rotated_point[14];
    part_quarter[0] = sum_point[31] ^ sum_point[29];
    part_quarter[1] = sum_point[15] ^ sum_point[13];
    part_quarter[2] = rotated_point[31] ^ rotated_point[29];
    part_quarter[3] = rotated_point[15] ^ rotated_point[13];
    over_half = |part_half;
    over_quarter = |(part_half | part_quarter);
  end

endmodule
