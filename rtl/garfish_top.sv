// Garfish-PPC chip: pad ring, four channel partitions and the top band.
module garfish_top (
  // LANES
  input  wire       adc0_clk,
  input  wire [9:0] adc0_data,
  input  wire       adc1_clk,
  input  wire [9:0] adc1_data,
  input  wire       adc2_clk,
  input  wire [9:0] adc2_data,
  input  wire       adc3_clk,
  input  wire [9:0] adc3_data,

  // RING
  input  wire       ring_clk,
  input  wire [3:0] ring_in,
  input  wire       ring_frame_in,
  output wire [3:0] ring_out,
  output wire       ring_frame_out,

  // PULSE AND CLOCK
  input  wire       trigger,
  input  wire       core_clk,

  // CONTROL AND TEST
  input  wire       rst_n,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire [5:0] scan_in,
  output wire [5:0] scan_out
);

  // LANE PADS
  wire [3:0]      adc_clk_core;
  wire [3:0][9:0] adc_data_core;

  pad_in u_pad_adc0_clk (
    .pad    (adc0_clk),
    .to_core(adc_clk_core[0])
  );

  pad_in #(
    .WIDTH(10)
  ) u_pad_adc0_data (
    .pad    (adc0_data),
    .to_core(adc_data_core[0])
  );

  pad_in u_pad_adc1_clk (
    .pad    (adc1_clk),
    .to_core(adc_clk_core[1])
  );

  pad_in #(
    .WIDTH(10)
  ) u_pad_adc1_data (
    .pad    (adc1_data),
    .to_core(adc_data_core[1])
  );

  pad_in u_pad_adc2_clk (
    .pad    (adc2_clk),
    .to_core(adc_clk_core[2])
  );

  pad_in #(
    .WIDTH(10)
  ) u_pad_adc2_data (
    .pad    (adc2_data),
    .to_core(adc_data_core[2])
  );

  pad_in u_pad_adc3_clk (
    .pad    (adc3_clk),
    .to_core(adc_clk_core[3])
  );

  pad_in #(
    .WIDTH(10)
  ) u_pad_adc3_data (
    .pad    (adc3_data),
    .to_core(adc_data_core[3])
  );

  // RING PADS
  wire       ring_clk_core;
  wire [3:0] ring_in_core;
  wire       ring_frame_in_core;
  wire [3:0] ring_out_core;
  wire       ring_frame_out_core;

  pad_in u_pad_ring_clk (
    .pad    (ring_clk),
    .to_core(ring_clk_core)
  );

  pad_in #(
    .WIDTH(4)
  ) u_pad_ring_in (
    .pad    (ring_in),
    .to_core(ring_in_core)
  );

  pad_in u_pad_ring_frame_in (
    .pad    (ring_frame_in),
    .to_core(ring_frame_in_core)
  );

  pad_out #(
    .WIDTH(4)
  ) u_pad_ring_out (
    .from_core(ring_out_core),
    .pad      (ring_out)
  );

  pad_out u_pad_ring_frame_out (
    .from_core(ring_frame_out_core),
    .pad      (ring_frame_out)
  );

  // PULSE AND CLOCK PADS
  wire trigger_core;
  wire core_clock;

  pad_in u_pad_trigger (
    .pad    (trigger),
    .to_core(trigger_core)
  );

  pad_in u_pad_core_clk (
    .pad    (core_clk),
    .to_core(core_clock)
  );

  // CONTROL AND TEST PADS
  wire       rst_n_core;
  wire       test_mode_core;
  wire       scan_en_core;
  // Chains 4 and 5 start at scan_in_core[5:4] once the flow stitches them.
  // verilator lint_off UNUSEDSIGNAL
  wire [5:0] scan_in_core;
  // verilator lint_on UNUSEDSIGNAL
  wire [5:0] scan_out_core;
  wire [5:0] chain_out;

  pad_in u_pad_rst_n (
    .pad    (rst_n),
    .to_core(rst_n_core)
  );

  pad_in u_pad_test_mode (
    .pad    (test_mode),
    .to_core(test_mode_core)
  );

  pad_in u_pad_scan_en (
    .pad    (scan_en),
    .to_core(scan_en_core)
  );

  pad_in #(
    .WIDTH(6)
  ) u_pad_scan_in (
    .pad    (scan_in),
    .to_core(scan_in_core)
  );

  pad_out #(
    .WIDTH(6)
  ) u_pad_scan_out (
    .from_core(scan_out_core),
    .pad      (scan_out)
  );

  // SUPPLY PADS
  // Core supply on every edge, pad ring supply on the north and south edges
  // beside the output pads. Their supply pins are joined in the layout, and
  // nothing connects to them in RTL, so they are kept.
  (* keep *) sg13g2_IOPadVdd   u_vdd_west     ();
  (* keep *) sg13g2_IOPadVss   u_vss_west     ();
  (* keep *) sg13g2_IOPadVdd   u_vdd_east     ();
  (* keep *) sg13g2_IOPadVss   u_vss_east     ();
  (* keep *) sg13g2_IOPadVdd   u_vdd_south0   ();
  (* keep *) sg13g2_IOPadVdd   u_vdd_south1   ();
  (* keep *) sg13g2_IOPadVss   u_vss_south0   ();
  (* keep *) sg13g2_IOPadVss   u_vss_south1   ();
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_south0 ();
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_south1 ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_south0 ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_south1 ();
  (* keep *) sg13g2_IOPadVdd   u_vdd_north0   ();
  (* keep *) sg13g2_IOPadVdd   u_vdd_north1   ();
  (* keep *) sg13g2_IOPadVss   u_vss_north0   ();
  (* keep *) sg13g2_IOPadVss   u_vss_north1   ();
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_north0 ();
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_north1 ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_north0 ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_north1 ();

  // CLOCK ROOTS AND RESETS
  // This mux serves the top node only. Each partition muxes its own lane and
  // ring clocks, so every ring node sees one mux between pad and tree.
  wire ring_clock;
  wire core_rst_n;
  wire ring_rst_n;

  clock_mux u_ring_clock_mux (
    .clk_func   (ring_clk_core),
    .clk_test   (core_clock),
    .select_test(test_mode_core),
    .clk_out    (ring_clock)
  );

  reset_sync u_core_reset_sync (
    .clk      (core_clock),
    .rst_n_in (rst_n_core),
    .test_mode(test_mode_core),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_ring_reset_sync (
    .clk      (ring_clock),
    .rst_n_in (rst_n_core),
    .test_mode(test_mode_core),
    .rst_n_out(ring_rst_n)
  );

  // RING NODE
  // Hop 0 is the top node, hops 1 to 4 are the partitions in order.
  wire [4:0][3:0] ring_hop;
  wire [4:0]      frame_hop;
  wire [3:0]      reg_raddr;
  wire [15:0]     reg_rdata;
  wire            reg_write;
  wire [3:0]      reg_waddr;
  wire [15:0]     reg_wdata;

  ring_node u_ring_node (
    .clk           (ring_clock),
    .rst_n         (ring_rst_n),
    .ring_in       (ring_in_core),
    .ring_frame_in (ring_frame_in_core),
    .ring_out      (ring_hop[0]),
    .ring_frame_out(frame_hop[0]),
    .reg_raddr     (reg_raddr),
    .reg_rdata     (reg_rdata),
    .reg_write     (reg_write),
    .reg_waddr     (reg_waddr),
    .reg_wdata     (reg_wdata)
  );

  assign ring_out_core = ring_hop[4];
  assign ring_frame_out_core = frame_hop[4];

  // TOP REGISTERS
  wire        core_clear;
  wire [3:0]  lane_enable;
  wire [15:0] timeout;
  wire        rep_write;
  wire [7:0]  rep_address;
  wire [31:0] rep_write_data;
  wire        mem_read_replica;
  wire        mem_read_transpose;
  wire [1:0]  mem_bank;
  wire [7:0]  mem_address;
  wire        replica_mem_valid;
  wire [31:0] replica_mem_data;
  wire        transpose_mem_valid;
  wire [31:0] transpose_mem_data;
  wire        busy;
  wire        aborted;
  wire        rep_dropped_status;
  wire [3:0]  late_lanes;
  wire [3:0]  included;
  wire [7:0]  ignored_count;
  wire [7:0]  abort_count;
  wire        result_valid;
  wire [15:0] capture_cycles;
  wire [15:0] pulse_cycles;
  wire [10:0] angle;
  wire [2:0]  beam;
  wire [7:0]  beam_bin;

  top_regs u_top_regs (
    .ring_clk            (ring_clock),
    .ring_rst_n          (ring_rst_n),
    .reg_raddr           (reg_raddr),
    .reg_rdata           (reg_rdata),
    .reg_write           (reg_write),
    .reg_waddr           (reg_waddr),
    .reg_wdata           (reg_wdata),
    .core_clk            (core_clock),
    .core_rst_n          (core_rst_n),
    .test_mode           (test_mode_core),
    .core_clear          (core_clear),
    .lane_enable         (lane_enable),
    .timeout             (timeout),
    .rep_write           (rep_write),
    .rep_address         (rep_address),
    .rep_data            (rep_write_data),
    .mem_read_replica    (mem_read_replica),
    .mem_read_transpose  (mem_read_transpose),
    .mem_bank            (mem_bank),
    .mem_address         (mem_address),
    .replica_data_valid  (replica_mem_valid),
    .replica_data        (replica_mem_data),
    .transpose_data_valid(transpose_mem_valid),
    .transpose_data      (transpose_mem_data),
    .busy                (busy),
    .aborted             (aborted),
    .dropped             (rep_dropped_status),
    .late_lanes          (late_lanes),
    .included            (included),
    .ignored_count       (ignored_count),
    .abort_count         (abort_count),
    .result_valid        (result_valid),
    .capture_cycles      (capture_cycles),
    .pulse_cycles        (pulse_cycles),
    .angle               (angle),
    .beam                (beam),
    .beam_bin            (beam_bin)
  );

  // PULSE SEQUENCER
  wire [3:0]      chan_trigger;
  wire            smp_pop;
  wire            smp_flush;
  wire [3:0][8:0] smp_count;
  wire [3:0]      smp_in_reset;
  wire [3:0]      smp_idle;
  wire            capturing;
  wire            prefetch;
  wire            pop;
  wire            write_dropped;
  wire [3:0]      bin_last;
  wire            sweep_start;
  wire            datapath_clear;
  wire            angle_done;

  pulse_seq u_pulse_seq (
    .clk           (core_clock),
    .rst_n         (core_rst_n),
    .clear         (core_clear),
    .test_mode     (test_mode_core),
    .trigger_pad   (trigger_core),
    .lane_enable   (lane_enable),
    .timeout       (timeout),
    .smp_count     (smp_count),
    .smp_in_reset  (smp_in_reset),
    .smp_idle      (smp_idle),
    .lane_trigger  (chan_trigger),
    .smp_pop       (smp_pop),
    .smp_flush     (smp_flush),
    .capturing     (capturing),
    .prefetch      (prefetch),
    .pop           (pop),
    .rep_dropped   (write_dropped),
    .bin_last      (bin_last),
    .sweep_start   (sweep_start),
    .included      (included),
    .datapath_clear(datapath_clear),
    .angle_done    (angle_done),
    .busy          (busy),
    .aborted       (aborted),
    .dropped       (rep_dropped_status),
    .late_lanes    (late_lanes),
    .ignored_count (ignored_count),
    .abort_count   (abort_count),
    .result_valid  (result_valid),
    .capture_cycles(capture_cycles),
    .pulse_cycles  (pulse_cycles)
  );

  // REPLICA BROADCAST
  wire [31:0] rep_data;

  replica_bcast u_replica_bcast (
    .clk           (core_clock),
    .rst_n         (core_rst_n),
    .clear         (datapath_clear),
    .write         (rep_write),
    .write_address (rep_address),
    .write_data    (rep_write_data),
    .write_dropped (write_dropped),
    .capturing     (capturing),
    .prefetch      (prefetch),
    .pop           (pop),
    .rep_data      (rep_data),
    .mem_read      (mem_read_replica),
    .mem_address   (mem_address),
    .mem_data_valid(replica_mem_valid),
    .mem_data      (replica_mem_data)
  );

  // TRANSPOSE BUFFER
  wire [3:0]       bin_valid;
  wire [3:0][7:0]  bin_addr;
  wire [3:0][31:0] bin_data;
  wire [3:0][3:0]  bin_exp;
  wire             vector_valid;
  wire [7:0]       vector_bin;
  wire [3:0][31:0] vector_data;

  transpose_buf u_transpose_buf (
    .clk           (core_clock),
    .rst_n         (core_rst_n),
    .clear         (datapath_clear),
    .bin_valid     (bin_valid),
    .bin_addr      (bin_addr),
    .bin_data      (bin_data),
    .bin_last      (bin_last),
    .sweep_start   (sweep_start),
    .vector_valid  (vector_valid),
    .vector_bin    (vector_bin),
    .vector_data   (vector_data),
    .mem_read      (mem_read_transpose),
    .mem_bank      (mem_bank),
    .mem_address   (mem_address),
    .mem_data_valid(transpose_mem_valid),
    .mem_data      (transpose_mem_data)
  );

  // SPATIAL TRANSFORM AND ANGLE
  wire             best_valid;
  wire [7:0]       best_bin;
  wire [2:0]       best_beam;
  wire [7:0][18:0] best_magnitudes;

  spatial_fft u_spatial_fft (
    .clk            (core_clock),
    .rst_n          (core_rst_n),
    .clear          (datapath_clear),
    .start          (sweep_start),
    .included       (included),
    .exponents      (bin_exp),
    .vector_valid   (vector_valid),
    .vector_bin     (vector_bin),
    .vector_data    (vector_data),
    .best_valid     (best_valid),
    .best_bin       (best_bin),
    .best_beam      (best_beam),
    .best_magnitudes(best_magnitudes)
  );

  angle_interp u_angle_interp (
    .clk            (core_clock),
    .rst_n          (core_rst_n),
    .clear          (datapath_clear),
    .best_valid     (best_valid),
    .best_bin       (best_bin),
    .best_beam      (best_beam),
    .best_magnitudes(best_magnitudes),
    .done           (angle_done),
    .angle          (angle),
    .beam           (beam),
    .bin            (beam_bin)
  );

  // CHANNEL PARTITIONS
  garfish_chan u_chan0 (
    .adc_clk       (adc_clk_core[0]),
    .adc_data      (adc_data_core[0]),
    .trigger       (chan_trigger[0]),
    .core_clk      (core_clock),
    .ring_clk      (ring_clk_core),
    .rst_n         (rst_n_core),
    .rep_data      (rep_data),
    .smp_pop       (smp_pop),
    .smp_flush     (smp_flush),
    .smp_count     (smp_count[0]),
    .smp_in_reset  (smp_in_reset[0]),
    .smp_idle      (smp_idle[0]),
    .bin_valid     (bin_valid[0]),
    .bin_addr      (bin_addr[0]),
    .bin_data      (bin_data[0]),
    .bin_exp       (bin_exp[0]),
    .ring_in       (ring_hop[0]),
    .ring_frame_in (frame_hop[0]),
    .ring_out      (ring_hop[1]),
    .ring_frame_out(frame_hop[1]),
    .test_mode     (test_mode_core),
    .scan_en       (scan_en_core),
    .scan_in       (scan_in_core[0]),
    .scan_out      (chain_out[0])
  );

  garfish_chan u_chan1 (
    .adc_clk       (adc_clk_core[1]),
    .adc_data      (adc_data_core[1]),
    .trigger       (chan_trigger[1]),
    .core_clk      (core_clock),
    .ring_clk      (ring_clk_core),
    .rst_n         (rst_n_core),
    .rep_data      (rep_data),
    .smp_pop       (smp_pop),
    .smp_flush     (smp_flush),
    .smp_count     (smp_count[1]),
    .smp_in_reset  (smp_in_reset[1]),
    .smp_idle      (smp_idle[1]),
    .bin_valid     (bin_valid[1]),
    .bin_addr      (bin_addr[1]),
    .bin_data      (bin_data[1]),
    .bin_exp       (bin_exp[1]),
    .ring_in       (ring_hop[1]),
    .ring_frame_in (frame_hop[1]),
    .ring_out      (ring_hop[2]),
    .ring_frame_out(frame_hop[2]),
    .test_mode     (test_mode_core),
    .scan_en       (scan_en_core),
    .scan_in       (scan_in_core[1]),
    .scan_out      (chain_out[1])
  );

  garfish_chan u_chan2 (
    .adc_clk       (adc_clk_core[2]),
    .adc_data      (adc_data_core[2]),
    .trigger       (chan_trigger[2]),
    .core_clk      (core_clock),
    .ring_clk      (ring_clk_core),
    .rst_n         (rst_n_core),
    .rep_data      (rep_data),
    .smp_pop       (smp_pop),
    .smp_flush     (smp_flush),
    .smp_count     (smp_count[2]),
    .smp_in_reset  (smp_in_reset[2]),
    .smp_idle      (smp_idle[2]),
    .bin_valid     (bin_valid[2]),
    .bin_addr      (bin_addr[2]),
    .bin_data      (bin_data[2]),
    .bin_exp       (bin_exp[2]),
    .ring_in       (ring_hop[2]),
    .ring_frame_in (frame_hop[2]),
    .ring_out      (ring_hop[3]),
    .ring_frame_out(frame_hop[3]),
    .test_mode     (test_mode_core),
    .scan_en       (scan_en_core),
    .scan_in       (scan_in_core[2]),
    .scan_out      (chain_out[2])
  );

  garfish_chan u_chan3 (
    .adc_clk       (adc_clk_core[3]),
    .adc_data      (adc_data_core[3]),
    .trigger       (chan_trigger[3]),
    .core_clk      (core_clock),
    .ring_clk      (ring_clk_core),
    .rst_n         (rst_n_core),
    .rep_data      (rep_data),
    .smp_pop       (smp_pop),
    .smp_flush     (smp_flush),
    .smp_count     (smp_count[3]),
    .smp_in_reset  (smp_in_reset[3]),
    .smp_idle      (smp_idle[3]),
    .bin_valid     (bin_valid[3]),
    .bin_addr      (bin_addr[3]),
    .bin_data      (bin_data[3]),
    .bin_exp       (bin_exp[3]),
    .ring_in       (ring_hop[3]),
    .ring_frame_in (frame_hop[3]),
    .ring_out      (ring_hop[4]),
    .ring_frame_out(frame_hop[4]),
    .test_mode     (test_mode_core),
    .scan_en       (scan_en_core),
    .scan_in       (scan_in_core[3]),
    .scan_out      (chain_out[3])
  );

  // TOP SCAN CHAINS
  // Chains 4 and 5 are stitched through the top by the flow, so their inputs
  // end here and their outputs are tied low until then.
  assign chain_out[5:4] = 2'b00;

  // SCAN OUTPUTS
  // The chains reach their pads only while scan_en is high, so that no
  // functional path ends on a scan output pad.
  assign scan_out_core = chain_out & {6{scan_en_core}};

endmodule
