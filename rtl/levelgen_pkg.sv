package levelgen_pkg;

  // Sizing
  localparam int SLOTS = 8;
  localparam int DEPTHS = 4;
  localparam int LEVELS = 5;
  localparam int SCAN_CHAINS = 16;

  // Window capacities
  localparam int OFFSET_ENTRIES = 1024;
  localparam int BITMAP_ENTRIES = 16384;
  localparam int VALUE_ENTRIES = 1024;
  localparam int MAX_LISTS = 1023;
  localparam int MAX_LEAVES = 1024;

  // Value window row numbers. They run on past the 128-row ring so that every
  // row in flight, from the walker's next batch row down to the release
  // pointer, has its own number. That span is at most the ring, the value
  // beats buffered ahead of it (six stager entries and two staging registers,
  // two rows each) and one whole batch.
  localparam int VALUE_RING_ROWS = VALUE_ENTRIES / 8;
  localparam int VALUE_BUFFERED_ROWS = 2 * (6 + 2);
  localparam int VALUE_ROWS_AHEAD = 2 * VALUE_RING_ROWS + VALUE_BUFFERED_ROWS;
  localparam int VALUE_ROW_BITS = $clog2(VALUE_ROWS_AHEAD + 1);
  localparam int VALUE_ADDRESS_BITS = VALUE_ROW_BITS + 3;

  // Segment kinds on s_ingest_tuser
  localparam logic [3:0] KIND_HEADER = 4'd0;
  localparam logic [3:0] KIND_OFFSETS0 = 4'd1;
  localparam logic [3:0] KIND_VALIDITY0 = 4'd5;
  localparam logic [3:0] KIND_LEAF_VALIDITY = 4'd9;
  localparam logic [3:0] KIND_VALUES = 4'd10;

  // Register map (byte addresses)
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_SCHEMA = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_ERROR = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] REG_BATCHES_IN = 12'h020;
  localparam logic [11:0] REG_BATCHES_OUT = 12'h024;
  localparam logic [11:0] REG_LEVEL_PAIRS = 12'h028;
  localparam logic [11:0] REG_VALUES_OUT = 12'h02C;
  localparam logic [11:0] REG_BIST_CTRL = 12'h040;
  localparam logic [11:0] REG_BIST_STATUS = 12'h044;
  localparam logic [11:0] REG_BIST_PASS = 12'h048;
  localparam logic [11:0] REG_BIST_FAIL = 12'h04C;

  localparam logic [31:0] ID_VALUE = 32'h4C47_0101;

  // Memory BIST broadcast, one pipeline register at each tile
  localparam int MACROS = 17;

  typedef enum logic [1:0] {
    BIST_IDLE = 2'd0,
    BIST_WRITE = 2'd1,
    BIST_READ = 2'd2
  } bist_op_t;

  typedef struct packed {
    logic active;
    bist_op_t op;
    logic [7:0] address;
    logic background;
    logic inverted;
  } bist_command_t;

endpackage
