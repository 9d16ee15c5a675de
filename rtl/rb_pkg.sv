// Slice parameters
package rb_pkg;

  // Sizes
  localparam int CELL_BITS = 512;
  localparam int WORD_BITS = 128;
  localparam int NUM_LANES = 4;
  localparam int NUM_PORTS = 8;
  localparam int NUM_BANKS = 4;
  localparam int NUM_CELLS = 1024;
  localparam int CELL_AW = 10;
  localparam int ROW_AW = 8;
  localparam int BEATS = CELL_BITS / WORD_BITS;
  localparam int FREE_BITS = 11;
  localparam int QUEUE_DEPTH = 128;
  localparam int NUM_COUNTERS = 32;

  // Cell header, lane 0 bits 15:0
  localparam int HDR_VALID = 0;
  localparam int HDR_FIRST = 1;
  localparam int HDR_LAST = 2;
  localparam int HDR_TAG_LSB = 3;
  localparam int TAG_BITS = 6;

  // Lane alignment
  localparam int MARKER_PERIOD = 4096;
  localparam int SLIP_LEAD = 7;

endpackage
