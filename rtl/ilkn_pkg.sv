// Shared sizes and field layouts of the transmit interleaver.
package ilkn_pkg;

  // SIZES
  localparam int CHANNELS = 256;
  localparam int CELLS = 256;
  localparam int CELL_BYTES = 64;
  localparam int WORDS = 8;
  localparam int POS_BITS = 14;
  localparam int EOP_COUNT_BITS = 8;
  localparam int BQ_ENTRIES = 8;
  localparam int BQ_CELLS = 31;       // largest count of the 5-bit free figure

  // BURST QUEUE ENTRY
  typedef struct packed {
    logic [7:0] chan;
    logic [3:0] cells;        // 1 to 15
    logic [6:0] last_bytes;   // 1 to 64
    logic       sop;
    logic       eop;
  } burst_t;

  // TAGS OF A CELL IN THE READ REGISTER
  typedef struct packed {
    logic [7:0] chan;
    logic       sop;          // first cell of a packet
    logic       eop;          // last cell of a packet
    logic       first;        // first cell of a burst
    logic       last;         // last cell of a burst
    logic [6:0] bytes;        // 1 to 64
  } cell_tag_t;

  // CONFIGURATION SEEN BY THE UNITS
  typedef struct packed {
    logic [3:0] burst_max;    // cells, 2 to 15
    logic [8:0] burst_min;    // bytes
    logic [3:0] burst_short;  // 8-byte words, 4 to 8
  } burst_cfg_t;

endpackage
