// Angle interpolation: three-point fit over the beam magnitudes of the strongest bin.
module angle_interp (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,

  // STRONGEST BEAM
  input  logic             best_valid,
  input  logic [7:0]       best_bin,
  input  logic [2:0]       best_beam,
  input  logic [7:0][18:0] best_magnitudes,   // the largest is best_magnitudes[best_beam]

  // RESULT
  output logic             done,              // one cycle; the outputs below hold until the next
  output logic [10:0]      angle,
  output logic [2:0]       beam,
  output logic [7:0]       bin
);

  // NEIGHBOURS
  logic        selected;
  logic [18:0] magnitude_left;
  logic [18:0] magnitude_peak;
  logic [18:0] magnitude_right;
  logic [2:0]  work_beam;
  logic [7:0]  work_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selected <= 1'b0;
    end else if (clear) begin
      selected <= 1'b0;
    end else begin
      selected <= best_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (best_valid) begin
      magnitude_left <= best_magnitudes[best_beam - 3'd1];
      magnitude_peak <= best_magnitudes[best_beam];
      magnitude_right <= best_magnitudes[best_beam + 3'd1];
      work_beam <= best_beam;
      work_bin <= best_bin;
    end
  end

  // DIVISION
  // The peak is the largest of the three, so |right - left| never exceeds the
  // curvature and the quotient lies in 0 to 128. Eight restoring steps, one a
  // cycle, find it from the curvature shifted up by seven.
  logic signed [20:0] curvature;
  logic signed [20:0] slope;
  logic [19:0]        slope_size;

  assign curvature = 21'(magnitude_peak) + 21'(magnitude_peak) - 21'(magnitude_left) - 21'(magnitude_right);
  assign slope = 21'(magnitude_right) - 21'(magnitude_left);
  assign slope_size = slope[20] ? 20'(-slope) : 20'(slope);

  logic        dividing;
  logic        finishing;
  logic [2:0]  step;
  logic        negative;
  logic        flat;
  logic [27:0] remainder;
  logic [27:0] divisor;
  logic [7:0]  quotient;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dividing <= 1'b0;
      finishing <= 1'b0;
      step <= '0;
    end else if (clear) begin
      dividing <= 1'b0;
      finishing <= 1'b0;
      step <= '0;
    end else begin
      finishing <= 1'b0;
      if (selected) begin
        dividing <= 1'b1;
        step <= 3'd7;
      end else if (dividing) begin
        step <= step - 3'd1;
        if (step == 3'd0) begin
          dividing <= 1'b0;
          finishing <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (selected) begin
      negative <= slope[20];
      flat <= curvature == 21'sd0;
      remainder <= {1'b0, slope_size, 7'd0};
      divisor <= {curvature[20:0], 7'd0};
      quotient <= '0;
    end else if (dividing) begin
      divisor <= divisor >> 1;
      if (remainder >= divisor) begin
        remainder <= remainder - divisor;
        quotient[step] <= 1'b1;
      end
    end
  end

  // RESULT
  logic signed [8:0] fraction;

  always_comb begin
    if (flat) begin
      fraction = '0;
    end else if (negative) begin
      fraction = -$signed({1'b0, quotient});
    end else if (quotient > 8'd127) begin
      fraction = 9'sd127;
    end else begin
      fraction = $signed({1'b0, quotient});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      angle <= '0;
      beam <= '0;
      bin <= '0;
    end else if (clear) begin
      done <= 1'b0;
    end else begin
      done <= finishing;
      if (finishing) begin
        angle <= {work_beam, 8'd0} + 11'(fraction);
        beam <= work_beam;
        bin <= work_bin;
      end
    end
  end

endmodule
