package ccu_pkg;

  // vertex mapping
  localparam int LANES = 4;
  localparam int BANKS = 4;
  localparam int ROWS = 256;
  localparam int ID_W = 32;
  localparam int ADDR_W = 10;
  localparam int COUNT_W = 13;
  localparam int TILE_VERTICES = 4096;

  // phase codes
  localparam logic [2:0] PH_IDLE = 3'd0;
  localparam logic [2:0] PH_INIT = 3'd1;
  localparam logic [2:0] PH_SAMPLE = 3'd2;
  localparam logic [2:0] PH_COMPRESS = 3'd3;
  localparam logic [2:0] PH_HISTOGRAM = 3'd4;
  localparam logic [2:0] PH_FILTER = 3'd5;
  localparam logic [2:0] PH_FINAL = 3'd6;
  localparam logic [2:0] PH_OUTPUT = 3'd7;

  // bank and crossbar operations
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_CAS = 2'd1;
  localparam logic [1:0] OP_MIN = 2'd2;

  // credits
  localparam int TAG_W = 4;
  localparam int JOB_CREDITS = 8;
  localparam int XREQ_CREDITS = 8;
  localparam int XRSP_CREDITS = 8;
  localparam int ROOT_CACHE_ENTRIES = 8;

  // lane
  localparam int LOCAL_W = 12;
  localparam int LKP_LANE_LATENCY = 3;

  // crossbar and lookups
  localparam int LANE_W = $clog2(LANES);
  localparam int LKP_ROUND_TRIP = LKP_LANE_LATENCY + 2;
  localparam int LKP_ROUND_TRIP_MAX = 8;
  // one label beat a cycle needs the round trip plus three cycles to reserve, store and pop
  localparam int LABEL_BUFFER_BEATS = LKP_ROUND_TRIP + 3;

  // fabric opcodes
  localparam logic [7:0] OPC_START = 8'h01;
  localparam logic [7:0] OPC_STATUS_REQ = 8'h02;
  localparam logic [7:0] OPC_STATUS = 8'h81;
  localparam logic [7:0] OPC_DONE = 8'h82;
  localparam logic [7:0] OPC_ABORT = 8'hFF;

  // histogram
  localparam int HIST_SAMPLES = 1024;
  localparam logic [31:0] LFSR_TAPS = 32'h8020_0003;

endpackage
