// Register map, counters, read path and the host windows onto both memories.
// Register reads are answered from a registered read mux and memory reads
// from the memory's capture flops, so a reply leaves one or two cycles after
// the read. Host accesses to a memory take its port first and the engine
// waits a cycle.
module acq_regs
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // decoded accesses
  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,

  // read reply
  output logic        reply_valid,
  output logic [31:0] reply_data,
  output logic        reply_pending,

  // control and dwell settings
  output logic        ctrl_run,
  output logic        ctrl_loop,
  output logic        ctrl_refine,
  output logic        run_start,
  input  logic        run_clear,
  output logic [7:0]  sched_len,
  output logic [3:0]  refine_depth,
  output logic [23:0] refine_tol,
  output logic        half_rate_off,
  output logic [31:0] threshold,
  output logic [7:0]  cand_count,
  input  logic        cand_append,

  // status
  input  logic [31:0] sample_count,
  input  logic        status_armed,
  input  logic        status_open,
  input  logic        status_readout,
  input  logic        status_refine,
  input  logic [6:0]  status_entry,
  input  logic [3:0]  status_depth,
  input  logic        status_bank,

  // counter events
  input  logic        count_idle_drop,
  input  logic        count_tail_drop,
  input  logic        count_short,
  input  logic        count_stray,
  input  logic        count_result_drop,
  input  logic [1:0]  count_bad_words,
  input  logic        count_done,
  input  logic        count_bad_entry,
  input  logic        count_read_drop,

  // hypothesis results
  output logic [3:0]  hyp_index,
  input  logic [31:0] hyp_energy,
  input  logic [6:0]  hyp_bin,

  // schedule memory
  input  logic        sched_request,
  input  logic [7:0]  sched_engine_addr,
  output logic        sched_grant,
  output logic        sched_select,
  output logic        sched_write,
  output logic [7:0]  sched_addr,
  output logic [31:0] sched_wdata,
  input  logic [31:0] sched_rdata,

  // candidate memory
  input  logic        cand_request,
  input  logic        cand_engine_write,
  input  logic [7:0]  cand_engine_addr,
  input  logic [31:0] cand_engine_wdata,
  output logic        cand_grant,
  output logic        cand_select,
  output logic        cand_write,
  output logic [7:0]  cand_addr,
  output logic [31:0] cand_wdata,
  input  logic [31:0] cand_rdata
);

  logic host_sched;
  logic host_cand;
  logic write_ctrl;
  logic write_sched_len;
  logic write_refine_depth;
  logic write_refine_tol;
  logic write_threshold;
  logic write_cand_count;

  assign host_sched = (reg_write || reg_read) && (reg_addr[9:8] == 2'd1);
  assign host_cand = (reg_write || reg_read) && (reg_addr[9:8] == 2'd2);
  assign write_ctrl = reg_write && (reg_addr == REG_CTRL);
  assign write_sched_len = reg_write && (reg_addr == REG_SCHED_LEN);
  assign write_refine_depth = reg_write && (reg_addr == REG_REFINE_DEPTH);
  assign write_refine_tol = reg_write && (reg_addr == REG_REFINE_TOL);
  assign write_threshold = reg_write && (reg_addr == REG_THRESHOLD);
  assign write_cand_count = reg_write && (reg_addr == REG_CAND_COUNT);

  // memory ports, host first
  assign sched_grant = sched_request && !host_sched;
  assign sched_select = host_sched || sched_request;
  assign sched_write = host_sched && reg_write;
  assign sched_addr = host_sched ? reg_addr[7:0] : sched_engine_addr;
  assign sched_wdata = reg_wdata;

  assign cand_grant = cand_request && !host_cand;
  assign cand_select = host_cand || cand_request;
  assign cand_write = host_cand ? reg_write : cand_engine_write;
  assign cand_addr = host_cand ? reg_addr[7:0] : cand_engine_addr;
  assign cand_wdata = host_cand ? reg_wdata : cand_engine_wdata;

  // control
  logic ctrl_clk;

  acq_clock_gate u_ctrl_gate (
    .clk(clk),
    .enable(write_ctrl || run_clear),
    .test_enable(scan_en),
    .gated_clk(ctrl_clk)
  );

  // a host write to CTRL wins over the sequencer clearing run
  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_run <= 1'b0;
      ctrl_loop <= 1'b0;
      ctrl_refine <= 1'b0;
    end else if (write_ctrl) begin
      ctrl_run <= reg_wdata[0];
      ctrl_loop <= reg_wdata[1];
      ctrl_refine <= reg_wdata[2];
    end else begin
      ctrl_run <= 1'b0;
    end
  end

  // A write of run that meets the sequencer clearing it also restarts, so
  // that run never stays set over an idle sequencer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_start <= 1'b0;
    end else begin
      run_start <= write_ctrl && reg_wdata[0] && (!ctrl_run || run_clear);
    end
  end

  // settings
  logic sched_len_clk;
  logic refine_depth_clk;
  logic refine_tol_clk;
  logic threshold_clk;
  logic cand_count_clk;

  acq_clock_gate u_sched_len_gate (
    .clk(clk),
    .enable(write_sched_len),
    .test_enable(scan_en),
    .gated_clk(sched_len_clk)
  );

  acq_clock_gate u_refine_depth_gate (
    .clk(clk),
    .enable(write_refine_depth),
    .test_enable(scan_en),
    .gated_clk(refine_depth_clk)
  );

  acq_clock_gate u_refine_tol_gate (
    .clk(clk),
    .enable(write_refine_tol),
    .test_enable(scan_en),
    .gated_clk(refine_tol_clk)
  );

  acq_clock_gate u_threshold_gate (
    .clk(clk),
    .enable(write_threshold),
    .test_enable(scan_en),
    .gated_clk(threshold_clk)
  );

  acq_clock_gate u_cand_count_gate (
    .clk(clk),
    .enable(write_cand_count || cand_append),
    .test_enable(scan_en),
    .gated_clk(cand_count_clk)
  );

  always_ff @(posedge sched_len_clk or negedge rst_n) begin
    if (!rst_n) begin
      sched_len <= 8'd0;
    end else begin
      sched_len <= reg_wdata[7:0];
    end
  end

  always_ff @(posedge refine_depth_clk or negedge rst_n) begin
    if (!rst_n) begin
      refine_depth <= 4'd0;
    end else begin
      refine_depth <= reg_wdata[3:0];
    end
  end

  always_ff @(posedge refine_tol_clk or negedge rst_n) begin
    if (!rst_n) begin
      refine_tol <= 24'd0;
    end else begin
      refine_tol <= reg_wdata[23:0];
    end
  end

  // REFINE_TOL bit 31 runs on the free clock and holds with a mux on D, so
  // that a spare flop can carry it in a metal-only change.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_rate_off <= 1'b0;
    end else if (write_refine_tol) begin
      half_rate_off <= reg_wdata[31];
    end
  end

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= 32'd0;
    end else begin
      threshold <= reg_wdata;
    end
  end

  // a host write to CAND_COUNT wins over an append in the same cycle
  always_ff @(posedge cand_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_count <= 8'd0;
    end else if (write_cand_count) begin
      cand_count <= reg_wdata[7:0];
    end else begin
      cand_count <= cand_count + 8'd1;
    end
  end

  // Counters, 16 bits, saturating, cleared by any write. READ_DROPS follows
  // the package's counters at 0x018.
  localparam int CNT_READ_DROPS = COUNTERS;
  localparam int ALL_COUNTERS = COUNTERS + 1;

  logic [ALL_COUNTERS-1:0][15:0] counter;
  logic [ALL_COUNTERS-1:0][1:0] counter_step;
  logic [ALL_COUNTERS-1:0] counter_clear;
  logic [ALL_COUNTERS-1:0] counter_clk;

  assign counter_step[CNT_IDLE_DROPS] = {1'b0, count_idle_drop};
  assign counter_step[CNT_TAIL_DROPS] = {1'b0, count_tail_drop};
  assign counter_step[CNT_SHORT_DWELLS] = {1'b0, count_short};
  assign counter_step[CNT_STRAY_MARKERS] = {1'b0, count_stray};
  assign counter_step[CNT_RESULT_DROPS] = {1'b0, count_result_drop};
  assign counter_step[CNT_BAD_WORDS] = count_bad_words;
  assign counter_step[CNT_DWELLS_DONE] = {1'b0, count_done};
  assign counter_step[CNT_BAD_ENTRIES] = {1'b0, count_bad_entry};
  assign counter_step[CNT_READ_DROPS] = {1'b0, count_read_drop};

  for (genvar c = 0; c < ALL_COUNTERS; c++) begin : g_counter
    logic [16:0] sum;

    assign counter_clear[c] = reg_write && (reg_addr == 10'h010 + 10'(c));
    assign sum = {1'b0, counter[c]} + {15'd0, counter_step[c]};

    acq_clock_gate u_counter_gate (
      .clk(clk),
      .enable(counter_clear[c] || (counter_step[c] != 2'd0)),
      .test_enable(scan_en),
      .gated_clk(counter_clk[c])
    );

    always_ff @(posedge counter_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        counter[c] <= 16'd0;
      end else if (counter_clear[c]) begin
        counter[c] <= 16'd0;
      end else if (sum[16]) begin
        counter[c] <= 16'hFFFF;
      end else begin
        counter[c] <= sum[15:0];
      end
    end
  end

  // read mux
  logic [31:0] read_value;
  logic [31:0] status_word;
  logic        read_dropped;

  assign read_dropped = (counter[CNT_READ_DROPS] != 16'd0);
  assign status_word = {10'd0, read_dropped, status_bank, status_depth, 1'b0, status_entry,
                        4'd0, status_refine, status_readout, status_open, status_armed};
  assign hyp_index = reg_addr[3:0];

  always_comb begin
    read_value = 32'd0;
    case (reg_addr)
      REG_ID: read_value = ID_VALUE;
      REG_CTRL: read_value = {29'd0, ctrl_refine, ctrl_loop, ctrl_run};
      REG_STATUS: read_value = status_word;
      REG_SCHED_LEN: read_value = {24'd0, sched_len};
      REG_REFINE_DEPTH: read_value = {28'd0, refine_depth};
      REG_REFINE_TOL: read_value = {half_rate_off, 7'd0, refine_tol};
      REG_THRESHOLD: read_value = threshold;
      REG_CAND_COUNT: read_value = {24'd0, cand_count};
      REG_SAMPLE_COUNT: read_value = sample_count;
      default: begin
        if (reg_addr[9:3] == 7'h02) begin
          read_value = {16'd0, counter[reg_addr[2:0]]};
        end
        if (reg_addr == 10'h018) begin
          read_value = {16'd0, counter[CNT_READ_DROPS]};
        end
        if (reg_addr[9:4] == 6'h02) begin
          read_value = hyp_energy;
        end
        if (reg_addr[9:4] == 6'h03) begin
          read_value = {25'd0, hyp_bin};
        end
      end
    endcase
  end

  // read pipeline
  typedef enum logic [1:0] {
    FROM_REGISTER,
    FROM_SCHEDULE,
    FROM_CANDIDATE
  } source_t;

  logic        stage1_valid;
  source_t     stage1_source;
  logic [31:0] stage1_value;
  logic        stage2_valid;
  source_t     stage2_source;
  logic        stage1_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= reg_read;
      stage2_valid <= stage1_valid && (stage1_source != FROM_REGISTER);
    end
  end

  acq_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(reg_read),
    .test_enable(scan_en),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_value <= read_value;
    if (host_sched) begin
      stage1_source <= FROM_SCHEDULE;
    end else if (host_cand) begin
      stage1_source <= FROM_CANDIDATE;
    end else begin
      stage1_source <= FROM_REGISTER;
    end
  end

  always_ff @(posedge clk) begin
    stage2_source <= stage1_source;
  end

  // register values leave a cycle after the read, memory words a cycle later
  assign reply_valid = (stage1_valid && stage1_source == FROM_REGISTER) || stage2_valid;
  always_comb begin
    reply_data = stage1_value;
    if (stage2_valid) begin
      reply_data = (stage2_source == FROM_SCHEDULE) ? sched_rdata : cand_rdata;
    end
  end
  assign reply_pending = reg_read || stage1_valid || stage2_valid;

endmodule
