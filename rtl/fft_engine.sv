// 256-point block-floating-point FFT of one channel over two ping-pong bank sets.
module fft_engine
  import garfish_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        test_mode,
  input  logic        load_valid,
  input  logic [7:0]  load_index,
  input  logic [31:0] load_data,
  input  logic        read_valid,
  input  logic [7:0]  read_bin,
  output logic        read_data_valid,  // four cycles after read_valid
  output logic [31:0] read_data,
  output logic        done,
  output logic        busy,
  output logic [3:0]  exponent,
  output logic [15:0] xform_cycles
);

  logic                         read_lower;
  logic [BUTTERFLIES-1:0]       over_half;
  logic [BUTTERFLIES-1:0]       over_quarter;
  logic                         running;
  logic [1:0]                   shift;
  logic [5:0]                   twiddle_index;
  logic [BUTTERFLIES-1:0]       rotate;
  logic [47:0]                  twiddle;
  logic [BUTTERFLIES-1:0]       read_enable;
  logic                         read_set;
  logic [BUTTERFLIES-1:0][6:0]  read_key;
  logic [BUTTERFLIES-1:0][63:0] read_word;
  logic [1:0]                   write_enable;
  logic                         write_set;
  logic [1:0][6:0]              write_key;
  logic [1:0][1:0]              write_half;
  logic [1:0][63:0]             write_word;
  logic                         write_load;
  logic                         write_final;
  logic [BUTTERFLIES-1:0][31:0] sum_point;
  logic [BUTTERFLIES-1:0][31:0] rotated_point;

  // CONTROL
  fft_ctrl u_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .load_valid     (load_valid),
    .load_index     (load_index),
    .load_top       ({load_data[31:29], load_data[15:13]}),
    .read_valid     (read_valid),
    .read_bin       (read_bin),
    .read_data_valid(read_data_valid),
    .read_lower     (read_lower),
    .over_half      (over_half),
    .over_quarter   (over_quarter),
    .running        (running),
    .shift          (shift),
    .twiddle_index  (twiddle_index),
    .rotate         (rotate),
    .read_enable    (read_enable),
    .read_set       (read_set),
    .read_key       (read_key),
    .write_enable   (write_enable),
    .write_set      (write_set),
    .write_key      (write_key),
    .write_half     (write_half),
    .write_load     (write_load),
    .write_final    (write_final),
    .done           (done),
    .busy           (busy),
    .exponent       (exponent),
    .xform_cycles   (xform_cycles)
  );

  // MEMORY
  fft_banks u_banks (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .read_enable (read_enable),
    .read_set    (read_set),
    .read_key    (read_key),
    .read_word   (read_word),
    .write_enable(write_enable),
    .write_set   (write_set),
    .write_key   (write_key),
    .write_half  (write_half),
    .write_word  (write_word)
  );

  twiddle_rom u_twiddle (
    .clk    (clk),
    .index  (twiddle_index),
    .twiddle(twiddle)
  );

  // BUTTERFLIES
  for (genvar unit = 0; unit < BUTTERFLIES; unit++) begin : g_unit
    fft_bfly u_bfly (
      .clk          (clk),
      .test_mode    (test_mode),
      .enable       (running),
      .shift        (shift),
      .rotate       (rotate[unit]),
      .pair         (read_word[unit]),
      .twiddle      (twiddle),
      .sum_point    (sum_point[unit]),
      .rotated_point(rotated_point[unit]),
      .over_half    (over_half[unit]),
      .over_quarter (over_quarter[unit])
    );
  end

  // OUTPUT WORDS
  // A pair of butterflies gives two words of the next stage's layout, one of
  // sums and one of rotated differences. Stage 7 keeps its own layout. With
  // one unit each of these words is written in two halves in consecutive
  // cycles, selected by the mask.
  if (BUTTERFLIES == 2) begin : g_two_units
    always_comb begin
      if (write_final) begin
        write_word[0] = {sum_point[0], rotated_point[0]};
        write_word[1] = {sum_point[1], rotated_point[1]};
      end else begin
        write_word[0] = {sum_point[0], sum_point[1]};
        write_word[1] = {rotated_point[0], rotated_point[1]};
      end
      if (write_load) begin
        write_word[0] = {load_data, load_data};
      end
    end
  end else begin : g_one_unit
    always_comb begin
      if (write_final) begin
        write_word[0] = {sum_point[0], rotated_point[0]};
      end else begin
        write_word[0] = {sum_point[0], sum_point[0]};
      end
      write_word[1] = {rotated_point[0], rotated_point[0]};
      if (write_load) begin
        write_word[0] = {load_data, load_data};
      end
    end
  end

  // READ-OUT
  assign read_data = read_lower ? read_word[0][31:0] : read_word[0][63:32];

endmodule
