// Bench check that each clock gate of release 1.3 pulses only while the specification lets it open.

// SHARED RECORD
package gate_clock_pkg;

  string checked [$];          // gates checked on the signals of the table
  string pin_checked [$];      // bank gates checked at their macros' pins

  // The two latest falling edges at which a bank set's macros saw a read,
  // and an access of either kind, by the number of the set.
  int    bank_number [string];
  real   read_latest [$];
  real   read_earlier [$];
  real   access_latest [$];
  real   access_earlier [$];

  // The simulator may print an escaped name of a flat netlist with its
  // backslash and closing space, so both are taken out before names compare.
  function automatic string plain(string path);
    string result = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ")
        result = {result, path.substr(i, i)};
    end
    if (result.len() > 11 && result.substr(0, 10) == "garfish_tb.")
      result = result.substr(11, result.len() - 1);
    return result;
  endfunction

  function automatic string scope_of(string path);
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".")
        return path.substr(0, i - 1);
    end
    return "";
  endfunction

  // The part of path before tail, or "" where path does not end with tail.
  function automatic string prefix_of(string path, string tail);
    if (path.len() <= tail.len())
      return "";
    if (path.substr(path.len() - tail.len(), path.len() - 1) != tail)
      return "";
    return path.substr(0, path.len() - tail.len() - 1);
  endfunction

  function automatic bit listed(string name, string names [$]);
    foreach (names[i]) begin
      if (names[i] == name)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int bank_of(string banks);
    if (!bank_number.exists(banks)) begin
      bank_number[banks] = read_latest.size();
      read_latest.push_back(-1.0);
      read_earlier.push_back(-1.0);
      access_latest.push_back(-1.0);
      access_earlier.push_back(-1.0);
    end
    return bank_number[banks];
  endfunction

  function automatic void note_read(int bank, real now);
    if (now > read_latest[bank] + 0.001) begin
      read_earlier[bank] = read_latest[bank];
      read_latest[bank] = now;
    end
  endfunction

  function automatic void note_access(int bank, real now);
    if (now > access_latest[bank] + 0.001) begin
      access_earlier[bank] = access_latest[bank];
      access_latest[bank] = now;
    end
  endfunction

  // The later of two recorded times that is not after limit. The latest one
  // can be the falling edge that is being handled now.
  function automatic real latest_by(real latest, real earlier, real limit);
    return latest < limit + 0.001 ? latest : earlier;
  endfunction

endpackage

