// Unit testbench of two chained ring nodes, the second with the partition registers.
module ring_node_tb;
  import garfish_pkg::*;

  typedef logic [3:0] nibble_t;
  typedef nibble_t    frame_t[$];

  // CLOCKS
  real ring_half_ns = 20.0;
  real core_half_ns = 3.225;
  int  seed = 1;

  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;
  logic monitoring = 1'b0;   // from the first reset on

  initial begin
    int value;
    if ($value$plusargs("ring_ps=%d", value)) ring_half_ns = value / 2000.0;
    if ($value$plusargs("seed=%d", value)) seed = value;
    void'($urandom(seed));
    forever #(ring_half_ns) ring_clk = ~ring_clk;
  end

  initial begin
    #1.7;
    forever #(core_half_ns) core_clk = ~core_clk;
  end

  // RESETS
  // Node resets come from reset synchronisers on the pad reset, or straight
  // from the testbench when a release must fall on a chosen nibble.
  logic pad_rst_n = 1'b0;
  logic core_rst_n_in = 1'b0;
  logic synced_rst_a_n;
  logic synced_rst_b_n;
  logic core_rst_n;
  logic direct_a = 1'b0;
  logic direct_b = 1'b0;
  logic direct_rst_a_n = 1'b1;
  logic direct_rst_b_n = 1'b1;
  logic rst_a_n;
  logic rst_b_n;

  reset_sync u_reset_a (
    .clk      (ring_clk),
    .rst_n_in (pad_rst_n),
    .test_mode(1'b0),
    .rst_n_out(synced_rst_a_n)
  );

  reset_sync u_reset_b (
    .clk      (ring_clk),
    .rst_n_in (pad_rst_n),
    .test_mode(1'b0),
    .rst_n_out(synced_rst_b_n)
  );

  reset_sync u_reset_core (
    .clk      (core_clk),
    .rst_n_in (core_rst_n_in),
    .test_mode(1'b0),
    .rst_n_out(core_rst_n)
  );

  assign rst_a_n = direct_a ? direct_rst_a_n : synced_rst_a_n;
  assign rst_b_n = direct_b ? direct_rst_b_n : synced_rst_b_n;

  // NODE A WITH A PLAIN REGISTER FILE
  logic [3:0]  ring_in = '0;
  logic        frame_in = 1'b0;
  logic [3:0]  ring_a;
  logic        frame_a;
  logic [3:0]  raddr_a;
  logic [15:0] rdata_a;
  logic        write_a;
  logic [3:0]  waddr_a;
  logic [15:0] wdata_a;
  logic [15:0] registers_a [16];
  int          writes_a = 0;

  ring_node u_node_a (
    .clk           (ring_clk),
    .rst_n         (rst_a_n),
    .ring_in       (ring_in),
    .ring_frame_in (frame_in),
    .ring_out      (ring_a),
    .ring_frame_out(frame_a),
    .reg_raddr     (raddr_a),
    .reg_rdata     (rdata_a),
    .reg_write     (write_a),
    .reg_waddr     (waddr_a),
    .reg_wdata     (wdata_a)
  );

  assign rdata_a = registers_a[raddr_a];

  always @(posedge ring_clk) begin
    if (monitoring && write_a) begin
      registers_a[waddr_a] <= wdata_a;
      writes_a++;
    end
  end

  // NODE B WITH THE PARTITION REGISTERS
  logic [3:0]  ring_b;
  logic        frame_b;
  logic [3:0]  raddr_b;
  logic [15:0] rdata_b;
  logic        write_b;
  logic [3:0]  waddr_b;
  logic [15:0] wdata_b;
  logic        lane_reset;
  int          writes_b = 0;

  logic        result_valid = 1'b0;
  logic [7:0]  peak_bin = '0;
  logic [15:0] delay = '0;
  logic [15:0] phase = '0;
  logic [15:0] peak_mag = '0;
  logic [3:0]  exponent = '0;
  logic [15:0] xform_cycles = '0;
  logic [9:0]  first_i = '0;
  logic [9:0]  first_q = '0;
  logic [3:0]  status_levels = '0;   // first_error, overflow, busy, in_reset

  ring_node u_node_b (
    .clk           (ring_clk),
    .rst_n         (rst_b_n),
    .ring_in       (ring_a),
    .ring_frame_in (frame_a),
    .ring_out      (ring_b),
    .ring_frame_out(frame_b),
    .reg_raddr     (raddr_b),
    .reg_rdata     (rdata_b),
    .reg_write     (write_b),
    .reg_waddr     (waddr_b),
    .reg_wdata     (wdata_b)
  );

  chan_regs u_regs (
    .ring_clk          (ring_clk),
    .ring_rst_n        (rst_b_n),
    .reg_raddr         (raddr_b),
    .reg_rdata         (rdata_b),
    .reg_write         (write_b),
    .reg_waddr         (waddr_b),
    .reg_wdata         (wdata_b),
    .lane_reset        (lane_reset),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .result_valid      (result_valid),
    .peak_bin          (peak_bin),
    .delay             (delay),
    .phase             (phase),
    .peak_mag          (peak_mag),
    .exponent          (exponent),
    .xform_cycles      (xform_cycles),
    .first_i           (first_i),
    .first_q           (first_q),
    .status_in_reset   (status_levels[0]),
    .status_busy       (status_levels[1]),
    .status_overflow   (status_levels[2]),
    .status_first_error(status_levels[3])
  );

  always @(posedge ring_clk) begin
    if (monitoring && write_b) begin
      writes_b++;
    end
  end

  // EXPECTED PARTITION REGISTERS
  logic [15:0] expected_b [16];

  initial begin
    for (int address = 0; address < 16; address++) begin
      expected_b[address] = '0;
    end
    expected_b[0] = 16'h6A5C;
  end

  // MONITORS
  // Every frame seen on either output is queued for the steps to compare.
  frame_t seen_a[$];
  frame_t seen_b[$];
  frame_t current_a;
  frame_t current_b;
  int     errors = 0;
  int     frames_checked = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  always @(posedge ring_clk) begin
    if (monitoring) begin
      if (frame_a) begin
        current_a.push_back(ring_a);
      end else if (current_a.size() != 0) begin
        seen_a.push_back(current_a);
        current_a = {};
      end
      if (frame_b) begin
        current_b.push_back(ring_b);
      end else if (current_b.size() != 0) begin
        seen_b.push_back(current_b);
        current_b = {};
      end
      if (!frame_a && ring_a != 0) begin
        fail("node A drives a nibble between frames");
      end
      if (!frame_b && ring_b != 0) begin
        fail("node B drives a nibble between frames");
      end
    end
  end

  // REFERENCE MODEL
  function automatic nibble_t check_of(frame_t frame);
    nibble_t check = '0;
    for (int index = 0; index < 7 && index < frame.size(); index++) begin
      check ^= frame[index];
    end
    return check;
  endfunction

  function automatic logic addressed(frame_t frame);
    return frame.size() > 1 && frame[0] == 4'h0 && (frame[1] == CMD_WRITE || frame[1] == CMD_READ);
  endfunction

  function automatic frame_t node_out(frame_t frame, logic [15:0] value);
    frame_t  result;
    nibble_t change = '0;
    logic    read;
    result = frame;
    read = addressed(frame) && frame[1] == CMD_READ;
    if (frame.size() > 0) begin
      result[0] = frame[0] - 4'd1;
    end
    if (addressed(frame)) begin
      result[1] = frame[1] | 4'h8;
    end
    for (int index = 3; index < 7 && index < frame.size(); index++) begin
      if (read) begin
        result[index] = value[15 - 4 * (index - 3) -: 4];
      end
    end
    for (int index = 0; index < 7 && index < frame.size(); index++) begin
      change ^= frame[index] ^ result[index];
    end
    if (frame.size() > 7) begin
      result[7] = frame[7] ^ change;
    end
    return result;
  endfunction

  function automatic logic writes(frame_t frame);
    return frame.size() == 8 && addressed(frame) && frame[1] == CMD_WRITE && check_of(frame) == frame[7];
  endfunction

  function automatic frame_t make_frame(nibble_t hop, nibble_t command, nibble_t address, logic [15:0] data);
    frame_t frame;
    frame = {hop, command, address, data[15:12], data[11:8], data[7:4], data[3:0]};
    frame.push_back(check_of(frame));
    return frame;
  endfunction

  function automatic string show(frame_t frame);
    string text = "";
    foreach (frame[index]) begin
      text = {text, $sformatf("%h", frame[index])};
    end
    return text;
  endfunction

  // STEPS
  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Inputs change at the falling edge, half a cycle from the sampling edge.
  task automatic drive(frame_t frame, int gap, int idle_before = 0);
    repeat (idle_before) @(negedge ring_clk);
    foreach (frame[index]) begin
      @(negedge ring_clk);
      ring_in <= frame[index];
      frame_in <= 1'b1;
    end
    @(negedge ring_clk);
    ring_in <= '0;
    frame_in <= 1'b0;
    repeat (gap - 1) @(negedge ring_clk);
  endtask

  task automatic compare(string name, frame_t seen[$], frame_t expected, logic present);
    if (!present) begin
      if (seen.size() != 0) begin
        fail($sformatf("%s: forwarded %s, expected nothing", name, show(seen[0])));
      end
    end else if (seen.size() != 1) begin
      fail($sformatf("%s: %0d frames forwarded, expected 1", name, seen.size()));
    end else if (seen[0] != expected) begin
      fail($sformatf("%s: forwarded %s, expected %s", name, show(seen[0]), show(expected)));
    end else begin
      frames_checked++;
    end
  endtask

  // Sends a frame through both nodes and checks each output against the
  // model and each register file against its expected writes. A node listed
  // as blind has not seen the head, so it forwards and writes nothing.
  task automatic send(string name, frame_t frame, logic blind_a = 1'b0, logic blind_b = 1'b0, int gap = 2,
                      int idle_before = 0);
    frame_t      out_a;
    frame_t      out_b;
    logic [15:0] before_a [16];
    logic        write_now_a;
    logic        write_now_b;
    int          writes_a_before;
    int          writes_b_before;
    out_a = node_out(frame, (frame.size() > 2) ? registers_a[frame[2]] : 16'h0000);
    out_b = node_out(out_a, (out_a.size() > 2) ? expected_b[out_a[2]] : 16'h0000);
    write_now_a = !blind_a && writes(frame);
    write_now_b = !blind_a && !blind_b && writes(out_a);
    before_a = registers_a;
    writes_a_before = writes_a;
    writes_b_before = writes_b;
    seen_a = {};
    seen_b = {};
    drive(frame, gap, idle_before);
    ring_cycles(4);
    compare({name, " at node A"}, seen_a, out_a, !blind_a);
    compare({name, " at node B"}, seen_b, out_b, !blind_a && !blind_b);
    if (write_now_a) begin
      before_a[frame[2]] = {frame[3], frame[4], frame[5], frame[6]};
    end
    if (registers_a != before_a || writes_a - writes_a_before != int'(write_now_a)) begin
      fail($sformatf("%s: node A registers changed wrongly", name));
    end
    if (writes_b - writes_b_before != int'(write_now_b)) begin
      fail($sformatf("%s: node B wrote %0d times", name, writes_b - writes_b_before));
    end
    if (write_now_b && out_a[2] == 4'h1) begin
      expected_b[1] = {15'd0, out_a[6][0]};
    end
    if (lane_reset != expected_b[1][0]) begin
      fail($sformatf("%s: lane_reset is %b", name, lane_reset));
    end
  endtask

  task automatic read_b(string name, nibble_t address, output logic [15:0] value);
    frame_t frame;
    frame = make_frame(4'h1, CMD_READ, address, 16'h0000);
    seen_b = {};
    drive(frame, 2);
    ring_cycles(4);
    if (seen_b.size() != 1 || seen_b[0].size() != 8) begin
      fail($sformatf("%s: no read frame returned", name));
      value = 'x;
    end else begin
      value = {seen_b[0][3], seen_b[0][4], seen_b[0][5], seen_b[0][6]};
    end
  endtask

  task automatic post_result(logic [15:0] base);
    @(posedge core_clk);
    peak_bin <= base[7:0];
    delay <= base ^ 16'h1111;
    phase <= base ^ 16'h2222;
    peak_mag <= base ^ 16'h3333;
    exponent <= base[3:0];
    xform_cycles <= base ^ 16'h4444;
    first_i <= base[9:0] ^ 10'h155;
    first_q <= base[9:0] ^ 10'h2AA;
    result_valid <= 1'b1;
    @(posedge core_clk);
    result_valid <= 1'b0;
    expected_b[2][15:8] = expected_b[2][15:8] + 8'd1;
    expected_b[3] = {8'd0, base[7:0]};
    expected_b[4] = base ^ 16'h1111;
    expected_b[5] = base ^ 16'h2222;
    expected_b[6] = base ^ 16'h3333;
    expected_b[7] = {12'd0, base[3:0]};
    expected_b[8] = base ^ 16'h4444;
    expected_b[9] = {6'd0, base[9:0] ^ 10'h155};
    expected_b[10] = {6'd0, base[9:0] ^ 10'h2AA};
  endtask

  task automatic reset_expected_b();
    for (int address = 1; address < 16; address++) begin
      expected_b[address] = '0;
    end
    expected_b[2][3:0] = status_levels;
  endtask

  // SEQUENCE
  initial begin
    frame_t      frame;
    logic [15:0] value;
    logic [15:0] data;
    nibble_t     hop;
    nibble_t     command;
    int          length;

    for (int address = 0; address < 16; address++) begin
      registers_a[address] = 16'(address * 16'h1357);
    end

    // reset, then wait until every synchroniser has settled
    ring_cycles(3);
    pad_rst_n = 1'b1;
    core_rst_n_in = 1'b1;
    ring_cycles(4);
    monitoring = 1'b1;

    // writes and reads at node A, passing through node B
    for (int address = 0; address < 16; address++) begin
      data = 16'($urandom());
      send($sformatf("write A %0d", address), make_frame(4'h0, CMD_WRITE, 4'(address), data));
      send($sformatf("read A %0d", address), make_frame(4'h0, CMD_READ, 4'(address), 16'hFFFF));
    end

    // partition registers at node B: identity, control, unused, read-only
    send("read B ID", make_frame(4'h1, CMD_READ, 4'h0, 16'h0000));
    send("write B CONTROL", make_frame(4'h1, CMD_WRITE, 4'h1, 16'hFFFF));
    send("read B CONTROL", make_frame(4'h1, CMD_READ, 4'h1, 16'h0000));
    send("write B CONTROL off", make_frame(4'h1, CMD_WRITE, 4'h1, 16'h0002));
    send("write B ID", make_frame(4'h1, CMD_WRITE, 4'h0, 16'h1234));
    send("write B DELAY", make_frame(4'h1, CMD_WRITE, 4'h4, 16'h1234));
    for (int address = 0; address < 16; address++) begin
      send($sformatf("read B %0d", address), make_frame(4'h1, CMD_READ, 4'(address), 16'h0000));
    end

    // results and status from the core
    for (int count = 0; count < 3; count++) begin
      post_result(16'(16'hA5C3 + count * 16'h0F1E));
      status_levels = 4'(count * 5 + 3);
      expected_b[2][3:0] = 4'(count * 5 + 3);
      ring_cycles(5);
      for (int address = 2; address < 11; address++) begin
        send($sformatf("read B result %0d", address), make_frame(4'h1, CMD_READ, 4'(address), 16'h0000));
      end
    end

    // a result arriving during reads is never returned half old, half new
    for (int count = 0; count < 40; count++) begin
      fork
        read_b("read during result", 4'h4, value);
        begin
          ring_cycles(count % 8);
          #(count * 1.3);
          post_result((count % 2 == 0) ? 16'hEEEE : 16'h1111);
        end
      join
      if (value != 16'h0000 && value != 16'hFFFF) begin
        fail($sformatf("torn read %h", value));
      end
    end
    ring_cycles(5);

    // bad check, unknown commands, served commands and other hop counts
    frame = make_frame(4'h0, CMD_WRITE, 4'h5, 16'hBEEF);
    frame[7] ^= 4'h4;
    send("bad check write A", frame);
    frame = make_frame(4'h1, CMD_WRITE, 4'h1, 16'h0001);
    frame[7] ^= 4'h1;
    send("bad check write B", frame);
    frame = make_frame(4'h0, CMD_READ, 4'h5, 16'h0000);
    frame[7] ^= 4'h2;
    send("bad check read A", frame);
    for (int code = 0; code < 16; code++) begin
      send($sformatf("command %h at A", code), make_frame(4'h0, 4'(code), 4'h6, 16'hC0DE));
      send($sformatf("command %h at B", code), make_frame(4'h1, 4'(code), 4'h1, 16'h0001));
      send("clear B CONTROL", make_frame(4'h1, CMD_WRITE, 4'h1, 16'h0000));
    end
    for (int count = 2; count < 16; count++) begin
      send($sformatf("hop %0d", count), make_frame(4'(count), CMD_WRITE, 4'h1, 16'h0001));
    end

    // frames cut short and frames too long
    for (int cut = 1; cut < 8; cut++) begin
      frame = make_frame(4'h0, CMD_WRITE, 4'h7, 16'h5A5A);
      frame = frame[0:cut-1];
      send($sformatf("write A cut to %0d", cut), frame);
      frame = make_frame(4'h1, CMD_WRITE, 4'h1, 16'h0001);
      frame = frame[0:cut-1];
      send($sformatf("write B cut to %0d", cut), frame);
      frame = make_frame(4'h0, CMD_READ, 4'h7, 16'h0000);
      frame = frame[0:cut-1];
      send($sformatf("read A cut to %0d", cut), frame);
    end
    for (int entry = 0; entry < 4; entry++) begin
      int extra;
      extra = (entry == 3) ? 16 : entry + 1;
      frame = make_frame(4'h0, CMD_WRITE, 4'h7, 16'h5A5A);
      for (int index = 0; index < extra; index++) begin
        frame.push_back(4'(index + 9));
      end
      send($sformatf("write A with %0d extra", extra), frame);
      frame = make_frame(4'h0, CMD_READ, 4'h7, 16'h0000);
      for (int index = 0; index < extra; index++) begin
        frame.push_back(check_of(frame));
      end
      send($sformatf("read A with %0d extra", extra), frame);
    end

    // reset released at each nibble of a frame: the node forwards and writes
    // nothing of that frame, and the next frame is served normally. Node B
    // is reset with the core side, as the pad reset does in the partition.
    for (int node = 0; node < 2; node++) begin
      for (int release_at = -2; release_at < 11; release_at++) begin
        frame = (node == 0) ? make_frame(4'h0, CMD_WRITE, 4'h9, 16'h600D + 16'(release_at))
                            : make_frame(4'h1, CMD_WRITE, 4'h1, 16'h0001);
        @(negedge ring_clk);
        direct_a = (node == 0);
        direct_b = (node == 1);
        direct_rst_a_n = (node != 0);
        direct_rst_b_n = (node != 1);
        core_rst_n_in = (node != 1);
        if (node == 1) begin
          reset_expected_b();
        end
        ring_cycles(2);
        fork
          send($sformatf("reset of node %0d released at nibble %0d", node, release_at), frame,
               node == 0 && release_at >= 0, node == 1 && release_at >= 0, 2, 3);
          begin
            // Nibble k reaches node A at the edge after negedge k + 4, and
            // node B one cycle later.
            repeat (release_at + 4 + node) @(negedge ring_clk);
            direct_rst_a_n = 1'b1;
            direct_rst_b_n = 1'b1;
            core_rst_n_in = 1'b1;
          end
        join
        direct_a = 1'b0;
        direct_b = 1'b0;
        send("next frame", (node == 0) ? make_frame(4'h0, CMD_READ, 4'h9, 16'h0000)
                                       : make_frame(4'h1, CMD_READ, 4'h1, 16'h0000));
      end
    end

    // node A reset in mid-frame cuts the frame, so node B must not act on it
    for (int cut_at = 0; cut_at < 8; cut_at++) begin
      int writes_before;
      writes_before = writes_b;
      frame = make_frame(4'h1, CMD_WRITE, 4'h1, 16'h0001);
      fork
        drive(frame, 2);
        begin
          repeat (cut_at + 1) @(negedge ring_clk);
          #(ring_half_ns / 2.0);
          direct_a = 1'b1;
          direct_rst_a_n = 1'b0;
          @(negedge ring_clk);
          direct_rst_a_n = 1'b1;
        end
      join
      ring_cycles(4);
      direct_a = 1'b0;
      if (writes_b != writes_before || lane_reset != 1'b0) begin
        fail($sformatf("node B acted on a frame cut at nibble %0d", cut_at));
      end
      send("after cut", make_frame(4'h1, CMD_READ, 4'h1, 16'h0000));
    end

    // random frames, including back-to-back ones at the minimum gap
    for (int count = 0; count < 400; count++) begin
      hop = ($urandom_range(0, 3) == 0) ? 4'($urandom()) : 4'($urandom_range(0, 1));
      command = ($urandom_range(0, 3) == 0) ? 4'($urandom()) : 4'($urandom_range(1, 2));
      frame = make_frame(hop, command, 4'($urandom()), 16'($urandom()));
      if (hop == 4'h1 && command == CMD_WRITE && $urandom_range(0, 1) == 0) begin
        frame = make_frame(hop, command, 4'h1, 16'($urandom_range(0, 1)));
      end
      length = ($urandom_range(0, 4) == 0) ? $urandom_range(1, 11) : 8;
      while (frame.size() > length) begin
        void'(frame.pop_back());
      end
      while (frame.size() < length) begin
        frame.push_back(4'($urandom()));
      end
      if ($urandom_range(0, 5) == 0) begin
        length = $urandom_range(0, frame.size() - 1);
        frame[length] = frame[length] ^ 4'h1;
      end
      send($sformatf("random frame %0d", count), frame, 1'b0, 1'b0, $urandom_range(2, 4));
    end

    if (errors == 0) begin
      $display("ring_node_tb: %0d frames checked", frames_checked);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #5ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
