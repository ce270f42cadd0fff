// Shifts a random sequence through the six scan chains of the chip netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS = 6;
  localparam time PERIOD = 40ns;   // 25 MHz shift clock
  localparam time DRIVE  = 5ns;    // scan_in after the rising edge
  localparam time STROBE = 38ns;   // scan_out before the next rising edge
  localparam int  SHOWN  = 4;      // misses printed per chain

  // CHIP PORTS
  logic       adc0_clk = 0;
  logic       adc1_clk = 0;
  logic       adc2_clk = 0;
  logic       adc3_clk = 0;
  logic       core_clk = 0;
  logic       ring_clk = 0;
  logic       ring_frame_in = 0;
  wire        ring_frame_out;
  logic       rst_n = 1;
  logic       scan_en = 1;
  logic       test_mode = 1;
  logic       trigger = 0;
  logic [9:0] adc0_data = '0;
  logic [9:0] adc1_data = '0;
  logic [9:0] adc2_data = '0;
  logic [9:0] adc3_data = '0;
  logic [3:0] ring_in = '0;
  wire  [3:0] ring_out;
  logic [5:0] scan_in = '0;
  wire  [5:0] scan_out;

  garfish_top dut (.*);

  always #(PERIOD / 2) core_clk = ~core_clk;

  // CHAINS
  int length [CHAINS];
  bit inverted [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int longest;
  int extra_cycles;
  int cycles;
  int seed;
  logic [CHAINS-1:0] driven [];

  task automatic read_lengths();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain%0d_inverted=%%d", chain), inverted[chain])) begin
        $fatal(1, "no traced length for chain %0d", chain);
      end
      if (length[chain] > longest) longest = length[chain];
    end
    if (!$value$plusargs("extra_cycles=%d", extra_cycles)) extra_cycles = longest + 64;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    cycles = longest + extra_cycles;
    driven = new[cycles];
    $display("shifting %0d cycles of %0d ns, sequence seed %0d", cycles, PERIOD / 1ns, seed);
  endtask

  // SHIFT
  // The sequence is a 32-bit xorshift, whose low six bits feed the chains.
  logic [31:0] sequence_state;

  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    read_lengths();
    sequence_state = 32'h9e37_79b9 ^ seed;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge core_clk);
      #(DRIVE);
      sequence_state = next_state(sequence_state);
      scan_in = sequence_state[CHAINS-1:0];
      driven[cycle] = scan_in;
      #(STROBE - DRIVE);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = driven[cycle - length[chain]][chain] ^ inverted[chain];
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
          end
          if (scan_out[chain] !== expected && mismatches[chain] + unknown[chain] <= SHOWN) begin
            $display("chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
      end
    end
    report();
  end

  // RESULTS
  task automatic report();
    bit failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, bits checked %0d, mismatches %0d, unknown %0d",
               chain, length[chain], checked[chain], mismatches[chain], unknown[chain]);
      if (checked[chain] == 0 || mismatches[chain] != 0 || unknown[chain] != 0) failed = 1;
    end
    if (failed) begin
      $error("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  endtask

endmodule

// The bond pads are physical only.
module bondpad_70x70 (
  input pad
);
endmodule