// CHECK ON THE SIGNALS OF THE TABLE
// A pulse of gated_clk at a core clock edge is allowed when open was high in
// the cycle before that edge, or in any of the LATER cycles before that one.
// The signals are sampled at the falling edge, where every register of the
// core domain is settled.
module gate_clock_check #(
  parameter string GATE  = "",
  parameter string RULE  = "",
  parameter int    LATER = 0
) (
  input logic clk,
  input logic rst_n,
  input logic test_mode,
  input logic open,
  input logic gated_clk
);

  string          name;
  int unsigned    pulses = 0;
  int unsigned    seen = 0;
  real            pulse_time = 0.0;
  logic [LATER:0] history = '0;       // open in the last LATER + 1 cycles
  logic           test_before = 1'b0;
  logic           reset_seen = 1'b0;
  logic           reset_fell = 1'b0;
  int unsigned    settled = 0;        // samples since the reset ended

  initial begin
    name = {gate_clock_pkg::scope_of(gate_clock_pkg::plain($sformatf("%m"))), ".", GATE};
    gate_clock_pkg::checked.push_back(name);
  end

  always @(posedge gated_clk) begin
    pulses++;
    pulse_time = $realtime;
  end

  always @(negedge rst_n) begin
    reset_fell = 1'b1;
    reset_seen = 1'b1;
  end

  always @(negedge clk) begin
    if (rst_n !== 1'b1 || reset_fell) begin
      settled = 0;
    end else if (settled < 1000) begin
      settled++;
    end
    if (rst_n === 1'b0) begin
      reset_seen = 1'b1;
    end
    reset_fell = 1'b0;

    if (pulses != seen && reset_seen && settled > LATER + 1 && test_mode === 1'b0 && test_before === 1'b0
        && history === '0) begin
      garfish_tb.fail($sformatf("clock gate %s pulsed at %0.3f ns while closed: %s", name, pulse_time, RULE));
    end

    seen = pulses;
    test_before = test_mode;
    history = (LATER + 1)'({history, open});
  end

endmodule

// CHECK AT THE BANK MACROS' PINS
// A flat netlist keeps the names of its kit cells and macros alone, so the
// two bank gates are also checked against what their four macros see: a read
// request reaches a macro's read enable one cycle later, and an access its
// memory enable. The read gate may pulse at an edge only with a read at the
// macros from the third sample before it to the one after it, the port gate
// only with an access in the sample after it. The chip's reset pin stands in
// for the banks' own reset, which such a netlist does not name.
module gate_clock_cell_probe (
  input logic CLK,
  input logic SCE,
  input logic GCLK
);

  localparam int READ_GATE = 1;
  localparam int PORT_GATE = 2;

  string       gate;
  string       name;
  string       rule;
  string       banks;
  int          bank;
  int          kind = 0;
  int unsigned pulses = 0;
  int unsigned seen = 0;
  real         pulse_time = 0.0;
  real         last_pulse_time = 0.0;
  logic        last_pulsed = 1'b0;
  real         falls [5] = '{default: 0.0};   // the latest falling edge first
  logic [1:0]  test_before = '0;
  logic        reset_fell = 1'b0;
  int unsigned settled = 0;

  initial begin
    gate = gate_clock_pkg::scope_of(gate_clock_pkg::plain($sformatf("%m")));
    gate = gate_clock_pkg::prefix_of(gate, ".u_cell");
    banks = gate_clock_pkg::prefix_of(gate, ".u_read_gate");
    if (banks != "" && gate_clock_pkg::prefix_of(banks, ".u_engine.u_banks") != "") begin
      kind = READ_GATE;
    end else begin
      banks = gate_clock_pkg::prefix_of(gate, ".u_port_gate");
      if (banks != "" && gate_clock_pkg::prefix_of(banks, ".u_engine.u_banks") != "")
        kind = PORT_GATE;
    end
    if (kind == READ_GATE)
      rule = "no read request in that cycle or the three before";
    else
      rule = "no bank access issued in that cycle";
    if (kind != 0) begin
      name = gate;
      bank = gate_clock_pkg::bank_of(banks);
      gate_clock_pkg::pin_checked.push_back(name);
    end
  end

  always @(posedge GCLK) begin
    pulses++;
    pulse_time = $realtime;
  end

  always @(negedge garfish_tb.rst_n) begin
    reset_fell = 1'b1;
  end

  always @(negedge CLK) begin
    logic pulsed;
    real  latest;

    if (kind != 0) begin
      if (garfish_tb.rst_n !== 1'b1 || reset_fell) begin
        settled = 0;
      end else if (settled < 1000) begin
        settled++;
      end
      reset_fell = 1'b0;
      for (int i = 4; i > 0; i--)
        falls[i] = falls[i-1];
      falls[0] = $realtime;
      pulsed = pulses != seen;
      seen = pulses;

      // The pulse judged is the one before the latest falling edge, falls[1].
      if (last_pulsed && settled > 7 && test_before === 2'b00 && SCE === 1'b0) begin
        if (kind == READ_GATE)
          latest = gate_clock_pkg::latest_by(gate_clock_pkg::read_latest[bank], gate_clock_pkg::read_earlier[bank],
                                             falls[1]);
        else
          latest = gate_clock_pkg::latest_by(gate_clock_pkg::access_latest[bank],
                                             gate_clock_pkg::access_earlier[bank], falls[1]);
        if (latest < (kind == READ_GATE ? falls[4] : falls[1]) - 0.001)
          garfish_tb.fail($sformatf("clock gate %s pulsed at %0.3f ns while closed: %s (bank macro pins)", name,
                                    last_pulse_time, rule));
      end

      last_pulsed = pulsed;
      last_pulse_time = pulse_time;
      test_before = {test_before[0], SCE};
    end
  end

endmodule

module gate_clock_macro_probe (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_REN
);

  string macro;
  int    bank = -1;

  initial begin
    macro = gate_clock_pkg::plain($sformatf("%m"));
    for (int i = 0; i + 7 <= macro.len(); i++) begin
      if (bank < 0 && macro.substr(i, i + 6) == ".g_set[")
        bank = gate_clock_pkg::bank_of(macro.substr(0, i - 1));
    end
  end

  always @(negedge A_CLK) begin
    if (bank >= 0 && A_MEN === 1'b1) begin
      gate_clock_pkg::note_access(bank, $realtime);
      if (A_REN === 1'b1)
        gate_clock_pkg::note_read(bank, $realtime);
    end
  end

endmodule

// REPORT
// The gates found, by the level that holds them, and the levels of the
// bench that have none to be checked. A level is found from the gates'
// names, since a netlist of the top may name its partitions differently.
module gate_clock_report;

  localparam int PARTITIONS = 4;

  string channel_gate [$] = '{
    "u_dechirp.u_product_gate", "u_dechirp.u_sum_gate", "u_dechirp.u_out_gate",
    "u_peak.u_absolute_gate", "u_peak.u_mag_gate", "u_peak.u_clock_gate",
    "u_cordic.u_clock_gate", "u_bin_out.u_clock_gate", "u_regs.u_held_gate",
    "u_engine.u_banks.u_port_gate", "u_engine.u_banks.u_read_gate", "u_engine.u_twiddle_gate"
  };
  string top_gate [$] = '{
    "u_spatial_fft.u_pipe_gate", "u_angle_interp.u_clock_gate",
    "u_transpose_buf.gen_write[0].u_write_gate", "u_transpose_buf.gen_write[1].u_write_gate",
    "u_transpose_buf.gen_write[2].u_write_gate", "u_transpose_buf.gen_write[3].u_write_gate"
  };

  bit    on_table [string];
  bit    on_pins [string];
  int    level_gates [string];
  int    level_pins [string];
  int    level_table [string];
  string top_level = "";
  int    all_gates = 0;

  function automatic string level_of(string gate, string gates [$]);
    foreach (gates[i]) begin
      string level = gate_clock_pkg::prefix_of(gate, {".", gates[i]});
      if (level != "")
        return level;
    end
    return "";
  endfunction

  function automatic void report_level(string level, int total);
    string pins = "";
    if (level_pins[level] > 0 && level_table[level] == 0)
      pins = $sformatf(", %0d of them at the bank macros' pins alone", level_pins[level]);
    else if (level_pins[level] > 0)
      pins = $sformatf(", %0d of them at the bank macros' pins too", level_pins[level]);
    if (level_gates[level] == total)
      $display("NOTE clock gate check at %s: all %0d gates checked%s", level, total, pins);
    else
      $display("NOTE clock gate check at %s: %0d of %0d gates checked%s, not applied to the other %0d", level,
               level_gates[level], total, pins, total - level_gates[level]);
  endfunction

  initial begin
    string gate;
    string level;
    int    partitions;

    #1;
    foreach (gate_clock_pkg::checked[i])
      on_table[gate_clock_pkg::checked[i]] = 1'b1;
    foreach (gate_clock_pkg::pin_checked[i])
      on_pins[gate_clock_pkg::pin_checked[i]] = 1'b1;
    foreach (gate_clock_pkg::pin_checked[i]) begin
      if (!on_table.exists(gate_clock_pkg::pin_checked[i]))
        on_table[gate_clock_pkg::pin_checked[i]] = 1'b0;
    end

    if (on_table.first(gate)) begin
      do begin
        level = level_of(gate, channel_gate);
        if (level == "") begin
          level = level_of(gate, top_gate);
          top_level = level;
        end
        if (level != "") begin
          level_gates[level] = level_gates.exists(level) ? level_gates[level] + 1 : 1;
          level_table[level] = (level_table.exists(level) ? level_table[level] : 0) + on_table[gate];
          level_pins[level] = (level_pins.exists(level) ? level_pins[level] : 0) + on_pins.exists(gate);
          all_gates++;
        end
      end while (on_table.next(gate));
    end

    if (top_level != "")
      report_level(top_level, top_gate.size());
    else
      $display("NOTE clock gate check not applied at the top: none of its %0d gates is in this build's hierarchy",
               top_gate.size());
    partitions = 0;
    if (level_gates.first(level)) begin
      do begin
        if (level != top_level) begin
          report_level(level, channel_gate.size());
          partitions++;
        end
      end while (level_gates.next(level));
    end
    if (partitions < PARTITIONS)
      $display("NOTE clock gate check not applied in %0d of %0d partitions, whose %0d gates each are not in this build's hierarchy",
               PARTITIONS - partitions, PARTITIONS, channel_gate.size());
    $display("NOTE clock gate check: %0d of %0d gates checked", all_gates,
             top_gate.size() + PARTITIONS * channel_gate.size());
  end

endmodule

// PARTITION GATES
bind dechirp gate_clock_check #(
  .GATE("u_product_gate"), .RULE("no point entered the product stage (in_valid)")
) u_product_gate_check (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .open(in_valid), .gated_clk(product_clk));

bind dechirp gate_clock_check #(
  .GATE("u_sum_gate"), .RULE("no point entered the sum stage (product_valid)")
) u_sum_gate_check (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .open(product_valid), .gated_clk(sum_clk));

bind dechirp gate_clock_check #(
  .GATE("u_out_gate"), .RULE("no point entered the output stage (sum_valid)")
) u_out_gate_check (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .open(sum_valid), .gated_clk(out_clk));

bind peak_interp gate_clock_check #(
  .GATE("u_absolute_gate"), .RULE("no bin entered the absolute value stage (bin_valid)")
) u_absolute_gate_check (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .open(bin_valid),
                         .gated_clk(absolute_clk));

