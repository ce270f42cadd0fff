// Sample times conjugate replica, rounded to 16+16.
module dechirp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        in_valid,
  input  logic [7:0]  in_index,
  input  logic [19:0] in_sample,   // {I, Q}
  input  logic [31:0] in_replica,  // {re, im}
  output logic        out_valid,
  output logic [7:0]  out_index,
  output logic [31:0] out_point,   // {re, im}
  output logic        busy
);

  logic signed [9:0]  sample_i;
  logic signed [9:0]  sample_q;
  logic signed [15:0] replica_re;
  logic signed [15:0] replica_im;

  assign sample_i = in_sample[19:10];
  assign sample_q = in_sample[9:0];
  assign replica_re = in_replica[31:16];
  assign replica_im = in_replica[15:0];

  // PRODUCTS
  logic               product_valid;
  logic [7:0]         product_index;
  logic signed [25:0] product_i_re;
  logic signed [25:0] product_q_im;
  logic signed [25:0] product_q_re;
  logic signed [25:0] product_i_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_index <= '0;
      product_i_re <= '0;
      product_q_im <= '0;
      product_q_re <= '0;
      product_i_im <= '0;
    end else begin
      product_valid <= in_valid & ~clear;
      if (in_valid) begin
        product_index <= in_index;
        product_i_re <= sample_i * replica_re;
        product_q_im <= sample_q * replica_im;
        product_q_re <= sample_q * replica_re;
        product_i_im <= sample_i * replica_im;
      end
    end
  end

  // SUMS WITH ROUNDING
  localparam logic signed [26:0] ROUNDING = 27'sd512;

  logic               sum_valid;
  logic [7:0]         sum_index;
  logic signed [16:0] shifted_re;
  logic signed [16:0] shifted_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_index <= '0;
      shifted_re <= '0;
      shifted_im <= '0;
    end else begin
      sum_valid <= product_valid & ~clear;
      if (product_valid) begin
        sum_index <= product_index;
        shifted_re <= 17'((27'(product_i_re) + 27'(product_q_im) + ROUNDING) >>> 10);
        shifted_im <= 17'((27'(product_q_re) - 27'(product_i_im) + ROUNDING) >>> 10);
      end
    end
  end

  // SATURATION
  logic [15:0] point_re;
  logic [15:0] point_im;

  always_comb begin
    point_re = shifted_re[15:0];
    if (shifted_re[16] != shifted_re[15]) begin
      point_re = shifted_re[16] ? 16'h8000 : 16'h7fff;
    end
  end

  always_comb begin
    point_im = shifted_im[15:0];
    if (shifted_im[16] != shifted_im[15]) begin
      point_im = shifted_im[16] ? 16'h8000 : 16'h7fff;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_index <= '0;
      out_point <= '0;
    end else begin
      out_valid <= sum_valid & ~clear;
      if (sum_valid) begin
        out_index <= sum_index;
        out_point <= {point_re, point_im};
      end
    end
  end

  assign busy = product_valid | sum_valid | out_valid;

endmodule
