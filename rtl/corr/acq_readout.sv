// Bank queue and readout of the closed grid banks.
// A complete close queues its bank with the dwell's L, and the bank becomes readable
// CORR_LATENCY cycles later, once its last metric has been written. After ro_start the readout
// fetches bin k of both grid memories in a slot cycle that the metric pipeline leaves free and
// sends the lane words of that k in the next four cycles, so a bank streams in exactly 4L cycles.
module acq_readout #(
  parameter int LANES = acq_pkg::LANES
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [1:0]            slot,
  input  logic                  close_complete,
  input  logic                  close_bank,
  input  logic [6:0]            close_length,
  input  logic                  start,

  output logic                  fetch,
  output logic [7:0]            fetch_address,
  input  logic [63:0]           low_data,
  input  logic [63:0]           high_data,

  output logic                  ro_valid,
  output logic [31:0]           ro_data,
  output logic                  ro_last
);

  import acq_pkg::*;

  // A sample's grid read reaches the memory in slot cycle CORR_SAMPLE_PHASE + 2 and its write in
  // CORR_SAMPLE_PHASE + 1. The fetch is requested one cycle ahead of its own free cycle,
  // CORR_SAMPLE_PHASE + 3.
  localparam logic [1:0] FETCH_SLOT = 2'((CORR_SAMPLE_PHASE + 2) % 4);
  localparam logic [3:0] SETTLE = 4'(CORR_LATENCY);

  // bank queue
  logic [1:0]      entry_valid;
  logic [1:0]      entry_bank;
  logic [6:0]      entry_length [2];
  logic [3:0]      entry_wait [2];
  logic [1:0]      next_valid;
  logic [1:0]      next_bank;
  logic [6:0]      next_length [2];
  logic [3:0]      next_wait [2];
  logic [1:0]      pending;
  logic            streaming;
  logic [6:0]      next_offset;
  logic [6:0]      fetch_offset;
  logic            fetch_last;
  logic            begin_readout;
  logic            head_ready;

  assign head_ready = entry_valid[0] && (entry_wait[0] == 4'd0);
  assign begin_readout = !streaming && (pending != 2'd0) && head_ready;
  assign fetch = (slot == FETCH_SLOT) && (streaming || begin_readout);
  assign fetch_offset = streaming ? next_offset : 7'd0;
  assign fetch_last = (fetch_offset == entry_length[0] - 7'd1);
  assign fetch_address = {entry_bank[0], fetch_offset};

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      next_valid[i] = entry_valid[i];
      next_bank[i] = entry_bank[i];
      next_length[i] = entry_length[i];
      next_wait[i] = (entry_wait[i] != 4'd0) ? entry_wait[i] - 4'd1 : 4'd0;
    end

    if (fetch && fetch_last) begin
      next_valid[0] = next_valid[1];
      next_bank[0] = next_bank[1];
      next_length[0] = next_length[1];
      next_wait[0] = next_wait[1];
      next_valid[1] = 1'b0;
    end

    if (close_complete && !next_valid[0]) begin
      next_valid[0] = 1'b1;
      next_bank[0] = close_bank;
      next_length[0] = close_length;
      next_wait[0] = SETTLE;
    end else if (close_complete && !next_valid[1]) begin
      next_valid[1] = 1'b1;
      next_bank[1] = close_bank;
      next_length[1] = close_length;
      next_wait[1] = SETTLE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      entry_bank <= 2'b00;
      for (int i = 0; i < 2; i++) begin
        entry_length[i] <= 7'd0;
        entry_wait[i] <= 4'd0;
      end
    end else begin
      entry_valid <= next_valid;
      entry_bank <= next_bank;
      for (int i = 0; i < 2; i++) begin
        entry_length[i] <= next_length[i];
        entry_wait[i] <= next_wait[i];
      end
    end
  end

  // start requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pending <= 2'd0;
    else if (start && !(fetch && !streaming) && pending != 2'd3)
      pending <= pending + 2'd1;
    else if (!start && fetch && !streaming)
      pending <= pending - 2'd1;
  end

  // fetch sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      next_offset <= 7'd0;
    end else if (fetch) begin
      streaming <= !fetch_last;
      next_offset <= fetch_offset + 7'd1;
    end
  end

  // word sequence
  // Fetched data sits in the capture registers from three to five cycles after the fetch, until
  // the next metric read replaces it, so the last lane word is held here for its cycle.
  logic [2:0]          fetch_delay;
  logic [2:0]          last_delay;
  logic [2:0]          word_select;
  logic [2:0]          word_last;
  logic [3:0]          lane_select;
  logic [3:0]          lane_last;
  logic [BIN_BITS-1:0] held_word;
  logic [BIN_BITS-1:0] next_word;
  logic                next_valid_word;
  logic                next_last_word;
  logic                hold_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_delay <= 3'd0;
      last_delay <= 3'd0;
      word_select <= 3'd0;
      word_last <= 3'd0;
    end else begin
      fetch_delay <= {fetch_delay[1:0], fetch};
      last_delay <= {last_delay[1:0], fetch && fetch_last};
      word_select <= {word_select[1:0], fetch_delay[2]};
      word_last <= {word_last[1:0], last_delay[2]};
    end
  end

  assign lane_select = {word_select, fetch_delay[2]};
  assign lane_last = {word_last, last_delay[2]};

  acq_clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (lane_select[2]),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_word <= high_data[2*BIN_BITS-1:BIN_BITS];
  end

  always_comb begin
    if (lane_select[0])
      next_word = low_data[BIN_BITS-1:0];
    else if (lane_select[1])
      next_word = low_data[2*BIN_BITS-1:BIN_BITS];
    else if (lane_select[2])
      next_word = high_data[BIN_BITS-1:0];
    else if (lane_select[3] && LANES > 3)
      next_word = held_word;
    else
      next_word = '0;
  end

  assign next_valid_word = |lane_select[LANES-1:0];
  assign next_last_word = lane_select[LANES-1] && lane_last[LANES-1];

  // output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ro_valid <= 1'b0;
      ro_data <= '0;
      ro_last <= 1'b0;
    end else begin
      ro_valid <= next_valid_word;
      ro_data <= next_word;
      ro_last <= next_last_word;
    end
  end

endmodule
