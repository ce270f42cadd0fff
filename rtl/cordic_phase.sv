// Vectoring CORDIC that gives the phase of the peak bin.
module cordic_phase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic [31:0] point,   // {re, im}
  output logic        busy,
  output logic        done,
  output logic [15:0] phase    // pi / 32768 a step
);

  localparam int ITERATIONS = 14;

  // ROTATION ANGLES
  // Each is round(atan(2^-i) * 32768 / pi).
  function automatic logic [15:0] rotation_angle(input logic [3:0] iteration);
    case (iteration)
      4'd0:    rotation_angle = 16'd8192;
      4'd1:    rotation_angle = 16'd4836;
      4'd2:    rotation_angle = 16'd2555;
      4'd3:    rotation_angle = 16'd1297;
      4'd4:    rotation_angle = 16'd651;
      4'd5:    rotation_angle = 16'd326;
      4'd6:    rotation_angle = 16'd163;
      4'd7:    rotation_angle = 16'd81;
      4'd8:    rotation_angle = 16'd41;
      4'd9:    rotation_angle = 16'd20;
      4'd10:   rotation_angle = 16'd10;
      4'd11:   rotation_angle = 16'd5;
      4'd12:   rotation_angle = 16'd3;
      4'd13:   rotation_angle = 16'd1;
      default: rotation_angle = 16'd0;
    endcase
  endfunction

  // START VALUES
  logic signed [19:0] start_x;
  logic signed [19:0] start_y;
  logic               left_half;

  assign start_x = 20'(signed'(point[31:16]));
  assign start_y = 20'(signed'(point[15:0]));
  assign left_half = point[31];

  // ITERATION
  logic signed [19:0] x;
  logic signed [19:0] y;
  logic [15:0]        z;
  logic [3:0]         iteration;
  logic signed [19:0] shifted_x;
  logic signed [19:0] shifted_y;
  logic [15:0]        angle;
  logic               last;

  assign shifted_x = x >>> iteration;
  assign shifted_y = y >>> iteration;
  assign angle = rotation_angle(iteration);
  assign last = iteration == 4'(ITERATIONS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      iteration <= '0;
      x <= '0;
      y <= '0;
      z <= '0;
    end else begin
      done <= 1'b0;
      if (clear) begin
        busy <= 1'b0;
      end else if (start) begin
        busy <= 1'b1;
        iteration <= '0;
        x <= left_half ? -start_x : start_x;
        y <= left_half ? -start_y : start_y;
        z <= left_half ? 16'h8000 : 16'h0000;
      end else if (busy) begin
        if (!y[19]) begin
          x <= x + shifted_y;
          y <= y - shifted_x;
          z <= z + angle;
        end else begin
          x <= x - shifted_y;
          y <= y + shifted_x;
          z <= z - angle;
        end
        iteration <= iteration + 4'd1;
        if (last) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  assign phase = z;

endmodule