bind peak_interp gate_clock_check #(
  .GATE("u_mag_gate"), .RULE("no bin entered the magnitude stage (absolute_valid)")
) u_mag_gate_check (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .open(absolute_valid), .gated_clk(mag_clk));

bind peak_interp gate_clock_check #(
  .GATE("u_clock_gate"), .RULE("no bin arrived or in flight, search and division idle, located and done low")
) u_clock_gate_check (.clk(clk), .rst_n(rst_n), .test_mode(test_mode),
                      .open(bin_valid | absolute_valid | mag_valid | (state != IDLE) | located | done),
                      .gated_clk(unit_clk));

bind cordic_phase gate_clock_check #(
  .GATE("u_clock_gate"), .RULE("start, busy and done low")
) u_clock_gate_check (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .open(start | busy | done),
                      .gated_clk(unit_clk));

bind bin_out gate_clock_check #(
  .GATE("u_clock_gate"), .RULE("no engine done, read request or read-out in progress")
) u_clock_gate_check (.clk(clk), .rst_n(rst_n), .test_mode(test_mode),
                      .open(engine_done | read_valid | active | bin_valid), .gated_clk(unit_clk));

bind chan_regs gate_clock_check #(
  .GATE("u_held_gate"), .RULE("no result loaded (result_load)")
) u_held_gate_check (.clk(core_clk), .rst_n(core_rst_n), .test_mode(test_mode), .open(result_load),
                     .gated_clk(held_clk));

