// =============================================================================
// roi_pkg.sv    Sizes, formats and codes shared by all units
// =============================================================================

package roi_pkg;

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------
  localparam int ROI_WINDOWS     = 8;
  localparam int LANES           = 4;
  localparam int LINKS_PER_LANE  = 4;
  localparam int LINKS           = LANES * LINKS_PER_LANE;

  // ---------------------------------------------------------------------------
  // Hit word and time base
  // ---------------------------------------------------------------------------
  localparam int HIT_W           = 40;
  localparam int TIME_W          = 12;
  localparam int TICK_W          = 27;
  localparam int SLICE_W         = 20;
  localparam int OFFSET_W        = 6;
  localparam int SLICE_STRIDE    = 56;
  localparam int SLICE_LENGTH    = 64;
  localparam int SLICE_OVERLAP   = SLICE_LENGTH - SLICE_STRIDE;
  localparam int AGE_TICKS       = 560;
  localparam int TICK_STEP_NUM   = 2;     // 25/23 ticks a cycle: 1 + 2/23
  localparam int TICK_STEP_DEN   = 23;
  localparam int EARLY_AGE       = 2048;

  typedef struct packed {
    logic [1:0]        header;
    logic [6:0]        column;
    logic [6:0]        row;
    logic [TIME_W-1:0] le;
    logic [TIME_W-1:0] te;
  } hit_t;

  typedef struct packed {
    logic [TICK_W-1:0]   tick;
    logic [SLICE_W-1:0]  slice;
    logic [OFFSET_W-1:0] offset;
  } timebase_t;

  // ---------------------------------------------------------------------------
  // Slice ring and banks
  // ---------------------------------------------------------------------------
  localparam int SLOTS           = 16;
  localparam int SLOT_W          = 4;
  localparam int BANKS           = 4;
  localparam int BANK_ADDR_W     = 9;
  localparam int SLOT_BANK_WORDS = 32;
  localparam int SLOT_HITS       = BANKS * SLOT_BANK_WORDS;
  localparam int FILL_W          = 6;
  localparam int OWNER_W         = SLICE_W - SLOT_W;
  localparam int FIFO_DEPTH      = 8;

  // stored word: 57 data bits under a (64,57) extended Hamming code
  localparam int STORE_DATA_W    = 57;
  localparam int STORE_W         = 64;

  typedef struct packed {
    logic [1:0]          link;
    logic [TICK_W-TIME_W-1:0] le_upper;
    hit_t                hit;
  } store_t;

  // ---------------------------------------------------------------------------
  // ROI windows
  // ---------------------------------------------------------------------------
  localparam int WINDOW_INDEX_W  = 4;

  typedef struct packed {
    logic              enable;
    logic [6:0]        row_low;
    logic [6:0]        row_high;
    logic [6:0]        column_low;
    logic [6:0]        column_high;
    logic [TICK_W-1:0] time_start;
    logic [TICK_W-1:0] time_length;
  } window_t;

  localparam int WINDOW_W        = $bits(window_t);

  // ---------------------------------------------------------------------------
  // Sorter and lane output
  // ---------------------------------------------------------------------------
  localparam int SORTER_ENTRIES  = 32;
  localparam int DROP_W          = 6;

  typedef struct packed {
    logic              uncorrectable;
    logic              overflow;
    logic [DROP_W-1:0] drops;
  } slice_end_t;

  localparam int END_W           = $bits(slice_end_t);

  // ---------------------------------------------------------------------------
  // Frame words
  // ---------------------------------------------------------------------------
  localparam int WORD_W          = 64;
  localparam int FRAME_RING_WORDS = 128;
  localparam int END_QUEUE_DEPTH = 4;
  localparam int COUNT_W         = 10;
  localparam int FRAME_COUNTER_W = SLICE_W;
  localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

  typedef struct packed {
    logic [1:0]               lane;
    logic [1:0]               link;
    logic [TICK_W-TIME_W-1:0] le_upper;
    logic [4:0]               zero;
    hit_t                     hit;
  } frame_hit_t;

  typedef struct packed {
    logic [FRAME_COUNTER_W-1:0] frame_counter;
    logic [COUNT_W-1:0]         hit_count;
    logic                       restart;
    logic                       downlink_error;
    logic [LANES-1:0]           overflow;
    logic [LANES-1:0]           uncorrectable;
    logic [LANES*DROP_W-1:0]    drops;
  } frame_header_t;

  // ---------------------------------------------------------------------------
  // Downlink packets
  // ---------------------------------------------------------------------------
  localparam logic [3:0] DL_MARKER     = 4'hA;
  localparam logic [3:0] OP_WINDOW     = 4'h1;
  localparam logic [3:0] OP_COMMIT     = 4'h2;
  localparam logic [3:0] OP_TIME_SET   = 4'h3;
  localparam logic [3:0] OP_CONFIG     = 4'h4;
  localparam int WINDOW_PAYLOAD_WORDS  = 6;
  localparam int COMMIT_PAYLOAD_WORDS  = 2;
  localparam int TIME_PAYLOAD_WORDS    = 4;
  localparam int CONFIG_PAYLOAD_WORDS  = 2;

  // ---------------------------------------------------------------------------
  // TAP
  // ---------------------------------------------------------------------------
  localparam int IR_W                  = 4;
  localparam logic [IR_W-1:0] IR_IDCODE      = 4'b0001;
  localparam logic [IR_W-1:0] IR_SCAN_MODE   = 4'b0100;
  localparam logic [IR_W-1:0] IR_BIST_RUN    = 4'b1000;
  localparam logic [IR_W-1:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [IR_W-1:0] IR_BYPASS      = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = {4'h1, 16'h52A1, 11'h000, 1'b1};
  localparam int MACROS                = 18;
  localparam int BIST_STATUS_W         = MACROS + 2;

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  localparam int LANE_CHAINS           = 8;
  localparam int TOP_CHAINS            = 4;
  localparam int CHAINS                = LANES * LANE_CHAINS + TOP_CHAINS;

endpackage
