package acq_pkg;

  // link word types
  localparam logic [1:0] IN_SAMPLE = 2'd0;
  localparam logic [1:0] IN_HEADER = 2'd1;
  localparam logic [1:0] IN_DATA = 2'd2;
  localparam logic [1:0] IN_MARKER = 2'd3;

  localparam logic [1:0] OUT_READ = 2'd0;
  localparam logic [1:0] OUT_RESULT = 2'd1;
  localparam logic [1:0] OUT_END = 2'd2;
  localparam logic [1:0] OUT_STATUS = 2'd3;

  localparam logic [15:0] STATUS_WORD = 16'hAC01;

  // broadcast bus commands
  localparam logic [1:0] BC_SAMPLE = 2'd0;
  localparam logic [1:0] BC_WRITE = 2'd1;
  localparam logic [1:0] BC_OPEN = 2'd2;
  localparam logic [1:0] BC_CLOSE = 2'd3;

  localparam logic [2:0] BC_ADDR_PARAMS = 3'd4;

  localparam int LANES = 4;
  localparam int PARTITIONS = 4;
  localparam int HYPOTHESES = LANES * PARTITIONS;

  localparam int FREQ_BITS = 24;
  localparam int SUM_BITS = 16;
  localparam int METRIC_BITS = 31;
  localparam int BIN_BITS = 32;
  localparam int BC_DATA_BITS = 26;

  // sample fields of a broadcast word
  localparam int BC_X_LSB = 18;
  localparam int BC_INDEX_LSB = 10;
  localparam int BC_OFFSET_LSB = 3;
  localparam int BC_BANK_BIT = 2;
  localparam int BC_METRIC_BIT = 1;
  localparam int BC_FIRST_BIT = 0;

  // parameter write fields
  localparam int BC_SHIFT_LSB = 7;
  localparam int BC_LENGTH_LSB = 0;

  // edges from the capture of a sample in the partition pin registers to its grid write
  localparam int CORR_LATENCY = 10;
  // slot cycle in which a sample sits in the partition pin registers
  localparam int CORR_SAMPLE_PHASE = 0;
  // ingress acceptance to the partition pins, in cycles
  localparam int TOP_LATENCY = 3;

  // register map
  localparam logic [31:0] ID_VALUE = 32'h4143_0001;

  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_CTRL = 10'h001;
  localparam logic [9:0] REG_STATUS = 10'h002;
  localparam logic [9:0] REG_SCHED_LEN = 10'h003;
  localparam logic [9:0] REG_REFINE_DEPTH = 10'h004;
  localparam logic [9:0] REG_REFINE_TOL = 10'h005;
  localparam logic [9:0] REG_THRESHOLD = 10'h006;
  localparam logic [9:0] REG_CAND_COUNT = 10'h007;
  localparam logic [9:0] REG_SAMPLE_COUNT = 10'h008;

  // counters 0x010 to 0x017, in this order
  localparam int CNT_IDLE_DROPS = 0;
  localparam int CNT_TAIL_DROPS = 1;
  localparam int CNT_SHORT_DWELLS = 2;
  localparam int CNT_STRAY_MARKERS = 3;
  localparam int CNT_RESULT_DROPS = 4;
  localparam int CNT_BAD_WORDS = 5;
  localparam int CNT_DWELLS_DONE = 6;
  localparam int CNT_BAD_ENTRIES = 7;
  localparam int COUNTERS = 8;

  // schedule and candidate list
  localparam int ENTRIES = 128;
  localparam int CANDIDATES = 128;
  localparam int L_MIN = 8;
  localparam int L_MAX = 120;

endpackage
