// ============================================================================
// ledger_pkg.sv
// Field layouts and sizes shared by every level
// ============================================================================

package ledger_pkg;

  // Sizes
  localparam int LEVELS       = ledger_levels_pkg::LEVELS;
  localparam int LANES        = 4;
  localparam int STREAMS      = 2;
  localparam int SLOTS        = 256;
  localparam int LOCATES      = 512;
  localparam int ROB_DEPTH    = 64;
  localparam int QUEUE_DEPTH  = 8;

  localparam int EVENT_BITS   = 160;
  localparam int REQ_BITS     = 83;
  localparam int RESULT_BITS  = 138;
  localparam int RECORD_BITS  = 192;
  localparam int LEVEL_BITS   = 64;
  localparam int SIDE_BITS    = LEVELS * LEVEL_BITS;
  localparam int BOOK_BITS    = 2 * SIDE_BITS;
  localparam int WORD_BITS    = 256;

  // Migration beats
  localparam int BEAT_BITS     = 128;
  localparam int READOUT_BEATS = BOOK_BITS / BEAT_BITS;
  localparam int WRITEIN_BEATS = BOOK_BITS / LEVEL_BITS;

  // Actions
  localparam logic [2:0] ACT_ADD      = 3'd0;
  localparam logic [2:0] ACT_MODIFY   = 3'd1;
  localparam logic [2:0] ACT_DELETE   = 3'd2;
  localparam logic [2:0] ACT_EXECUTE  = 3'd3;
  localparam logic [2:0] ACT_CLEAR    = 3'd4;
  localparam logic [2:0] ACT_READOUT  = 3'd5;
  localparam logic [2:0] ACT_WRITEIN  = 3'd6;
  localparam logic [2:0] ACT_CONFIG   = 3'd7;

  // Status codes
  localparam logic [2:0] ST_OK          = 3'd0;
  localparam logic [2:0] ST_NOT_FOUND   = 3'd1;
  localparam logic [2:0] ST_UNKNOWN     = 3'd2;
  localparam logic [2:0] ST_NO_SLOT     = 3'd3;
  localparam logic [2:0] ST_REJECTED    = 3'd4;
  localparam logic [2:0] ST_CONFIG_DONE = 3'd5;
  localparam logic [2:0] ST_CONFIG_ERR  = 3'd6;
  localparam logic [2:0] ST_MIGRATION   = 3'd7;

  // Configuration targets
  localparam logic [3:0] TGT_DR    = 4'd0;
  localparam logic [3:0] TGT_AGENT = 4'd1;
  localparam logic [3:0] TGT_LANE0 = 4'd2;

  // Event fields
  typedef struct packed {
    logic [2:0]  action;
    logic        side;
    logic [15:0] locate;
    logic [31:0] price;
    logic [31:0] quantity;
    logic [31:0] feed_sequence;
    logic [43:0] timestamp;
  } event_t;

  // Lane request fields
  typedef struct packed {
    logic [2:0]  action;
    logic        side;
    logic [31:0] price;
    logic [31:0] quantity;
    logic [7:0]  slot;
    logic [5:0]  rob_slot;
    logic        new_book;
  } request_t;

  // Lane result fields
  typedef struct packed {
    logic [63:0] bid;
    logic [63:0] ask;
    logic [5:0]  rob_slot;
    logic [2:0]  status;
    logic        changed;
  } result_t;

  // Retired record fields
  typedef struct packed {
    logic [31:0] feed_sequence;
    logic [15:0] locate;
    logic [2:0]  action;
    logic        side;
    logic [2:0]  status;
    logic        changed;
    logic [7:0]  zero;
    logic [63:0] bid;
    logic [63:0] ask;
  } record_t;

  // One price level
  typedef struct packed {
    logic [31:0] price;
    logic [31:0] quantity;
  } level_t;

endpackage
