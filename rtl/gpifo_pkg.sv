// Sizes, field layouts and ring codes shared by the partition and the top.
package gpifo_pkg;

  // SIZING
  localparam int SUBLISTS = 32;           // accepted range 32 to 176; set by the cell count at first synthesis
  localparam int SUBLIST_ID_W = 8;
  localparam int SUBLIST_ENTRIES = 32;
  localparam int SPLIT_THRESHOLD = 28;
  localparam int ROW_ENTRIES = 8;
  localparam int ROWS_PER_SUBLIST = 4;
  localparam int BANKS = 4;
  localparam int SRAM_WORDS = 256;
  localparam int SRAM_ADDR_W = 8;
  localparam int SRAM_DATA_W = 128;
  localparam int FRONT_SLOTS = 64;
  localparam int REFILL_SLOTS = 40;
  localparam int CAPACITY = SUBLISTS * SUBLIST_ENTRIES;
  localparam int RESERVE_TAIL = 32;                // entries of capacity served by the last free ID
  localparam int CHAIN_FILL = SUBLISTS > FRONT_SLOTS ? SUBLIST_ENTRIES : SUBLIST_ENTRIES - 1;  // a chain step fills its neighbour to this

  // ENTRY
  localparam int RANK_W = 16;
  localparam int FLOW_W = 16;
  localparam int ENTRY_W = RANK_W + FLOW_W;

  typedef struct packed {
    logic [RANK_W-1:0] rank;
    logic [FLOW_W-1:0] flow;
  } entry_t;

  // LINKS
  localparam int PORTS = 4;
  localparam int LINKS = 4;
  localparam int ENQ_LINK_W = 2 + ENTRY_W;
  localparam int LANE_DEPTH = 8;
  localparam int PART_CREDITS = 8;
  localparam int DEQ_FIFO_DEPTH = 8;
  localparam int CREDIT_START_DELAY = 16;  // cycles from reset release to the first initial credit

  // STATISTICS
  localparam int STAT_W = 48;

  // SCAN
  localparam int PART_CHAINS = 8;
  localparam int TOP_CHAINS = 4;
  localparam int ALL_CHAINS = TOP_CHAINS + PORTS * PART_CHAINS;

  // RING
  localparam int RING_W = 50;
  localparam int RING_ADDR_W = 16;
  localparam int RING_DATA_W = 32;
  localparam int REG_ADDR_W = 12;

  localparam logic [1:0] RING_OP_READ = 2'b00;
  localparam logic [1:0] RING_OP_WRITE = 2'b01;
  localparam logic [1:0] RING_OP_ACK = 2'b10;
  localparam logic [1:0] RING_OP_ERROR = 2'b11;

  localparam logic [3:0] TOP_STOP = 4'd0;
  localparam logic [3:0] FIRST_PART_STOP = 4'd1;   // partition p answers at stop 1 + p

endpackage
