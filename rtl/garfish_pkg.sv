// Shared sizes and constants of Garfish-PPC.
package garfish_pkg;

  // SIZING
  // Butterfly units per channel, 1 or 2. The partition takes no override.
  localparam int BUTTERFLIES = 2;

  // TRANSFORM
  localparam int POINTS       = 256;
  localparam int STAGES       = 8;
  localparam int SAMPLE_BITS  = 10;
  localparam int POINT_BITS   = 16;
  localparam int EXP_BITS     = 4;

  // LANE FIFO
  localparam int FIFO_DEPTH      = 8;
  localparam int FIFO_ADDR_BITS  = 3;

  // RING
  localparam int RING_BITS       = 4;
  localparam int FRAME_NIBBLES   = 8;
  localparam int REG_ADDR_BITS   = 4;
  localparam int REG_BITS        = 16;

  // PULSE SEQUENCER DEFAULTS
  localparam int TIMEOUT_DEFAULT = 850;
  localparam int START_CYCLES    = 8;
  localparam int FLUSH_CYCLES    = 16;

  // RING COMMANDS
  localparam logic [3:0] CMD_WRITE = 4'h1;
  localparam logic [3:0] CMD_READ  = 4'h2;

  // CHIP IDENTITY
  localparam logic [15:0] CHIP_ID = 16'h6A51;

endpackage
