// The top level with a monitor for one survivor of the partition's mutants
module survivors_context (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [1:0]  in_type,
  input  logic [15:0] in_data,
  input  logic        out_ready,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic        both_decoded,
  output logic        bad
);

  logic        in_ready;
  logic        out_valid;
  logic [1:0]  out_type;
  logic [15:0] out_data;
  logic [3:0]  scan_out;

  hackberry_acq dut (.*);

  // The decoder gives one word a cycle. It is cut out of the proof, so that
  // the proof holds for the decoders of releases 1.0 and 1.1.
  assign both_decoded = dut.sample_valid && dut.marker_valid;

  // first partition
  logic        partition_rst_n;
  logic        streaming;
  logic [1:0]  pending;
  logic        head_ready;
  logic [1:0]  entry_valid;
  logic [3:0]  entry_wait;
  logic        fetch;
  logic        fetch_last;
  logic        close_complete;
  logic        open;
  logic        word_valid;
  logic [1:0]  word_cmd;
  logic [2:0]  word_address;
  logic [23:0] word_frequency;
  logic [23:0] shadow;

  // the partitions' own reset, which the monitors follow
  assign partition_rst_n = dut.port_rst_n;
  assign streaming = dut.u_corr0.u_readout.streaming;
  assign pending = dut.u_corr0.u_readout.pending;
  assign head_ready = dut.u_corr0.u_readout.head_ready;
  assign entry_valid = dut.u_corr0.u_readout.entry_valid;
  assign entry_wait = dut.u_corr0.u_readout.entry_wait[0];
  assign fetch = dut.u_corr0.u_readout.fetch;
  assign fetch_last = dut.u_corr0.u_readout.fetch_last;
  assign close_complete = dut.u_corr0.u_readout.close_complete;
  assign open = dut.u_corr0.open;
  assign word_valid = dut.u_corr0.word_valid;
  assign word_cmd = dut.u_corr0.word_cmd;
  assign word_address = dut.u_corr0.word_address;
  assign word_frequency = dut.u_corr0.word_data[23:0];
  assign shadow = dut.u_corr0.g_lane[3].g_used.u_lane.frequency_shadow;

  // Wait counters of the bank queue as the mutant with bit 3 of the second
  // counter inverted would hold them. The rest of the queue is the same in
  // the mutant as long as the head's readiness is.
  logic [1:0] shifted_valid;
  logic [3:0] mutant_wait [2];
  logic [3:0] mutant_seen;
  logic [3:0] mutant_next [2];

  assign shifted_valid = (fetch && fetch_last) ? {1'b0, entry_valid[1]} : entry_valid;
  assign mutant_seen = mutant_wait[1] ^ 4'b1000;

  always_comb begin
    mutant_next[0] = (mutant_wait[0] != 4'd0) ? mutant_wait[0] - 4'd1 : 4'd0;
    mutant_next[1] = (mutant_seen != 4'd0) ? mutant_seen - 4'd1 : 4'd0;
    if (fetch && fetch_last)
      mutant_next[0] = mutant_next[1];
    if (close_complete && !shifted_valid[0])
      mutant_next[0] = 4'd10;
    else if (close_complete && !shifted_valid[1])
      mutant_next[1] = 4'd10;
  end

  always_ff @(posedge clk or negedge partition_rst_n) begin
    if (!partition_rst_n) begin
      mutant_wait[0] <= 4'd0;
      mutant_wait[1] <= 4'd0;
    end else begin
      mutant_wait[0] <= mutant_next[0];
      mutant_wait[1] <= mutant_next[1];
    end
  end

  // Lane 3's frequency shadow as the mutant with word_valid stuck at 1 would
  // hold it, while it differs from the design's
  logic        lane3_write;
  logic        mutant_lane3_write;
  logic        shadow_differs = 1'b0;
  logic [23:0] mutant_shadow;

  assign lane3_write = word_valid && word_cmd == 2'd1 && word_address == 3'd3;
  assign mutant_lane3_write = word_cmd == 2'd1 && word_address == 3'd3;

  always_ff @(posedge clk) begin
    if (lane3_write) begin
      shadow_differs <= 1'b0;
    end else if (mutant_lane3_write) begin
      shadow_differs <= 1'b1;
      mutant_shadow <= word_frequency;
    end
  end

  // Each monitor flags a cycle in which the mutant's state would part from
  // the design's. head_wait is the killed survivor, whose proof must fail.
  logic ready_begin;

  assign ready_begin = partition_rst_n && !streaming && pending != 2'd0;

  always_comb begin
`ifdef VALID_HEAD
    bad = ready_begin && (entry_wait == 4'd0) != head_ready;
`elsif WAIT_SECOND
    bad = ready_begin && (entry_valid[0] && mutant_wait[0] == 4'd0) != head_ready;
`elsif LENGTH_SECOND
    bad = partition_rst_n && entry_valid[1] && open;
`elsif SHADOW_LANE3
    bad = open && shadow_differs && mutant_shadow != shadow;
`elsif HEAD_WAIT
    bad = ready_begin && entry_valid[0] != head_ready;
`else
    bad = 1'b1;
`endif
  end

endmodule