bind fft_banks gate_clock_check #(
  .GATE("u_port_gate"), .RULE("no bank access issued")
) u_port_gate_check (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .open(|{next_read, next_write}),
                     .gated_clk(port_clk));

bind fft_banks gate_clock_check #(
  .GATE("u_read_gate"), .RULE("no read request in that cycle or the three before"), .LATER(3)
) u_read_gate_check (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .open(|read_enable), .gated_clk(read_clk));

bind fft_engine gate_clock_check #(
  .GATE("u_twiddle_gate"), .RULE("the butterflies were not running")
) u_twiddle_gate_check (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .open(running), .gated_clk(twiddle_clk));

// TOP GATES
bind spatial_fft gate_clock_check #(
  .GATE("u_pipe_gate"), .RULE("no vector entering or in the pipeline")
) u_pipe_gate_check (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .open(vector_valid | (|valid)),
                     .gated_clk(pipe_clk));

bind angle_interp gate_clock_check #(
  .GATE("u_clock_gate"), .RULE("no strongest beam, division idle, done low and no clear")
) u_clock_gate_check (.clk(clk), .rst_n(rst_n), .test_mode(test_mode),
                      .open(best_valid | selected | dividing | finishing | done | clear), .gated_clk(unit_clk));

bind transpose_buf gate_clock_check #(
  .GATE("gen_write[0].u_write_gate"), .RULE("no bin of lane 0 (bin_valid[0])")
) u_write_gate_check0 (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .open(bin_valid[0]),
                       .gated_clk(gen_write[0].write_clk));

bind transpose_buf gate_clock_check #(
  .GATE("gen_write[1].u_write_gate"), .RULE("no bin of lane 1 (bin_valid[1])")
) u_write_gate_check1 (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .open(bin_valid[1]),
                       .gated_clk(gen_write[1].write_clk));

bind transpose_buf gate_clock_check #(
  .GATE("gen_write[2].u_write_gate"), .RULE("no bin of lane 2 (bin_valid[2])")
) u_write_gate_check2 (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .open(bin_valid[2]),
                       .gated_clk(gen_write[2].write_clk));

bind transpose_buf gate_clock_check #(
  .GATE("gen_write[3].u_write_gate"), .RULE("no bin of lane 3 (bin_valid[3])")
) u_write_gate_check3 (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .open(bin_valid[3]),
                       .gated_clk(gen_write[3].write_clk));

// KIT CELLS AND MACROS
bind sg13g2_slgcp_1 gate_clock_cell_probe u_gate_clock_probe (.CLK(CLK), .SCE(SCE), .GCLK(GCLK));
bind RM_IHPSG13_1P_64x64_c2_bm_bist gate_clock_macro_probe u_gate_clock_probe (.A_CLK(A_CLK), .A_MEN(A_MEN),
                                                                             .A_REN(A_REN));
bind garfish_tb gate_clock_report u_gate_clock_report ();
