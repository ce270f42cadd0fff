// Counts the core cycles of the power window in which each new clock gate is open.
module gate_duty;

  localparam realtime WINDOW_FROM = 239118.625;
  localparam realtime WINDOW_TO = 340203.025;

  int cycles = 0;
  int open_count [string];

  task automatic count(string name, logic enable);
    if (!open_count.exists(name))
      open_count[name] = 0;
    if (enable === 1'b1)
      open_count[name]++;
  endtask

  always @(posedge garfish_tb.dut.core_clock) begin
    if ($realtime >= WINDOW_FROM && $realtime < WINDOW_TO) begin
      cycles++;
      count("u_chan0.u_dechirp.product", garfish_tb.dut.u_chan0.u_dechirp.in_valid);
      count("u_chan0.u_dechirp.sum", garfish_tb.dut.u_chan0.u_dechirp.product_valid);
      count("u_chan0.u_dechirp.out", garfish_tb.dut.u_chan0.u_dechirp.sum_valid);
      count("u_chan0.u_peak", garfish_tb.dut.u_chan0.u_peak.clock_on);
      count("u_chan0.u_peak.absolute", garfish_tb.dut.u_chan0.u_peak.bin_valid);
      count("u_chan0.u_peak.mag", garfish_tb.dut.u_chan0.u_peak.absolute_valid);
      count("u_chan0.u_cordic", garfish_tb.dut.u_chan0.u_cordic.clock_on);
      count("u_chan0.u_bin_out", garfish_tb.dut.u_chan0.u_bin_out.clock_on);
      count("u_chan0.u_regs.held", garfish_tb.dut.u_chan0.u_regs.result_load);
      count("u_chan0.u_engine.u_banks.port", garfish_tb.dut.u_chan0.u_engine.u_banks.port_clock_on);
      count("u_chan0.u_engine.u_banks.read", garfish_tb.dut.u_chan0.u_engine.u_banks.read_clock_on);
      count("u_chan0.u_engine.twiddle", garfish_tb.dut.u_chan0.u_engine.running);
      count("u_spatial_fft.pipe", garfish_tb.dut.u_spatial_fft.pipe_clock_on);
      count("u_angle_interp", garfish_tb.dut.u_angle_interp.clock_on);
      for (int channel = 0; channel < 4; channel++)
        count($sformatf("u_transpose_buf.write%0d", channel), garfish_tb.dut.u_transpose_buf.bin_valid[channel]);
    end
  end

  final begin
    foreach (open_count[name])
      $display("DUTY %s %0d of %0d cycles, %0.1f%%", name, open_count[name], cycles, 100.0 * open_count[name] / cycles);
  end

endmodule
