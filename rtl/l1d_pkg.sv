// Blantyre-L1D shared sizes and codes
package l1d_pkg;

  // address split
  localparam int ADDR_W = 40;
  localparam int TAG_W = 27;
  localparam int INDEX_W = 7;
  localparam int SETS = 128;
  localparam int WAYS = 4;
  localparam int ROW_W = 256;
  localparam int ROW_BYTES = 32;
  localparam int BEAT_W = 128;
  localparam int ID_W = 6;

  // miss path
  localparam int MISS_ENTRIES = 8;
  localparam int LOADS_PER_MISS = 4;
  localparam int AXI_ID_W = 4;

  // sleep policy codes (CTRL.POLICY)
  localparam logic [1:0] POLICY_AWAKE = 2'd0;
  localparam logic [1:0] POLICY_TIME = 2'd1;
  localparam logic [1:0] POLICY_DOUBLE = 2'd2;

  // register reset values
  localparam logic [15:0] IDLE_THRESHOLD_RESET = 16'h0010;
  localparam logic [15:0] BREAK_EVEN_RESET = 16'h0008;

  // event pulses from the core, one bit each, also the counter order
  localparam int EV_LOAD_HIT = 0;
  localparam int EV_LOAD_MISS = 1;
  localparam int EV_STORE_HIT = 2;
  localparam int EV_STORE_MISS = 3;
  localparam int EV_REFILL = 4;
  localparam int EV_WRITEBACK = 5;
  localparam int EV_SLEEP = 6;
  localparam int EV_SLEEP_CYCLE = 7;
  localparam int EV_SHORT_SLEEP = 8;
  localparam int EV_PARITY = 9;
  localparam int EV_AXI_READ_ERR = 10;
  localparam int EV_AXI_WRITE_ERR = 11;
  localparam int EV_STORE_DROP = 12;
  localparam int EV_UNCORRECTABLE = 13;
  localparam int EVENTS = 14;

  // counters readable over APB, events 0 to 12
  localparam int COUNTERS = 13;

endpackage
