// Spatial transform: aligns one bin of the four channels, forms eight beams and keeps the strongest.
module spatial_fft (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,

  // SETTINGS OF THE PULSE
  input  logic             start,               // one cycle, at least two cycles before the first vector
  input  logic [3:0]       included,
  input  logic [3:0][3:0]  exponents,           // block exponents from the partition ports

  // VECTORS
  input  logic             vector_valid,
  input  logic [7:0]       vector_bin,          // 0 to 255 in order
  input  logic [3:0][31:0] vector_data,         // {re, im} per channel

  // STRONGEST BEAM
  output logic             best_valid,          // one cycle, after bin 255
  output logic [7:0]       best_bin,
  output logic [2:0]       best_beam,
  output logic [7:0][18:0] best_magnitudes      // the eight beam magnitudes of best_bin
);

  localparam int BEAMS = 8;
  localparam int BEAM_BITS = 19;
  localparam int MAG_BITS = 19;
  localparam logic signed [15:0] HALF_ROOT_TWO = 16'sd23170;

  // Rotation by q eighths of a turn (clockwise) of a channel value v, with h
  // the value already rotated by one eighth.
  function automatic logic signed [BEAM_BITS-1:0] rotate_re(
    input int                      q,
    input logic signed [16:0]      v_re,
    input logic signed [16:0]      v_im,
    input logic signed [16:0]      h_re,
    input logic signed [16:0]      h_im
  );
    logic signed [BEAM_BITS-1:0] result;
    case (q)
      0: result = BEAM_BITS'(v_re);
      1: result = BEAM_BITS'(h_re);
      2: result = BEAM_BITS'(v_im);
      3: result = BEAM_BITS'(h_im);
      4: result = -BEAM_BITS'(v_re);
      5: result = -BEAM_BITS'(h_re);
      6: result = -BEAM_BITS'(v_im);
      default: result = -BEAM_BITS'(h_im);
    endcase
    return result;
  endfunction

  function automatic logic signed [BEAM_BITS-1:0] rotate_im(
    input int                      q,
    input logic signed [16:0]      v_re,
    input logic signed [16:0]      v_im,
    input logic signed [16:0]      h_re,
    input logic signed [16:0]      h_im
  );
    logic signed [BEAM_BITS-1:0] result;
    case (q)
      0: result = BEAM_BITS'(v_im);
      1: result = BEAM_BITS'(h_im);
      2: result = -BEAM_BITS'(v_re);
      3: result = -BEAM_BITS'(h_re);
      4: result = -BEAM_BITS'(v_im);
      5: result = -BEAM_BITS'(h_im);
      6: result = BEAM_BITS'(v_re);
      default: result = BEAM_BITS'(h_re);
    endcase
    return result;
  endfunction

  // EXPONENT ALIGNMENT
  logic [3:0][3:0] exponent_seen;
  logic [3:0]      largest_exponent;
  logic [3:0][3:0] shift;
  logic [3:0]      keep;

  always_ff @(posedge clk) begin
    exponent_seen <= exponents;
  end

  always_comb begin
    largest_exponent = '0;
    for (int channel = 0; channel < 4; channel++) begin
      if (included[channel] && exponent_seen[channel] > largest_exponent) begin
        largest_exponent = exponent_seen[channel];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
      keep <= '0;
    end else if (start) begin
      keep <= included;
      for (int channel = 0; channel < 4; channel++) begin
        shift[channel] <= largest_exponent - exponent_seen[channel];
      end
    end
  end

  // VALID PIPELINE
  localparam int STAGES = 7;

  logic [STAGES:1] valid;
  logic [7:0]      bin [1:STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (clear) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], vector_valid};
    end
  end

  always_ff @(posedge clk) begin
    bin[1] <= vector_bin;
    for (int stage = 2; stage <= STAGES; stage++) begin
      bin[stage] <= bin[stage-1];
    end
  end

  // STAGE 1: ALIGN
  // Excluded channels enter as zero.
  logic signed [15:0]      aligned_re [4];
  logic signed [15:0]      aligned_im [4];

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 4; channel++) begin
      if (keep[channel]) begin
        aligned_re[channel] <= $signed(vector_data[channel][31:16]) >>> shift[channel];
        aligned_im[channel] <= $signed(vector_data[channel][15:0]) >>> shift[channel];
      end else begin
        aligned_re[channel] <= '0;
        aligned_im[channel] <= '0;
      end
    end
  end

  // STAGE 2: SUMS FOR THE EIGHTH TURN
  // Only channels 1 and 3 ever take an odd rotation.
  logic signed [15:0]      stage2_re [4];
  logic signed [15:0]      stage2_im [4];
  logic signed [16:0]      sum_1;
  logic signed [16:0]      difference_1;
  logic signed [16:0]      sum_3;
  logic signed [16:0]      difference_3;

  always_ff @(posedge clk) begin
    stage2_re <= aligned_re;
    stage2_im <= aligned_im;
    sum_1 <= 17'(aligned_re[1]) + 17'(aligned_im[1]);
    difference_1 <= 17'(aligned_im[1]) - 17'(aligned_re[1]);
    sum_3 <= 17'(aligned_re[3]) + 17'(aligned_im[3]);
    difference_3 <= 17'(aligned_im[3]) - 17'(aligned_re[3]);
  end

  // STAGE 3: PRODUCTS
  logic signed [15:0]      stage3_re [4];
  logic signed [15:0]      stage3_im [4];
  logic signed [16:0]      turned_re_1;
  logic signed [16:0]      turned_im_1;
  logic signed [16:0]      turned_re_3;
  logic signed [16:0]      turned_im_3;

  // The product is rounded and shifted down by 15 before it is registered.
  function automatic logic signed [16:0] eighth_turn(input logic signed [16:0] value);
    logic signed [31:0] product;
    product = 32'(value) * 32'(HALF_ROOT_TWO) + 32'sd16384;
    return 17'(product >>> 15);
  endfunction

  always_ff @(posedge clk) begin
    stage3_re <= stage2_re;
    stage3_im <= stage2_im;
    turned_re_1 <= eighth_turn(sum_1);
    turned_im_1 <= eighth_turn(difference_1);
    turned_re_3 <= eighth_turn(sum_3);
    turned_im_3 <= eighth_turn(difference_3);
  end

  // STAGE 4: BEAMS
  logic signed [16:0] value_re [4];
  logic signed [16:0] value_im [4];

  for (genvar channel = 0; channel < 4; channel++) begin : gen_value
    assign value_re[channel] = 17'(stage3_re[channel]);
    assign value_im[channel] = 17'(stage3_im[channel]);
  end

  logic signed [BEAM_BITS-1:0] beam_re [BEAMS];
  logic signed [BEAM_BITS-1:0] beam_im [BEAMS];

  for (genvar beam = 0; beam < BEAMS; beam++) begin : gen_beam
    localparam int Q1 = beam % 8;
    localparam int Q2 = (2 * beam) % 8;
    localparam int Q3 = (3 * beam) % 8;

    logic signed [BEAM_BITS-1:0] term_re [4];
    logic signed [BEAM_BITS-1:0] term_im [4];

    assign term_re[0] = rotate_re(0, value_re[0], value_im[0], 17'sd0, 17'sd0);
    assign term_im[0] = rotate_im(0, value_re[0], value_im[0], 17'sd0, 17'sd0);
    assign term_re[1] = rotate_re(Q1, value_re[1], value_im[1], turned_re_1, turned_im_1);
    assign term_im[1] = rotate_im(Q1, value_re[1], value_im[1], turned_re_1, turned_im_1);
    assign term_re[2] = rotate_re(Q2, value_re[2], value_im[2], 17'sd0, 17'sd0);
    assign term_im[2] = rotate_im(Q2, value_re[2], value_im[2], 17'sd0, 17'sd0);
    assign term_re[3] = rotate_re(Q3, value_re[3], value_im[3], turned_re_3, turned_im_3);
    assign term_im[3] = rotate_im(Q3, value_re[3], value_im[3], turned_re_3, turned_im_3);

    always_ff @(posedge clk) begin
      beam_re[beam] <= (term_re[0] + term_re[1]) + (term_re[2] + term_re[3]);
      beam_im[beam] <= (term_im[0] + term_im[1]) + (term_im[2] + term_im[3]);
    end
  end

  // STAGE 5: ABSOLUTE VALUES
  logic [MAG_BITS-1:0] absolute_re [BEAMS];
  logic [MAG_BITS-1:0] absolute_im [BEAMS];

  for (genvar beam = 0; beam < BEAMS; beam++) begin : gen_absolute
    always_ff @(posedge clk) begin
      absolute_re[beam] <= beam_re[beam][BEAM_BITS-1] ? MAG_BITS'(-beam_re[beam]) : MAG_BITS'(beam_re[beam]);
      absolute_im[beam] <= beam_im[beam][BEAM_BITS-1] ? MAG_BITS'(-beam_im[beam]) : MAG_BITS'(beam_im[beam]);
    end
  end

  // STAGE 6: MAGNITUDES
  logic [BEAMS-1:0][MAG_BITS-1:0] magnitude;

  for (genvar beam = 0; beam < BEAMS; beam++) begin : gen_magnitude
    always_ff @(posedge clk) begin
      if (absolute_re[beam] >= absolute_im[beam]) begin
        magnitude[beam] <= absolute_re[beam] + (absolute_im[beam] >> 1);
      end else begin
        magnitude[beam] <= absolute_im[beam] + (absolute_re[beam] >> 1);
      end
    end
  end

  // STAGE 7: STRONGEST OF EACH HALF
  // A higher beam wins only when it is strictly larger, so the first of equal
  // magnitudes is kept.
  logic [3:0][MAG_BITS-1:0]       pair_value;
  logic [3:0][2:0]                pair_beam;
  logic [1:0][MAG_BITS-1:0]       half_value;
  logic [1:0][2:0]                half_beam;
  logic [BEAMS-1:0][MAG_BITS-1:0] stage7_magnitude;

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      if (magnitude[2*pair+1] > magnitude[2*pair]) begin
        pair_value[pair] = magnitude[2*pair+1];
        pair_beam[pair] = 3'(2 * pair + 1);
      end else begin
        pair_value[pair] = magnitude[2*pair];
        pair_beam[pair] = 3'(2 * pair);
      end
    end
  end

  always_ff @(posedge clk) begin
    stage7_magnitude <= magnitude;
    for (int half = 0; half < 2; half++) begin
      if (pair_value[2*half+1] > pair_value[2*half]) begin
        half_value[half] <= pair_value[2*half+1];
        half_beam[half] <= pair_beam[2*half+1];
      end else begin
        half_value[half] <= pair_value[2*half];
        half_beam[half] <= pair_beam[2*half];
      end
    end
  end

  // STAGE 8: RUNNING STRONGEST
  // Bin 0 is always taken, and a later bin replaces the best only when it is
  // strictly stronger.
  logic [MAG_BITS-1:0] bin_value;
  logic [2:0]          bin_beam;
  logic [MAG_BITS-1:0] best_value;
  logic                take;

  always_comb begin
    if (half_value[1] > half_value[0]) begin
      bin_value = half_value[1];
      bin_beam = half_beam[1];
    end else begin
      bin_value = half_value[0];
      bin_beam = half_beam[0];
    end
  end

  assign take = valid[STAGES] && (bin[STAGES] == 8'd0 || bin_value > best_value);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_value <= '0;
      best_bin <= '0;
      best_beam <= '0;
      best_magnitudes <= '0;
      best_valid <= 1'b0;
    end else if (clear) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= valid[STAGES] && bin[STAGES] == 8'd255;
      if (take) begin
        best_value <= bin_value;
        best_bin <= bin[STAGES];
        best_beam <= bin_beam;
        best_magnitudes <= stage7_magnitude;
      end
    end
  end

endmodule
