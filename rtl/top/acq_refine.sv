// Refinement controller.
// It takes the winner of each readout with its dwell record and grid total,
// normalizes the winner's energy, scans the candidate list for
// third-harmonic and half-rate aliases on normalized energies, applies the
// threshold to the raw energy and appends or overwrites its chain's
// candidate. It then decides whether the next dwell refines the winner and
// hands the result packet to the egress. The half-rate test is left out for
// a winner whose candidate scan starts with REFINE_TOL bit 31 set.
module acq_refine
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  // dwell record, taken when the readout ends
  input  logic        readout_done,
  input  logic [6:0]  record_entry,
  input  logic [3:0]  record_depth,
  input  logic [6:0]  record_length,
  input  logic [3:0]  record_shift,
  input  logic [11:0] record_symbols,
  input  logic [23:0] record_base,
  input  logic [15:0] record_step,
  input  logic [31:0] record_start,
  input  logic        record_refine,

  input  logic        winner_valid,
  input  logic [3:0]  winner_hyp,
  input  logic [6:0]  winner_offset,
  input  logic [31:0] winner_energy,
  input  logic [42:0] grid_total,

  input  logic [23:0] refine_tol,
  input  logic        half_rate_off,
  input  logic [31:0] threshold,
  input  logic [7:0]  cand_count,
  input  logic [3:0]  refine_depth,
  output logic        cand_append,

  // candidate memory, engine side
  output logic        cand_request,
  output logic        cand_write,
  output logic [7:0]  cand_addr,
  output logic [31:0] cand_wdata,
  input  logic        cand_grant,
  input  logic [31:0] cand_rdata,

  output logic        idle,

  output logic        decide_valid,
  output logic        decide_mode,
  output logic        decide_refine,
  output logic [23:0] decide_freq,

  output logic        result_valid,
  output logic [15:0] result_word [8]
);

  typedef enum logic [3:0] {
    F_IDLE,
    F_WINNER,
    F_PRODUCT,
    F_FREQ,
    F_TRIPLE,
    F_NORMALIZE,
    F_SCAN,
    F_DECIDE,
    F_WRITE_LOW,
    F_WRITE_HIGH,
    F_RESULT
  } refine_t;

  refine_t state;

  // dwell and winner
  logic [6:0]  entry;
  logic [3:0]  depth;
  logic [6:0]  length;
  logic [3:0]  shift;
  logic [11:0] symbols;
  logic [23:0] base;
  logic [15:0] step;
  logic [31:0] start_count;
  logic        refine_mode;
  logic [3:0]  hyp;
  logic [6:0]  offset;
  logic [31:0] energy;
  logic [19:0] product;
  logic [23:0] freq;
  logic [25:0] freq3;

  logic record_clk;
  logic winner_clk;
  logic product_clk;
  logic freq_clk;

  acq_clock_gate u_record_gate (
    .clk(clk),
    .enable(readout_done),
    .test_enable(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    entry <= record_entry;
    depth <= record_depth;
    length <= record_length;
    shift <= record_shift;
    symbols <= record_symbols;
    base <= record_base;
    step <= record_step;
    start_count <= record_start;
    refine_mode <= record_refine;
  end

  acq_clock_gate u_winner_gate (
    .clk(clk),
    .enable(winner_valid),
    .test_enable(scan_en),
    .gated_clk(winner_clk)
  );

  always_ff @(posedge winner_clk) begin
    hyp <= winner_hyp;
    offset <= winner_offset;
    energy <= winner_energy;
  end

  // normalized energy, ready before the scan
  logic        normalize_start;
  logic        normalize_done;
  logic [31:0] normalized;

  assign normalize_start = (state == F_WINNER) && winner_valid;

  acq_normalize u_normalize (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .start(normalize_start),
    .length(length),
    .shift(shift),
    .symbols(symbols),
    .energy(energy),
    .total(grid_total),
    .done(normalize_done),
    .normalized(normalized)
  );

  // winner frequency f = base + hyp * step, then 3f for the harmonic test
  acq_clock_gate u_product_gate (
    .clk(clk),
    .enable(state == F_PRODUCT),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= hyp * step;
  end

  logic triple_clk;

  acq_clock_gate u_freq_gate (
    .clk(clk),
    .enable(state == F_FREQ),
    .test_enable(scan_en),
    .gated_clk(freq_clk)
  );

  acq_clock_gate u_triple_gate (
    .clk(clk),
    .enable(state == F_TRIPLE),
    .test_enable(scan_en),
    .gated_clk(triple_clk)
  );

  always_ff @(posedge freq_clk) begin
    freq <= base + 24'(product);
  end

  always_ff @(posedge triple_clk) begin
    freq3 <= {2'b00, freq} + {1'b0, freq, 1'b0};
  end

  // candidate scan
  logic [8:0]  scan_limit;
  logic [8:0]  read_addr;
  logic        read_issue;
  logic        reads_done;
  logic [1:0]  inflight_valid;
  logic [1:0]  inflight_high;
  logic [1:0][6:0] inflight_cand;
  logic        chain_valid;
  logic [6:0]  chain_index;
  logic        word_low;
  logic        word_high;
  logic [6:0]  word_cand;

  assign scan_limit = (cand_count > 8'(CANDIDATES)) ? 9'(2 * CANDIDATES) : {cand_count, 1'b0};
  assign reads_done = (read_addr >= scan_limit);
  assign read_issue = (state == F_SCAN) && !reads_done && cand_grant;

  assign word_low = inflight_valid[1] && !inflight_high[1];
  assign word_high = inflight_valid[1] && inflight_high[1];
  assign word_cand = inflight_cand[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inflight_valid <= 2'b00;
    end else begin
      inflight_valid <= {inflight_valid[0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    inflight_high <= {inflight_high[0], read_addr[0]};
    inflight_cand[0] <= read_addr[7:1];
    inflight_cand[1] <= inflight_cand[0];
  end

  // stage A: frequency word of the candidate
  logic [6:0]  cand_length;
  logic [23:0] cand_freq;
  logic [25:0] cand_freq3;
  logic        stage_a_clk;

  acq_clock_gate u_stage_a_gate (
    .clk(clk),
    .enable(word_low),
    .test_enable(scan_en),
    .gated_clk(stage_a_clk)
  );

  always_ff @(posedge stage_a_clk) begin
    cand_length <= cand_rdata[30:24];
    cand_freq <= cand_rdata[23:0];
    cand_freq3 <= {2'b00, cand_rdata[23:0]} + {1'b0, cand_rdata[23:0], 1'b0};
  end

  // stage B: normalized energy word, differences and length matches
  logic signed [26:0] diff_harmonic_low;
  logic signed [26:0] diff_harmonic_high;
  logic signed [26:0] diff_alias;
  logic        same_length;
  logic        octave_length;
  logic        stronger;
  logic        not_weaker;
  logic        skip;
  logic        stage_b_valid;
  logic        stage_b_clk;

  acq_clock_gate u_stage_b_gate (
    .clk(clk),
    .enable(word_high),
    .test_enable(scan_en),
    .gated_clk(stage_b_clk)
  );

  always_ff @(posedge stage_b_clk) begin
    diff_harmonic_low <= $signed({3'b000, freq}) - $signed({1'b0, cand_freq3});
    diff_harmonic_high <= $signed({1'b0, freq3}) - $signed({3'b000, cand_freq});
    diff_alias <= $signed({3'b000, freq}) - $signed({3'b000, cand_freq});
    same_length <= (length == cand_length);
    octave_length <= ({1'b0, length} == {cand_length, 1'b0}) || ({1'b0, cand_length} == {length, 1'b0});
    stronger <= (cand_rdata > normalized);
    not_weaker <= (cand_rdata >= normalized);
    skip <= chain_valid && (depth != 4'd0) && (word_cand == chain_index);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_b_valid <= 1'b0;
    end else begin
      stage_b_valid <= word_high;
    end
  end

  // stage C: tolerance tests, |d| <= tol taken as d + tol >= 0 and tol - d >= 0
  logic signed [27:0] tolerance;
  logic signed [27:0] harmonic_low_above;
  logic signed [27:0] harmonic_low_below;
  logic signed [27:0] harmonic_high_above;
  logic signed [27:0] harmonic_high_below;
  logic signed [27:0] alias_above;
  logic signed [27:0] alias_below;
  logic        near_harmonic_low;
  logic        near_harmonic_high;
  logic        near_alias;
  logic        flag_harmonic;
  logic        flag_alias;
  logic        scan_end;

  assign tolerance = $signed({4'b0000, refine_tol});
  assign harmonic_low_above = 28'(diff_harmonic_low) + tolerance;
  assign harmonic_low_below = tolerance - 28'(diff_harmonic_low);
  assign harmonic_high_above = 28'(diff_harmonic_high) + tolerance;
  assign harmonic_high_below = tolerance - 28'(diff_harmonic_high);
  assign alias_above = 28'(diff_alias) + tolerance;
  assign alias_below = tolerance - 28'(diff_alias);
  assign near_harmonic_low = !harmonic_low_above[27] && !harmonic_low_below[27];
  assign near_harmonic_high = !harmonic_high_above[27] && !harmonic_high_below[27];
  assign near_alias = !alias_above[27] && !alias_below[27];
  assign scan_end = (state == F_SCAN) && reads_done && (inflight_valid == 2'b00) && !stage_b_valid;

  // copy of the half-rate switch for this winner's scan, on the free clock
  // with a hold mux like the register's own bit
  logic        alias_test_off;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alias_test_off <= 1'b0;
    end else if (state == F_NORMALIZE && normalize_done) begin
      alias_test_off <= half_rate_off;
    end
  end

  // decision
  logic        below;
  logic        full;
  logic        accepted;
  logic        refine_next;
  logic [6:0]  write_index;
  logic [3:0]  flags;

  assign below = (energy < threshold);
  assign full = (depth == 4'd0) && (cand_count >= 8'(CANDIDATES)) && !below && !flag_alias && !flag_harmonic;
  assign flags = {full, below, flag_alias, flag_harmonic};
  assign accepted = (flags == 4'd0) && (depth == 4'd0 || chain_valid);
  assign refine_next = refine_mode && accepted && (depth < refine_depth) && (step[15:2] != 14'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= F_IDLE;
      read_addr <= 9'd0;
      flag_harmonic <= 1'b0;
      flag_alias <= 1'b0;
      chain_valid <= 1'b0;
      chain_index <= 7'd0;
      write_index <= 7'd0;
    end else begin
      case (state)
        F_IDLE: begin
          if (readout_done) begin
            state <= F_WINNER;
          end
        end
        F_WINNER: begin
          if (winner_valid) begin
            state <= F_PRODUCT;
          end
        end
        F_PRODUCT: begin
          state <= F_FREQ;
        end
        F_FREQ: begin
          state <= F_TRIPLE;
        end
        F_TRIPLE: begin
          state <= F_NORMALIZE;
        end
        F_NORMALIZE: begin
          if (normalize_done) begin
            state <= F_SCAN;
            read_addr <= 9'd0;
            flag_harmonic <= 1'b0;
            flag_alias <= 1'b0;
          end
        end
        F_SCAN: begin
          if (read_issue) begin
            read_addr <= read_addr + 9'd1;
          end
          if (stage_b_valid && !skip) begin
            if ((near_harmonic_low || near_harmonic_high) && same_length && stronger) begin
              flag_harmonic <= 1'b1;
            end
            if (near_alias && octave_length && not_weaker && !alias_test_off) begin
              flag_alias <= 1'b1;
            end
          end
          if (scan_end) begin
            state <= F_DECIDE;
          end
        end
        F_DECIDE: begin
          if (!accepted) begin
            state <= F_RESULT;
            if (depth == 4'd0) begin
              chain_valid <= 1'b0;
            end
          end else if (depth == 4'd0) begin
            state <= F_WRITE_LOW;
            write_index <= cand_count[6:0];
            chain_index <= cand_count[6:0];
            chain_valid <= 1'b1;
          end else begin
            state <= F_WRITE_LOW;
            write_index <= chain_index;
          end
        end
        F_WRITE_LOW: begin
          if (cand_grant) begin
            state <= F_WRITE_HIGH;
          end
        end
        F_WRITE_HIGH: begin
          if (cand_grant) begin
            state <= F_RESULT;
          end
        end
        default: begin
          state <= F_IDLE;
        end
      endcase
    end
  end

  // candidate memory requests
  always_comb begin
    cand_request = 1'b0;
    cand_write = 1'b0;
    cand_addr = read_addr[7:0];
    cand_wdata = {1'b0, length, freq};
    if (state == F_SCAN && !reads_done) begin
      cand_request = 1'b1;
    end
    if (state == F_WRITE_LOW) begin
      cand_request = 1'b1;
      cand_write = 1'b1;
      cand_addr = {write_index, 1'b0};
    end
    if (state == F_WRITE_HIGH) begin
      cand_request = 1'b1;
      cand_write = 1'b1;
      cand_addr = {write_index, 1'b1};
      cand_wdata = normalized;
    end
  end

  assign cand_append = (state == F_WRITE_HIGH) && cand_grant && (depth == 4'd0);

  // result and next-dwell decision
  logic [3:0] result_flags;
  logic       flags_clk;

  acq_clock_gate u_flags_gate (
    .clk(clk),
    .enable(state == F_DECIDE),
    .test_enable(scan_en),
    .gated_clk(flags_clk)
  );

  logic refine_decision;

  always_ff @(posedge flags_clk) begin
    result_flags <= flags;
    refine_decision <= refine_next;
  end

  assign idle = (state == F_IDLE);
  assign result_valid = (state == F_RESULT);
  assign decide_valid = (state == F_RESULT);
  assign decide_mode = refine_mode;
  assign decide_refine = refine_decision;
  assign decide_freq = freq;

  assign result_word[0] = {1'b0, entry, depth, result_flags};
  assign result_word[1] = {hyp, 5'd0, offset};
  assign result_word[2] = freq[15:0];
  assign result_word[3] = {1'b0, length, freq[23:16]};
  assign result_word[4] = energy[15:0];
  assign result_word[5] = energy[31:16];
  assign result_word[6] = start_count[15:0];
  assign result_word[7] = start_count[31:16];

endmodule
