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

  // longest path from the partition pins to the grid write, in cycles
  localparam int CORR_LATENCY = 13;
  // ingress acceptance to the partition pins, in cycles
  localparam int TOP_LATENCY = 3;

endpackage
