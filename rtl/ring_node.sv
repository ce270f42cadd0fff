// Register ring node that forwards each frame one cycle later and serves the frames addressed to it.
module ring_node
  import garfish_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  ring_in,
  input  logic        ring_frame_in,
  output logic [3:0]  ring_out,
  output logic        ring_frame_out,
  output logic [3:0]  reg_raddr,
  input  logic [15:0] reg_rdata,
  output logic        reg_write,
  output logic [3:0]  reg_waddr,
  output logic [15:0] reg_wdata
);

  localparam logic [3:0] SERVED = 4'h8;

  logic        frame_previous;
  logic        in_frame;
  logic [3:0]  position;       // nibbles of this frame so far, stops at 9
  logic        frame_start;
  logic        frame_end;
  logic        forward;
  logic        command_slot;
  logic        address_slot;
  logic        first_data_slot;
  logic        data_slot;
  logic        check_slot;
  logic        hop_zero;
  logic        addressed;
  logic        serve_read;
  logic        serve_write;
  logic [3:0]  nibble_out;
  logic [11:0] read_rest;
  logic [3:0]  check_running;
  logic [3:0]  change;         // bits this node altered in nibbles 0 to 6
  logic        check_good;

  // FRAME TRACKING
  // The strobe history resets to 1, so a frame already passing when the node
  // leaves reset has no head here and is neither forwarded nor acted on.
  assign frame_start = ring_frame_in & ~frame_previous;
  assign frame_end = in_frame & ~ring_frame_in;
  assign forward = frame_start | (in_frame & ring_frame_in);
  assign command_slot = in_frame & ring_frame_in & (position == 4'd1);
  assign address_slot = in_frame & ring_frame_in & (position == 4'd2);
  assign first_data_slot = in_frame & ring_frame_in & (position == 4'd3);
  assign data_slot = in_frame & ring_frame_in & (position >= 4'd3) & (position <= 4'd6);
  assign check_slot = in_frame & ring_frame_in & (position == 4'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_previous <= 1'b1;
      in_frame <= 1'b0;
      position <= '0;
    end else begin
      frame_previous <= ring_frame_in;
      if (frame_start) begin
        in_frame <= 1'b1;
        position <= 4'd1;
      end else if (frame_end) begin
        in_frame <= 1'b0;
      end else if (in_frame && position != 4'd9) begin
        position <= position + 4'd1;
      end
    end
  end

  // ADDRESSED FRAME
  assign addressed = hop_zero & ((ring_in == CMD_WRITE) | (ring_in == CMD_READ));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_zero <= 1'b0;
      serve_read <= 1'b0;
      serve_write <= 1'b0;
      reg_raddr <= '0;
    end else begin
      if (frame_start) begin
        hop_zero <= (ring_in == 4'd0);
        serve_read <= 1'b0;
        serve_write <= 1'b0;
      end
      if (command_slot) begin
        serve_read <= hop_zero & (ring_in == CMD_READ);
        serve_write <= hop_zero & (ring_in == CMD_WRITE);
      end
      if (address_slot) begin
        reg_raddr <= ring_in;
      end
    end
  end

  assign reg_waddr = reg_raddr;

  // OUTGOING NIBBLE
  // A read takes the whole register at the first data nibble, so that a value
  // changing during the frame is never returned half old and half new.
  always_comb begin
    nibble_out = ring_in;
    if (frame_start) begin
      nibble_out = ring_in - 4'd1;
    end else if (command_slot && addressed) begin
      nibble_out = ring_in | SERVED;
    end else if (first_data_slot && serve_read) begin
      nibble_out = reg_rdata[15:12];
    end else if (data_slot && serve_read) begin
      nibble_out = read_rest[11:8];
    end else if (check_slot) begin
      nibble_out = ring_in ^ change;
    end
  end

  // CHECK AND DATA
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_running <= '0;
      change <= '0;
      check_good <= 1'b0;
      read_rest <= '0;
      reg_wdata <= '0;
    end else begin
      if (frame_start) begin
        check_running <= ring_in;
        change <= ring_in ^ nibble_out;
        check_good <= 1'b0;
      end else if (in_frame && ring_frame_in && position <= 4'd6) begin
        check_running <= check_running ^ ring_in;
        change <= change ^ ring_in ^ nibble_out;
      end
      if (check_slot) begin
        check_good <= (check_running == ring_in);
      end
      if (first_data_slot) begin
        read_rest <= reg_rdata[11:0];
      end else if (data_slot) begin
        read_rest <= {read_rest[7:0], 4'h0};
      end
      if (data_slot) begin
        reg_wdata <= {reg_wdata[11:0], ring_in};
      end
    end
  end

  // WRITE STROBE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_write <= 1'b0;
    end else begin
      reg_write <= frame_end & (position == 4'd8) & check_good & serve_write;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out <= '0;
      ring_frame_out <= 1'b0;
    end else begin
      ring_frame_out <= forward;
      ring_out <= forward ? nibble_out : 4'h0;
    end
  end

endmodule
