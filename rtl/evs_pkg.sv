// Shared sizes and types of the event scheduler
package evs_pkg;

  // slot count, even, 24 to 40
  localparam int SLOTS = 32;

  localparam int TYPES = 4;
  localparam int FLOWS = 512;
  localparam int FLOW_W = 9;
  localparam int FIELD_W = 32;
  localparam int EVENT_W = FLOW_W + FIELD_W;

  localparam int SLOT_W = $clog2(SLOTS);
  localparam int FLOWS_PER_SLOT = (FLOWS + SLOTS - 1) / SLOTS;
  localparam int TAG_W = $clog2(FLOWS_PER_SLOT);

  localparam int LAT_W = 4;
  localparam int WAIT_W = 16;

  // type order on the ports and in every per-type array
  localparam int T_NET = 0;
  localparam int T_APP = 1;
  localparam int T_TMR = 2;
  localparam int T_FBK = 3;

  // backlog macros
  localparam int ROWS = 256;
  localparam int ROW_W = 8;
  localparam int WORD_W = 64;

  // counts macro
  localparam int COUNT_ROWS = 64;
  localparam int COUNT_ROW_W = 6;

  // register defaults
  localparam logic [LAT_W-1:0] LAT_RESET = 4'd8;
  localparam logic [WAIT_W-1:0] WAIT_LIMIT_RESET = 16'd256;

endpackage
