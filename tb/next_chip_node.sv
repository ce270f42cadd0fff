// First ring node of the next chip on the ring, for the chip testbench.
module next_chip_node (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] ring_in,
  input  logic       ring_frame_in,
  output logic [3:0] ring_out,
  output logic       ring_frame_out
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [15:0] RESET_BASE = 16'hC0DE;

  logic [15:0] registers [16];
  int          writes;           // writes acted on since reset
  int          frames_seen;      // frames whose head was seen

  logic        strobe_previous;
  logic        in_frame;
  int          position;
  logic [3:0]  hop;
  logic [3:0]  command;
  logic [3:0]  address;
  logic [15:0] data;
  logic [3:0]  check_in;
  logic [3:0]  changes;
  logic        addressed;
  logic [15:0] read_value;

  function automatic logic [3:0] data_nibble(logic [15:0] value, int index);
    return value[15 - 4 * index -: 4];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 16; index++)
        registers[index] <= RESET_BASE ^ 16'(index);
      writes <= 0;
      frames_seen <= 0;
      strobe_previous <= 1'b1;
      in_frame <= 1'b0;
      position <= 0;
      hop <= '0;
      command <= '0;
      address <= '0;
      data <= '0;
      check_in <= '0;
      changes <= '0;
      addressed <= 1'b0;
      read_value <= '0;
      ring_out <= '0;
      ring_frame_out <= 1'b0;
    end else begin
      strobe_previous <= ring_frame_in;
      ring_out <= '0;
      ring_frame_out <= 1'b0;

      // FRAME START AND NIBBLES
      if (ring_frame_in && (!strobe_previous || in_frame)) begin
        automatic int slot = (!strobe_previous) ? 0 : position;
        automatic logic [3:0] nibble = ring_in;
        automatic logic [3:0] change = '0;
        in_frame <= 1'b1;
        position <= slot + 1;
        ring_frame_out <= 1'b1;
        case (slot)
          0: begin
            hop <= ring_in;
            change = ring_in ^ (ring_in - 4'd1);
            nibble = ring_in - 4'd1;
            frames_seen <= frames_seen + 1;
          end
          1: begin
            command <= ring_in;
            addressed <= (hop == 4'd0) && (ring_in == 4'h1 || ring_in == 4'h2);
            if (hop == 4'd0 && (ring_in == 4'h1 || ring_in == 4'h2)) begin
              change = 4'h8;
              nibble = ring_in | 4'h8;
            end
          end
          2: begin
            address <= ring_in;
            read_value <= registers[ring_in];
          end
          3, 4, 5, 6: begin
            data[15 - 4 * (slot - 3) -: 4] <= ring_in;
            if (addressed && command == 4'h2) begin
              nibble = data_nibble(read_value, slot - 3);
              change = ring_in ^ nibble;
            end
          end
          7: begin
            check_in <= ring_in;
            nibble = ring_in ^ changes;
          end
          default: ;
        endcase
        if (slot == 0)
          changes <= change;
        else if (slot < 7)
          changes <= changes ^ change;
        ring_out <= nibble;
      end

      // FRAME END
      // A write acts only on a frame of exactly eight nibbles with a good check.
      if (!ring_frame_in && in_frame) begin
        in_frame <= 1'b0;
        if (position == 8 && addressed && command == 4'h1 &&
            check_in == (hop ^ command ^ address ^ data[15:12] ^ data[11:8] ^ data[7:4] ^ data[3:0])) begin
          registers[address] <= data;
          writes <= writes + 1;
        end
      end
    end
  end

endmodule
