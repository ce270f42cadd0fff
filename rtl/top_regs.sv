// Top node registers on the ring, with their crossings to and from the core clock.
module top_regs
  import garfish_pkg::*;
(
  // RING SIDE
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [3:0]  reg_raddr,
  output logic [15:0] reg_rdata,
  input  logic        reg_write,
  input  logic [3:0]  reg_waddr,
  input  logic [15:0] reg_wdata,

  // CORE SIDE
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  output logic        core_clear,            // core soft reset, synchronous
  output logic [3:0]  lane_enable,
  output logic [15:0] timeout,

  // REPLICA WRITES
  output logic        rep_write,
  output logic [7:0]  rep_address,
  output logic [31:0] rep_data,

  // MEMORY READS
  output logic        mem_read_replica,      // never in a cycle with rep_write
  output logic        mem_read_transpose,
  output logic [1:0]  mem_bank,
  output logic [7:0]  mem_address,
  input  logic        replica_data_valid,
  input  logic [31:0] replica_data,
  input  logic        transpose_data_valid,
  input  logic [31:0] transpose_data,

  // SEQUENCER STATUS
  input  logic        busy,
  input  logic        aborted,
  input  logic        dropped,
  input  logic [3:0]  late_lanes,
  input  logic [3:0]  included,
  input  logic [7:0]  ignored_count,
  input  logic [7:0]  abort_count,

  // RESULTS
  input  logic        result_valid,
  input  logic [15:0] capture_cycles,
  input  logic [15:0] pulse_cycles,
  input  logic [10:0] angle,
  input  logic [2:0]  beam,
  input  logic [7:0]  beam_bin
);

  localparam logic [3:0] ADDR_ID             = 4'h0;
  localparam logic [3:0] ADDR_CONTROL        = 4'h1;
  localparam logic [3:0] ADDR_STATUS         = 4'h2;
  localparam logic [3:0] ADDR_TIMEOUT        = 4'h3;
  localparam logic [3:0] ADDR_PULSE_COUNT    = 4'h4;
  localparam logic [3:0] ADDR_EVENT_COUNT    = 4'h5;
  localparam logic [3:0] ADDR_ANGLE          = 4'h6;
  localparam logic [3:0] ADDR_BEAM           = 4'h7;
  localparam logic [3:0] ADDR_CAPTURE_CYCLES = 4'h8;
  localparam logic [3:0] ADDR_PULSE_CYCLES   = 4'h9;
  localparam logic [3:0] ADDR_REP_ADDR       = 4'hA;
  localparam logic [3:0] ADDR_REP_DATA_HI    = 4'hB;
  localparam logic [3:0] ADDR_REP_DATA_LO    = 4'hC;
  localparam logic [3:0] ADDR_MEM_ADDR       = 4'hD;
  localparam logic [3:0] ADDR_MEM_DATA_HI    = 4'hE;
  localparam logic [3:0] ADDR_MEM_DATA_LO    = 4'hF;

  localparam int EVENT_BITS = 26;

  // RING SIDE REGISTERS
  logic        control_core_reset;
  logic [3:0]  control_lane_enable;
  logic [15:0] timeout_value;
  logic        timeout_toggle;
  logic [7:0]  replica_address;
  logic [15:0] replica_data_hi;
  logic [15:0] replica_data_lo;
  logic [7:0]  replica_held_address;
  logic        replica_toggle;
  logic [10:0] memory_address;
  logic        memory_toggle;
  logic        memory_busy;
  logic        memory_again;
  logic [31:0] memory_data;

  logic write_control;
  logic write_timeout;
  logic write_replica_address;
  logic write_replica_hi;
  logic write_replica_lo;
  logic write_memory_address;
  logic memory_done;

  assign write_control = reg_write && reg_waddr == ADDR_CONTROL;
  assign write_timeout = reg_write && reg_waddr == ADDR_TIMEOUT;
  assign write_replica_address = reg_write && reg_waddr == ADDR_REP_ADDR;
  assign write_replica_hi = reg_write && reg_waddr == ADDR_REP_DATA_HI;
  assign write_replica_lo = reg_write && reg_waddr == ADDR_REP_DATA_LO;
  assign write_memory_address = reg_write && reg_waddr == ADDR_MEM_ADDR;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      control_core_reset <= 1'b0;
      control_lane_enable <= 4'hF;
      timeout_value <= 16'(TIMEOUT_DEFAULT);
      timeout_toggle <= 1'b0;
      replica_address <= '0;
      replica_data_hi <= '0;
      replica_data_lo <= '0;
      replica_held_address <= '0;
      replica_toggle <= 1'b0;
    end else begin
      if (write_control) begin
        control_core_reset <= reg_wdata[0];
        control_lane_enable <= reg_wdata[7:4];
      end

      if (write_timeout) begin
        timeout_value <= reg_wdata;
        timeout_toggle <= ~timeout_toggle;
      end

      if (write_replica_address) begin
        replica_address <= reg_wdata[7:0];
      end

      if (write_replica_hi) begin
        replica_data_hi <= reg_wdata;
      end

      // The word goes to the core on the toggle, and the address moves on.
      if (write_replica_lo) begin
        replica_data_lo <= reg_wdata;
        replica_held_address <= replica_address;
        replica_address <= replica_address + 8'd1;
        replica_toggle <= ~replica_toggle;
      end
    end
  end

  // MEMORY READ REQUESTS
  // A request goes to the core on a toggle. MEM_ADDR written again while a read
  // is out is kept and read once the first read returns, so MEM_DATA holds the
  // word at the last address written when mem_busy falls.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      memory_address <= '0;
      memory_toggle <= 1'b0;
      memory_busy <= 1'b0;
      memory_again <= 1'b0;
    end else begin
      if (write_memory_address) begin
        memory_address <= reg_wdata[10:0];
      end

      if (write_memory_address && !memory_busy) begin
        memory_toggle <= ~memory_toggle;
        memory_busy <= 1'b1;
      end else if (memory_done) begin
        if (memory_again || write_memory_address) begin
          memory_toggle <= ~memory_toggle;
          memory_again <= 1'b0;
        end else begin
          memory_busy <= 1'b0;
        end
      end else if (write_memory_address) begin
        memory_again <= 1'b1;
      end
    end
  end

  // RING TO CORE
  // Levels cross on two flops a bit. TIMEOUT, the replica word and the memory
  // address are held in the ring domain and taken on a synchronised toggle.
  logic core_reset_level;

  sync_2ff u_core_reset_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (control_core_reset),
    .q    (core_reset_level)
  );

  assign core_clear = core_reset_level & ~test_mode;

  sync_2ff #(
    .WIDTH      (4),
    .RESET_VALUE(4'hF)
  ) u_lane_enable_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (control_lane_enable),
    .q    (lane_enable)
  );

  logic [2:0] ring_toggle;
  logic [2:0] ring_toggle_core;
  logic [2:0] ring_toggle_seen;
  logic [2:0] ring_toggle_change;

  assign ring_toggle = {memory_toggle, replica_toggle, timeout_toggle};

  sync_2ff #(
    .WIDTH(3)
  ) u_ring_toggle_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (ring_toggle),
    .q    (ring_toggle_core)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ring_toggle_seen <= '0;
    end else begin
      ring_toggle_seen <= ring_toggle_core;
    end
  end

  assign ring_toggle_change = ring_toggle_core ^ ring_toggle_seen;

  // TIMEOUT AND REPLICA WORD
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      timeout <= 16'(TIMEOUT_DEFAULT);
      rep_write <= 1'b0;
      rep_address <= '0;
      rep_data <= '0;
    end else begin
      if (ring_toggle_change[0]) begin
        timeout <= timeout_value;
      end

      rep_write <= ring_toggle_change[1];
      if (ring_toggle_change[1]) begin
        rep_address <= replica_held_address;
        rep_data <= {replica_data_hi, replica_data_lo};
      end
    end
  end

  // MEMORY READS
  // A read waits while a pulse is in progress and never shares a cycle with a
  // replica write. Banks 5 to 7 hold no memory and read as 0.
  logic        memory_pending;
  logic        memory_waiting;
  logic [2:0]  memory_bank_core;
  logic [31:0] memory_data_core;
  logic        memory_done_toggle;
  logic        memory_issue;

  assign memory_issue = memory_pending && !memory_waiting && !busy && !rep_write;
  assign mem_read_replica = memory_issue && memory_bank_core == 3'd4;
  assign mem_read_transpose = memory_issue && !memory_bank_core[2];
  assign mem_bank = memory_bank_core[1:0];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      memory_pending <= 1'b0;
      memory_waiting <= 1'b0;
      memory_bank_core <= '0;
      mem_address <= '0;
      memory_data_core <= '0;
      memory_done_toggle <= 1'b0;
    end else begin
      if (ring_toggle_change[2]) begin
        memory_pending <= 1'b1;
        memory_bank_core <= memory_address[10:8];
        mem_address <= memory_address[7:0];
      end else if (memory_issue && memory_bank_core > 3'd4) begin
        memory_pending <= 1'b0;
        memory_data_core <= '0;
        memory_done_toggle <= ~memory_done_toggle;
      end else if (memory_issue) begin
        memory_waiting <= 1'b1;
      end else if (memory_waiting && (replica_data_valid || transpose_data_valid)) begin
        memory_pending <= 1'b0;
        memory_waiting <= 1'b0;
        memory_data_core <= replica_data_valid ? replica_data : transpose_data;
        memory_done_toggle <= ~memory_done_toggle;
      end
    end
  end

  // CORE TO RING
  // Results are held in the core from result_valid and taken on a toggle. The
  // status fields and event counts go as a snapshot that is refreshed once
  // the ring has acknowledged the last one. Busy is a level.
  logic [10:0] held_angle;
  logic [2:0]  held_beam;
  logic [7:0]  held_bin;
  logic [15:0] held_capture_cycles;
  logic [15:0] held_pulse_cycles;
  logic        result_toggle;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held_angle <= '0;
      held_beam <= '0;
      held_bin <= '0;
      held_capture_cycles <= '0;
      held_pulse_cycles <= '0;
      result_toggle <= 1'b0;
    end else if (result_valid) begin
      held_angle <= angle;
      held_beam <= beam;
      held_bin <= beam_bin;
      held_capture_cycles <= capture_cycles;
      held_pulse_cycles <= pulse_cycles;
      result_toggle <= ~result_toggle;
    end
  end

  logic [EVENT_BITS-1:0] event_live;
  logic [EVENT_BITS-1:0] event_snapshot;
  logic                  event_request;
  logic                  event_acknowledge;
  logic                  event_acknowledge_core;

  assign event_live = {included, late_lanes, abort_count, ignored_count, dropped, aborted};

  sync_2ff u_event_acknowledge_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (event_acknowledge),
    .q    (event_acknowledge_core)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_snapshot <= '0;
      event_request <= 1'b0;
    end else if (event_acknowledge_core == event_request && event_snapshot != event_live) begin
      event_snapshot <= event_live;
      event_request <= ~event_request;
    end
  end

  // RING CAPTURE
  logic [2:0] core_toggle;
  logic [2:0] core_toggle_ring;
  logic [2:0] core_toggle_seen;
  logic [2:0] core_toggle_change;
  logic       busy_ring;

  assign core_toggle = {memory_done_toggle, event_request, result_toggle};

  sync_2ff #(
    .WIDTH(3)
  ) u_core_toggle_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (core_toggle),
    .q    (core_toggle_ring)
  );

  sync_2ff u_busy_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (busy),
    .q    (busy_ring)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      core_toggle_seen <= '0;
    end else begin
      core_toggle_seen <= core_toggle_ring;
    end
  end

  assign core_toggle_change = core_toggle_ring ^ core_toggle_seen;
  assign memory_done = core_toggle_change[2];

  logic [15:0]           pulse_count;
  logic [10:0]           result_angle;
  logic [2:0]            result_beam;
  logic [7:0]            result_bin;
  logic [15:0]           result_capture_cycles;
  logic [15:0]           result_pulse_cycles;
  logic [EVENT_BITS-1:0] event_ring;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      pulse_count <= '0;
      result_angle <= '0;
      result_beam <= '0;
      result_bin <= '0;
      result_capture_cycles <= '0;
      result_pulse_cycles <= '0;
      event_ring <= '0;
      event_acknowledge <= 1'b0;
      memory_data <= '0;
    end else begin
      if (core_toggle_change[0]) begin
        pulse_count <= pulse_count + 16'd1;
        result_angle <= held_angle;
        result_beam <= held_beam;
        result_bin <= held_bin;
        result_capture_cycles <= held_capture_cycles;
        result_pulse_cycles <= held_pulse_cycles;
      end

      if (core_toggle_change[1]) begin
        event_ring <= event_snapshot;
        event_acknowledge <= core_toggle_ring[1];
      end

      if (memory_done) begin
        memory_data <= memory_data_core;
      end
    end
  end

  // READ DATA
  logic [3:0] status_included;
  logic [3:0] status_late_lanes;
  logic [7:0] status_aborts;
  logic [7:0] status_ignored;
  logic       status_dropped;
  logic       status_aborted;

  assign {status_included, status_late_lanes, status_aborts, status_ignored, status_dropped, status_aborted} = event_ring;

  always_comb begin
    case (reg_raddr)
      ADDR_ID:             reg_rdata = CHIP_ID;
      ADDR_CONTROL:        reg_rdata = {8'd0, control_lane_enable, 3'd0, control_core_reset};
      ADDR_STATUS:         reg_rdata = {4'd0, status_included, status_late_lanes, memory_busy, status_dropped, status_aborted, busy_ring};
      ADDR_TIMEOUT:        reg_rdata = timeout_value;
      ADDR_PULSE_COUNT:    reg_rdata = pulse_count;
      ADDR_EVENT_COUNT:    reg_rdata = {status_aborts, status_ignored};
      ADDR_ANGLE:          reg_rdata = {5'd0, result_angle};
      ADDR_BEAM:           reg_rdata = {result_bin, 5'd0, result_beam};
      ADDR_CAPTURE_CYCLES: reg_rdata = result_capture_cycles;
      ADDR_PULSE_CYCLES:   reg_rdata = result_pulse_cycles;
      ADDR_REP_ADDR:       reg_rdata = {8'd0, replica_address};
      ADDR_REP_DATA_HI:    reg_rdata = replica_data_hi;
      ADDR_REP_DATA_LO:    reg_rdata = replica_data_lo;
      ADDR_MEM_ADDR:       reg_rdata = {5'd0, memory_address};
      ADDR_MEM_DATA_HI:    reg_rdata = memory_data[31:16];
      ADDR_MEM_DATA_LO:    reg_rdata = memory_data[15:0];
      default:             reg_rdata = '0;
    endcase
  end

endmodule
