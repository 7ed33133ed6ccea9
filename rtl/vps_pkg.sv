// Constants shared by the tile and the top level.
package vps_pkg;

  // SIZING
  localparam int CHANNELS = 16;
  localparam int CHANNEL_BITS = $clog2(CHANNELS);
  localparam int TILES = 8;
  localparam int TILES_PER_FEEDER = 4;

  // TILE BUFFERS AND CREDITS
  localparam int OP_FIFO_DEPTH = 8;
  localparam int VIS_BUFFER_DEPTH = CHANNELS;
  localparam int RES_BUFFER_DEPTH = CHANNELS;
  localparam int RES_CREDITS = 4;

  // STAGING SRAM SLOTS
  localparam int STAGE_WORDS = 256;
  localparam int SLOTS = STAGE_WORDS / CHANNELS;

  // NUMBER FORMATS
  localparam int PHASOR_BITS = 18;
  localparam int FLUX_BITS = 18;
  localparam int PHASE_BITS = 20;
  localparam int UVW_BITS = 32;
  localparam int LMN_BITS = 20;
  localparam int RHO_BITS = 24;
  localparam int TERM_BITS = 23;
  localparam int TERM_FRACTION = 4;
  localparam int ACC_BITS = 32;
  localparam int VIS_BITS = 24;

  // OPERAND WORD FIELDS
  localparam int OP_BITS = 128;
  localparam int OP_P0_RE = 0;
  localparam int OP_P0_IM = 18;
  localparam int OP_STEP_RE = 36;
  localparam int OP_STEP_IM = 54;
  localparam int OP_FLUX = 72;
  localparam int OP_GAIN_RE = 90;
  localparam int OP_GAIN_IM = 108;
  localparam int OP_FIRST = 126;
  localparam int OP_LAST = 127;

endpackage
