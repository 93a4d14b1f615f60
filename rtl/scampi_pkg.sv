// SCAMPI-SRT shared sizes and register map
package scampi_pkg;

  // lane count, set from trial synthesis
  localparam int LANES = 2;

  // event and parameter sizes
  localparam int EVENT_WORDS = 32;
  localparam int PARAMS = 32;
  localparam int CHANNEL_BITS = 10;
  localparam int EVENT_CYCLES = 1024 / LANES;

  // fixed pipeline timing, in cycles after the edge that samples the last word
  localparam int PARAMS_CYCLE = EVENT_CYCLES - 17;
  localparam int SORT_LATENCY = EVENT_CYCLES + 60;
  localparam int IDLE_LIMIT = EVENT_CYCLES + 160;

  // coefficient store: LANES coefficients of 16 bits a word
  localparam int COEF_WORDS = 1024 / LANES;
  localparam int COEF_ADDR_BITS = $clog2(COEF_WORDS);
  localparam int COEF_BITS = 16 * LANES;

  // gating
  localparam int GATES = 32;
  localparam int EDGE_UNITS = 4;
  localparam int EDGES_PER_UNIT = 64;
  localparam int RULES = 8;

  // histogram
  localparam int DESCRIPTORS = 16;
  localparam int BIN_BITS = 13;
  localparam int BANKS = 4;
  localparam int COUNT_WORDS = 1024;

  // memory BIST numbering: coefficient, edges 0 to 3, then counter banks A0 B0 A1 B1 ...
  localparam int MACROS = 13;
  localparam int MACRO_COEF = 0;
  localparam int MACRO_EDGE0 = 1;
  localparam int MACRO_COUNT0 = 5;

  // SPI commands
  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] CMD_READ = 8'h03;

  // SPI status byte
  localparam logic [7:0] STATUS_NORESP = 8'h00;
  localparam logic [7:0] STATUS_OK = 8'h01;
  localparam logic [7:0] STATUS_BUSY = 8'h02;
  localparam logic [7:0] STATUS_ERROR = 8'h03;

  // identification register: project code and lane count
  localparam logic [31:0] CHIP_ID = 32'h5CA3_0000 | LANES;

  // register addresses
  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_CONTROL = 16'h0001;
  localparam logic [15:0] A_STATUS = 16'h0002;
  localparam logic [15:0] A_FLAGS = 16'h0003;
  localparam logic [15:0] A_COMMAND = 16'h0004;
  localparam logic [15:0] A_BIST_FAIL = 16'h0005;
  localparam logic [15:0] A_EVENTS_ACCEPTED = 16'h0008;
  localparam logic [15:0] A_EVENTS_EARLY = 16'h0009;
  localparam logic [15:0] A_EVENTS_BROKEN = 16'h000A;
  localparam logic [15:0] A_WORDS_STRAY = 16'h000B;
  localparam logic [15:0] A_SCALE = 16'h0100;
  localparam logic [15:0] A_OFFSET = 16'h0120;
  localparam logic [15:0] A_ANCESTORS = 16'h0140;
  localparam logic [15:0] A_RULE_REQUIRE = 16'h0160;
  localparam logic [15:0] A_RULE_VETO = 16'h0168;
  localparam logic [15:0] A_RULE_CONTROL = 16'h0170;
  localparam logic [15:0] A_HIST_DESC = 16'h0180;
  localparam logic [15:0] A_HIST_BASE = 16'h0190;
  localparam logic [15:0] A_COEF_WINDOW = 16'h1000;
  localparam logic [15:0] A_EDGE_WINDOW = 16'h2000;

  // CONTROL bits
  localparam int CONTROL_RUN = 0;
  localparam int CONTROL_CORE_RESET = 1;
  localparam int CONTROL_READOUT_RESET = 2;

  // STATUS bits
  localparam int STATUS_IDLE = 0;
  localparam int STATUS_RUNNING = 1;
  localparam int STATUS_CLEARING = 2;
  localparam int STATUS_BIST_BUSY = 3;
  localparam int STATUS_DRAIN_BUSY = 4;
  localparam int STATUS_ACTIVE_SET = 5;
  localparam int STATUS_IDLE_SET_DRAINED = 6;
  localparam int STATUS_SWAP_PENDING = 7;
  localparam int STATUS_BIST_DONE = 8;
  localparam int STATUS_BIST_PASS = 9;

  // FLAGS bits, write one to clear
  localparam int FLAG_SWAP_REFUSED = 0;
  localparam int FLAG_DRAIN_REFUSED = 1;
  localparam int FLAG_BIST_REFUSED = 2;
  localparam int FLAG_WINDOW_REFUSED = 3;
  localparam int FLAG_DRAIN_ABORTED = 4;
  localparam int FLAG_DRAIN_DONE = 5;
  localparam int FLAG_SWAP_DONE = 6;

  // COMMAND bits, each a one-shot request
  localparam int COMMAND_SWAP = 0;
  localparam int COMMAND_DRAIN = 1;
  localparam int COMMAND_BIST = 2;

  // soft reset pulse lengths in core cycles
  localparam int CORE_RESET_CYCLES = 16;
  localparam int READOUT_RESET_CYCLES = 16;

  // counter clear: every word of the eight counter macros, one macro at a time
  localparam int CLEAR_CYCLES = 2 * BANKS * COUNT_WORDS;

  // Memory BIST makes one access in every BIST_PACE core cycles to stay within
  // the workload's power. Keep it at 3 or more, so that the check two cycles
  // after a read never meets a write on the shared data line.
  localparam int BIST_PACE = 4;

  // histogram descriptor fields
  typedef struct packed {
    logic [4:0] gate;
    logic gate_enable;
    logic [3:0] bits_y;
    logic [3:0] bits_x;
    logic [4:0] param_y;
    logic [4:0] param_x;
    logic two_d;
    logic enable;
  } descriptor_t;

  // sort rule control fields
  typedef struct packed {
    logic [7:0] tag;
    logic right;
    logic enable;
  } rule_t;

endpackage
