// Peak bin of the spectrum and its three-point interpolated delay.
module peak_interp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        bin_valid,
  input  logic [7:0]  bin_index,
  input  logic [31:0] bin_point,   // {re, im}
  output logic        located,     // peak bin, magnitude and point final
  output logic [7:0]  peak_bin,
  output logic [15:0] peak_mag,
  output logic [31:0] peak_point,
  output logic        done,        // delay final
  output logic [15:0] delay,       // 1/256 of a bin
  output logic        busy
);

  // ABSOLUTE VALUES
  logic signed [16:0] bin_re;
  logic signed [16:0] bin_im;

  assign bin_re = 17'(signed'(bin_point[31:16]));
  assign bin_im = 17'(signed'(bin_point[15:0]));

  logic        absolute_valid;
  logic [7:0]  absolute_index;
  logic [31:0] absolute_point;
  logic [16:0] absolute_re;
  logic [16:0] absolute_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      absolute_valid <= 1'b0;
      absolute_index <= '0;
      absolute_point <= '0;
      absolute_re <= '0;
      absolute_im <= '0;
    end else begin
      absolute_valid <= bin_valid & ~clear;
      if (bin_valid) begin
        absolute_index <= bin_index;
        absolute_point <= bin_point;
        absolute_re <= bin_re[16] ? 17'(-bin_re) : 17'(bin_re);
        absolute_im <= bin_im[16] ? 17'(-bin_im) : 17'(bin_im);
      end
    end
  end

  // MAGNITUDE
  // Both sums are formed while the parts are compared, to keep one adder per cycle.
  logic        re_major;
  logic [16:0] sum_re_major;
  logic [16:0] sum_im_major;

  assign re_major = absolute_re >= absolute_im;
  assign sum_re_major = absolute_re + (absolute_im >> 1);
  assign sum_im_major = absolute_im + (absolute_re >> 1);

  logic        mag_valid;
  logic [7:0]  mag_index;
  logic [31:0] mag_point;
  logic [15:0] mag;           // at most 49152, so min(mag, 65535) = mag

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_valid <= 1'b0;
      mag_index <= '0;
      mag_point <= '0;
      mag <= '0;
    end else begin
      mag_valid <= absolute_valid & ~clear;
      if (absolute_valid) begin
        mag_index <= absolute_index;
        mag_point <= absolute_point;
        mag <= 16'(re_major ? sum_re_major : sum_im_major);
      end
    end
  end


  // PEAK SEARCH
  logic        new_peak;
  logic        last_bin;
  logic [15:0] previous_mag;
  logic [15:0] first_mag;
  logic [15:0] left_mag;
  logic [15:0] right_mag;
  logic        right_pending;

  assign new_peak = mag_index == 8'd0 || mag > peak_mag;
  assign last_bin = mag_valid && mag_index == 8'd255;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_mag <= '0;
      first_mag <= '0;
      peak_mag <= '0;
      peak_bin <= '0;
      peak_point <= '0;
      left_mag <= '0;
      right_mag <= '0;
      right_pending <= 1'b0;
    end else if (mag_valid) begin
      previous_mag <= mag;
      if (mag_index == 8'd0) begin
        first_mag <= mag;
      end
      if (new_peak) begin
        peak_mag <= mag;
        peak_bin <= mag_index;
        peak_point <= mag_point;
        left_mag <= previous_mag;
        right_pending <= 1'b1;
      end else if (right_pending) begin
        right_mag <= mag;
        right_pending <= 1'b0;
      end
    end
  end

  // NEIGHBOURS
  // Bin 0 takes bin 255 as its left neighbour and bin 255 takes bin 0 as
  // its right one. At the end of the stream previous_mag holds bin 255.
  logic [15:0] neighbour_left;
  logic [15:0] neighbour_right;

  assign neighbour_left = peak_bin == 8'd0 ? previous_mag : left_mag;
  assign neighbour_right = right_pending ? first_mag : right_mag;

  // SEQUENCE
  typedef enum logic [2:0] {
    IDLE,
    LOCATE,
    FORM,
    DIVIDE,
    FRACTION
  } state_t;

  state_t      state;
  logic [2:0]  step;
  logic [16:0] left_drop;      // mP - mL
  logic [16:0] right_drop;     // mP - mR
  logic [16:0] divisor;        // D
  logic [17:0] remainder;
  logic [7:0]  quotient;
  logic        negative;
  logic        flat;

  // DIFFERENCE AND DIVISOR
  // mR - mL = left_drop - right_drop, and its size is at most D.
  logic [16:0] drop_sum;
  logic [17:0] drop_difference;
  logic [16:0] drop_reverse;

  assign drop_sum = left_drop + right_drop;
  assign drop_difference = {1'b0, left_drop} - {1'b0, right_drop};
  assign drop_reverse = right_drop - left_drop;

  // RESTORING DIVISION
  // The remainder stays below twice the divisor, so 18 bits hold it.
  logic [18:0] trial;
  logic        fits;
  logic [17:0] reduced;

  assign trial = {1'b0, remainder} - {2'b00, divisor};
  assign fits = !trial[18];
  assign reduced = fits ? trial[17:0] : remainder;

  // FRACTION
  // Since |mR - mL| <= D the quotient is at most 128, and only the
  // positive side needs the clamp to 127.
  logic [7:0] fraction;
  logic [7:0] peak_bin_before;

  always_comb begin
    if (flat) begin
      fraction = 8'd0;
    end else if (negative) begin
      fraction = -quotient;
    end else if (quotient[7]) begin
      fraction = 8'd127;
    end else begin
      fraction = quotient;
    end
  end

  assign peak_bin_before = peak_bin - 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      located <= 1'b0;
      done <= 1'b0;
      left_drop <= '0;
      right_drop <= '0;
      divisor <= '0;
      remainder <= '0;
      quotient <= '0;
      negative <= 1'b0;
      flat <= 1'b0;
      delay <= '0;
    end else begin
      located <= 1'b0;
      done <= 1'b0;
      if (clear) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (last_bin) begin
              state <= LOCATE;
            end
          end
          LOCATE: begin
            left_drop <= {1'b0, peak_mag} - {1'b0, neighbour_left};
            right_drop <= {1'b0, peak_mag} - {1'b0, neighbour_right};
            located <= 1'b1;
            state <= FORM;
          end
          FORM: begin
            divisor <= drop_sum;
            negative <= drop_difference[17];
            remainder <= drop_difference[17] ? {1'b0, drop_reverse} : {1'b0, drop_difference[16:0]};
            flat <= drop_sum == 17'd0;
            quotient <= '0;
            step <= '0;
            state <= DIVIDE;
          end
          DIVIDE: begin
            remainder <= reduced << 1;
            quotient <= {quotient[6:0], fits};
            step <= step + 3'd1;
            if (step == 3'd7) begin
              state <= FRACTION;
            end
          end
          FRACTION: begin
            delay[7:0] <= fraction;
            delay[15:8] <= fraction[7] ? peak_bin_before : peak_bin;
            done <= 1'b1;
            state <= IDLE;
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  assign busy = absolute_valid | mag_valid | (state != IDLE);

endmodule
