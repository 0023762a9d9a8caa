// Hackberry-ACQ top level: control, broadcast, readout and four correlator partitions
module hackberry_acq
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [1:0]  in_type,
  input  logic [15:0] in_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [1:0]  out_type,
  output logic [15:0] out_data,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = 4'b0000;

  // Reset. in_ready, out_valid and the partitions clear as soon as rst_n
  // falls; the rest of the top follows on the second edge. The assertions
  // also wait for the port reset, because from power-up the top's own logic
  // runs two edges before its clocked reset takes hold.
  logic core_rst_n;
  logic port_rst_n;
  logic memory_allow;

  acq_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(core_rst_n),
    .rst_n_port(port_rst_n),
    .memory_allow(memory_allow)
  );

  // ingress
  logic        word_valid;
  logic [1:0]  word_type;
  logic [15:0] word_data;
  logic [31:0] sample_count;

  acq_ingress u_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_type(in_type),
    .in_data(in_data),
    .word_valid(word_valid),
    .word_type(word_type),
    .word_data(word_data),
    .sample_count(sample_count)
  );

  // packet decode
  logic        sample_valid;
  logic        marker_valid;
  logic [15:0] sample_data;
  logic        reg_write;
  logic        reg_read;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [1:0]  count_bad_words;
  logic        count_read_drop;
  logic        reply_pending;
  logic        reply_waiting;

  acq_packet_decode u_decode (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .word_valid(word_valid),
    .word_type(word_type),
    .word_data(word_data),
    .read_busy(reply_pending || reply_waiting),
    .sample_valid(sample_valid),
    .marker_valid(marker_valid),
    .sample_data(sample_data),
    .reg_write(reg_write),
    .reg_read(reg_read),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .bad_words(count_bad_words),
    .read_drop(count_read_drop)
  );

  // registers and memory windows
  logic        reply_valid;
  logic [31:0] reply_data;
  logic        ctrl_run;
  logic        ctrl_loop;
  logic        ctrl_refine;
  logic        run_start;
  logic        run_clear;
  logic [7:0]  sched_len;
  logic [3:0]  refine_depth;
  logic [23:0] refine_tol;
  logic        half_rate_off;
  logic [31:0] threshold;
  logic [7:0]  cand_count;
  logic        cand_append;

  logic        status_armed;
  logic        status_open;
  logic        status_readout;
  logic [6:0]  status_entry;
  logic [3:0]  status_depth;
  logic        status_bank;
  logic        refine_idle;

  logic        count_idle_drop;
  logic        count_tail_drop;
  logic        count_short;
  logic        count_stray;
  logic        count_result_drop;
  logic        count_done;
  logic        count_bad_entry;

  logic [3:0]  hyp_index;
  logic [31:0] hyp_energy;
  logic [6:0]  hyp_bin;

  logic        sched_request;
  logic [7:0]  sched_engine_addr;
  logic        sched_grant;
  logic        sched_select;
  logic        sched_write;
  logic [7:0]  sched_addr;
  logic [31:0] sched_wdata;
  logic [31:0] sched_rdata;

  logic        cand_request;
  logic        cand_engine_write;
  logic [7:0]  cand_engine_addr;
  logic [31:0] cand_engine_wdata;
  logic        cand_grant;
  logic        cand_select;
  logic        cand_write;
  logic [7:0]  cand_addr;
  logic [31:0] cand_wdata;
  logic [31:0] cand_rdata;

  acq_regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .reg_write(reg_write),
    .reg_read(reg_read),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reply_valid(reply_valid),
    .reply_data(reply_data),
    .reply_pending(reply_pending),
    .ctrl_run(ctrl_run),
    .ctrl_loop(ctrl_loop),
    .ctrl_refine(ctrl_refine),
    .run_start(run_start),
    .run_clear(run_clear),
    .sched_len(sched_len),
    .refine_depth(refine_depth),
    .refine_tol(refine_tol),
    .half_rate_off(half_rate_off),
    .threshold(threshold),
    .cand_count(cand_count),
    .cand_append(cand_append),
    .sample_count(sample_count),
    .status_armed(status_armed),
    .status_open(status_open),
    .status_readout(status_readout),
    .status_refine(!refine_idle),
    .status_entry(status_entry),
    .status_depth(status_depth),
    .status_bank(status_bank),
    .count_idle_drop(count_idle_drop),
    .count_tail_drop(count_tail_drop),
    .count_short(count_short),
    .count_stray(count_stray),
    .count_result_drop(count_result_drop),
    .count_bad_words(count_bad_words),
    .count_done(count_done),
    .count_bad_entry(count_bad_entry),
    .count_read_drop(count_read_drop),
    .hyp_index(hyp_index),
    .hyp_energy(hyp_energy),
    .hyp_bin(hyp_bin),
    .sched_request(sched_request),
    .sched_engine_addr(sched_engine_addr),
    .sched_grant(sched_grant),
    .sched_select(sched_select),
    .sched_write(sched_write),
    .sched_addr(sched_addr),
    .sched_wdata(sched_wdata),
    .sched_rdata(sched_rdata),
    .cand_request(cand_request),
    .cand_engine_write(cand_engine_write),
    .cand_engine_addr(cand_engine_addr),
    .cand_engine_wdata(cand_engine_wdata),
    .cand_grant(cand_grant),
    .cand_select(cand_select),
    .cand_write(cand_write),
    .cand_addr(cand_addr),
    .cand_wdata(cand_wdata),
    .cand_rdata(cand_rdata)
  );

  // schedule and candidate memories
  acq_sram_256x32 u_sched (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .allow(memory_allow),
    .enable(sched_select),
    .write(sched_write),
    .address(sched_addr),
    .write_data(sched_wdata),
    .read_data(sched_rdata)
  );

  acq_sram_256x32 u_cand (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .allow(memory_allow),
    .enable(cand_select),
    .write(cand_write),
    .address(cand_addr),
    .write_data(cand_wdata),
    .read_data(cand_rdata)
  );

  // sequencer
  logic        bus_valid;
  logic [1:0]  bus_cmd;
  logic [2:0]  bus_addr;
  logic [25:0] bus_data;
  logic [FREQ_BITS-1:0] lane_freq [LANES];
  logic        close_complete;
  logic        bank_release;
  logic        readout_bank;

  logic [6:0]  record_entry;
  logic [3:0]  record_depth;
  logic [6:0]  record_length;
  logic [3:0]  record_shift;
  logic [11:0] record_symbols;
  logic [23:0] record_base;
  logic [15:0] record_step;
  logic [31:0] record_start;
  logic        record_refine;

  logic        decide_valid;
  logic        decide_mode;
  logic        decide_refine;
  logic [23:0] decide_freq;

  acq_sequencer u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .word_valid(word_valid),
    .word_type(word_type),
    .sample_count(sample_count),
    .sample_valid(sample_valid),
    .marker_valid(marker_valid),
    .sample_data(sample_data),
    .ctrl_run(ctrl_run),
    .ctrl_loop(ctrl_loop),
    .ctrl_refine(ctrl_refine),
    .run_start(run_start),
    .sched_len(sched_len),
    .run_clear(run_clear),
    .sched_request(sched_request),
    .sched_addr(sched_engine_addr),
    .sched_grant(sched_grant),
    .sched_rdata(sched_rdata),
    .bus_valid(bus_valid),
    .bus_cmd(bus_cmd),
    .bus_addr(bus_addr),
    .bus_data(bus_data),
    .lane_freq(lane_freq),
    .close_complete(close_complete),
    .bank_release(bank_release),
    .release_bank(readout_bank),
    .record_bank(readout_bank),
    .record_entry(record_entry),
    .record_depth(record_depth),
    .record_length(record_length),
    .record_shift(record_shift),
    .record_symbols(record_symbols),
    .record_base(record_base),
    .record_step(record_step),
    .record_start(record_start),
    .record_refine(record_refine),
    .decide_valid(decide_valid),
    .decide_mode(decide_mode),
    .decide_refine(decide_refine),
    .decide_freq(decide_freq),
    .status_armed(status_armed),
    .status_open(status_open),
    .status_entry(status_entry),
    .status_depth(status_depth),
    .status_bank(status_bank),
    .count_idle_drop(count_idle_drop),
    .count_tail_drop(count_tail_drop),
    .count_short(count_short),
    .count_stray(count_stray),
    .count_done(count_done),
    .count_bad_entry(count_bad_entry)
  );

  // broadcast copies
  logic [PARTITIONS-1:0] bc_valid;
  logic [1:0]  bc_cmd [PARTITIONS];
  logic [2:0]  bc_addr [PARTITIONS];
  logic [25:0] bc_data [PARTITIONS];

  acq_broadcast u_broadcast (
    .clk(clk),
    .rst_n(core_rst_n),
    .bus_valid(bus_valid),
    .bus_cmd(bus_cmd),
    .bus_addr(bus_addr),
    .bus_data(bus_data),
    .lane_freq(lane_freq),
    .bc_valid(bc_valid),
    .bc_cmd(bc_cmd),
    .bc_addr(bc_addr),
    .bc_data(bc_data)
  );

  // correlator partitions
  logic [PARTITIONS-1:0] ro_start;
  logic [PARTITIONS-1:0] ro_valid;
  logic [BIN_BITS-1:0]   ro_data [PARTITIONS];
  logic [PARTITIONS-1:0] ro_last;
  logic [3:0]            corr_scan_out [PARTITIONS];

  acq_corr u_corr0 (
    .clk(clk),
    .rst_n(port_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .bc_valid(bc_valid[0]),
    .bc_cmd(bc_cmd[0]),
    .bc_addr(bc_addr[0]),
    .bc_data(bc_data[0]),
    .ro_start(ro_start[0]),
    .ro_valid(ro_valid[0]),
    .ro_data(ro_data[0]),
    .ro_last(ro_last[0]),
    .scan_in(4'b0000),
    .scan_out(corr_scan_out[0])
  );

  acq_corr u_corr1 (
    .clk(clk),
    .rst_n(port_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .bc_valid(bc_valid[1]),
    .bc_cmd(bc_cmd[1]),
    .bc_addr(bc_addr[1]),
    .bc_data(bc_data[1]),
    .ro_start(ro_start[1]),
    .ro_valid(ro_valid[1]),
    .ro_data(ro_data[1]),
    .ro_last(ro_last[1]),
    .scan_in(4'b0000),
    .scan_out(corr_scan_out[1])
  );

  acq_corr u_corr2 (
    .clk(clk),
    .rst_n(port_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .bc_valid(bc_valid[2]),
    .bc_cmd(bc_cmd[2]),
    .bc_addr(bc_addr[2]),
    .bc_data(bc_data[2]),
    .ro_start(ro_start[2]),
    .ro_valid(ro_valid[2]),
    .ro_data(ro_data[2]),
    .ro_last(ro_last[2]),
    .scan_in(4'b0000),
    .scan_out(corr_scan_out[2])
  );

  acq_corr u_corr3 (
    .clk(clk),
    .rst_n(port_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .bc_valid(bc_valid[3]),
    .bc_cmd(bc_cmd[3]),
    .bc_addr(bc_addr[3]),
    .bc_data(bc_data[3]),
    .ro_start(ro_start[3]),
    .ro_valid(ro_valid[3]),
    .ro_data(ro_data[3]),
    .ro_last(ro_last[3]),
    .scan_in(4'b0000),
    .scan_out(corr_scan_out[3])
  );

  // readout and peak search
  logic        winner_valid;
  logic [3:0]  winner_hyp;
  logic [6:0]  winner_offset;
  logic [31:0] winner_energy;
  logic [42:0] grid_total;

  acq_peak u_peak (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .close_complete(close_complete),
    .refine_idle(refine_idle),
    .ro_start(ro_start),
    .ro_valid(ro_valid),
    .ro_data(ro_data),
    .ro_last(ro_last),
    .bank_release(bank_release),
    .readout_bank(readout_bank),
    .status_readout(status_readout),
    .winner_valid(winner_valid),
    .winner_hyp(winner_hyp),
    .winner_offset(winner_offset),
    .winner_energy(winner_energy),
    .grid_total(grid_total),
    .host_hyp(hyp_index),
    .hyp_energy_read(hyp_energy),
    .hyp_bin_read(hyp_bin)
  );

  // refinement
  logic        result_valid;
  logic [15:0] result_word [8];

  acq_refine u_refine (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .readout_done(bank_release),
    .record_entry(record_entry),
    .record_depth(record_depth),
    .record_length(record_length),
    .record_shift(record_shift),
    .record_symbols(record_symbols),
    .record_base(record_base),
    .record_step(record_step),
    .record_start(record_start),
    .record_refine(record_refine),
    .winner_valid(winner_valid),
    .winner_hyp(winner_hyp),
    .winner_offset(winner_offset),
    .winner_energy(winner_energy),
    .grid_total(grid_total),
    .refine_tol(refine_tol),
    .half_rate_off(half_rate_off),
    .threshold(threshold),
    .cand_count(cand_count),
    .refine_depth(refine_depth),
    .cand_append(cand_append),
    .cand_request(cand_request),
    .cand_write(cand_engine_write),
    .cand_addr(cand_engine_addr),
    .cand_wdata(cand_engine_wdata),
    .cand_grant(cand_grant),
    .cand_rdata(cand_rdata),
    .idle(refine_idle),
    .decide_valid(decide_valid),
    .decide_mode(decide_mode),
    .decide_refine(decide_refine),
    .decide_freq(decide_freq),
    .result_valid(result_valid),
    .result_word(result_word)
  );

  // egress
  acq_egress u_egress (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_type(out_type),
    .out_data(out_data),
    .reply_valid(reply_valid),
    .reply_data(reply_data),
    .reply_waiting(reply_waiting),
    .result_valid(result_valid),
    .result_word(result_word),
    .count_result_drop(count_result_drop)
  );

  // Every accepted sample reaches all four copies exactly TOP_LATENCY cycles later,
  // unless it is dropped, in which case no copy carries a word.
  logic accept_sample;
  logic copies_carry_sample;
  logic copies_idle;

  assign accept_sample = in_valid && in_ready && (in_type == IN_SAMPLE);
  assign copies_idle = (bc_valid == '0);

  always_comb begin
    copies_carry_sample = (bc_valid == '1);
    for (int p = 0; p < PARTITIONS; p++) begin
      if (bc_cmd[p] != BC_SAMPLE || bc_data[p] != bc_data[0]) begin
        copies_carry_sample = 1'b0;
      end
    end
  end

  property sample_reaches_partitions;
    @(posedge clk) disable iff (!core_rst_n || !port_rst_n)
      $past(accept_sample, TOP_LATENCY) |->
        copies_idle
        || (copies_carry_sample
            && (bc_data[0][25:18] == $past(in_data[15:8], TOP_LATENCY) || bc_data[0][25:18] == $past(in_data[7:0], TOP_LATENCY)));
  endproperty

  property broadcast_sample_was_accepted;
    @(posedge clk) disable iff (!core_rst_n || !port_rst_n)
      (bc_valid[0] && bc_cmd[0] == BC_SAMPLE) |-> $past(accept_sample, TOP_LATENCY) && copies_carry_sample;
  endproperty

  assert_sample_reaches_partitions: assert property (sample_reaches_partitions)
    else $error("accepted sample missing or unequal on the partition bus");

  assert_broadcast_sample_was_accepted: assert property (broadcast_sample_was_accepted)
    else $error("partition bus sample without an accepted sample TOP_LATENCY cycles before");

endmodule
