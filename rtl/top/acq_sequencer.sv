// Dwell sequencer.
// Fetches schedule entries, computes the 16 lane frequencies with one adder
// and writes them with the dwell parameters into the partitions' shadow
// registers, then arms the dwell once its grid bank has been read out. The
// first sample after arming opens the dwell, and every forwarded sample
// carries its offset k, bank and metric flags. With refinement off the next
// dwell is loaded while the current one is open.
module acq_sequencer
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  // ingress word, one cycle ahead of the decoded word
  input  logic        word_valid,
  input  logic [1:0]  word_type,
  input  logic [31:0] sample_count,

  // decoded word
  input  logic        sample_valid,
  input  logic        marker_valid,
  input  logic [15:0] sample_data,

  // control
  input  logic        ctrl_run,
  input  logic        ctrl_loop,
  input  logic        ctrl_refine,
  input  logic        run_start,
  input  logic [7:0]  sched_len,
  output logic        run_clear,

  // schedule memory, engine side
  output logic        sched_request,
  output logic [7:0]  sched_addr,
  input  logic        sched_grant,
  input  logic [31:0] sched_rdata,

  // partition bus, registered in the broadcast copies
  output logic        bus_valid,
  output logic [1:0]  bus_cmd,
  output logic [2:0]  bus_addr,
  output logic [25:0] bus_data,
  output logic [FREQ_BITS-1:0] lane_freq [LANES],

  // readout
  output logic        close_complete,
  input  logic        bank_release,
  input  logic        release_bank,

  // dwell record of one bank, for the refinement
  input  logic        record_bank,
  output logic [6:0]  record_entry,
  output logic [3:0]  record_depth,
  output logic [6:0]  record_length,
  output logic [3:0]  record_shift,
  output logic [11:0] record_symbols,
  output logic [23:0] record_base,
  output logic [15:0] record_step,
  output logic [31:0] record_start,
  output logic        record_refine,

  // next-dwell decision of a refinement-mode result
  input  logic        decide_valid,
  input  logic        decide_mode,
  input  logic        decide_refine,
  input  logic [23:0] decide_freq,

  // status and counters
  output logic        status_armed,
  output logic        status_open,
  output logic [6:0]  status_entry,
  output logic [3:0]  status_depth,
  output logic        status_bank,
  output logic        count_idle_drop,
  output logic        count_tail_drop,
  output logic        count_short,
  output logic        count_stray,
  output logic        count_done,
  output logic        count_bad_entry
);

  typedef enum logic [3:0] {
    P_IDLE,
    P_FETCH_LOW,
    P_WAIT_LOW,
    P_TAKE_LOW,
    P_FETCH_HIGH,
    P_WAIT_HIGH,
    P_TAKE_HIGH,
    P_LOAD,
    P_READY,
    P_ARMED,
    P_WAIT_RESULT,
    P_END
  } prep_t;

  typedef enum logic [1:0] {
    L_COMPUTE,
    L_WRITE,
    L_PARAMS
  } load_t;

  prep_t       prep;
  prep_t       prep_next;
  load_t       load_phase;
  load_t       load_phase_next;
  logic [1:0]  load_row;
  logic [1:0]  load_row_next;
  logic [1:0]  load_lane;
  logic [1:0]  load_lane_next;

  logic [6:0]  entry;
  logic [6:0]  entry_next;
  logic [7:0]  entry_after;
  logic        entry_wrap;

  // prepared dwell
  logic [3:0]  next_depth;
  logic        next_rail;
  logic [6:0]  next_length;
  logic [23:0] next_base;
  logic [3:0]  next_shift;
  logic [11:0] next_symbols;
  logic [15:0] next_step;

  // open dwell
  logic [3:0]  dwell_depth;
  logic        dwell_rail;
  logic [6:0]  dwell_length;
  logic [23:0] dwell_base;
  logic [3:0]  dwell_shift;
  logic [11:0] dwell_symbols;
  logic [15:0] dwell_step;
  logic [6:0]  dwell_entry;

  logic        dwell_open;
  logic        dwell_in_run;
  logic        bank;
  logic [1:0]  bank_busy;
  logic [7:0]  sample_index;
  logic [6:0]  offset;
  logic [1:0]  warmup;
  logic [11:0] metric_symbols;
  logic        tail;

  logic        open_now;
  logic        forward_sample;
  logic        close_now;
  logic        write_grant;
  logic        write_request;
  logic        take_low;
  logic        take_high;
  logic        restore;
  logic        refine_setup;
  logic        own_decision;
  logic        entry_bad;
  logic        metric_valid;
  logic        first_metric;
  logic        symbol_end;
  logic [7:0]  x;

  // entry after the current one
  assign entry_after = {1'b0, entry} + 8'd1;
  assign entry_wrap = entry_after >= sched_len;

  // dwell events
  assign open_now = (prep == P_ARMED) && ctrl_run && word_valid && (word_type == IN_SAMPLE);
  assign forward_sample = sample_valid && dwell_open && !tail;
  assign close_now = marker_valid && dwell_open;
  assign metric_valid = (warmup == 2'd2) && !tail;
  assign first_metric = metric_valid && (metric_symbols == 12'd0);
  assign symbol_end = (offset == dwell_length - 7'd1);

  assign take_low = (prep == P_TAKE_LOW);
  assign take_high = (prep == P_TAKE_HIGH);
  assign restore = close_now && !tail && ctrl_run && dwell_in_run;
  assign refine_setup = (prep == P_WAIT_RESULT) && own_decision && decide_refine && ctrl_run;
  assign entry_bad = (next_length < 7'(L_MIN)) || (next_length > 7'(L_MAX)) || (sched_rdata[27:16] == 12'd0);

  // schedule memory
  assign sched_request = (prep == P_FETCH_LOW) || (prep == P_FETCH_HIGH);
  assign sched_addr = {entry, prep == P_FETCH_HIGH};

  // lane writes take any bus cycle that carries no dwell event
  assign write_request = (prep == P_LOAD) && (load_phase != L_COMPUTE);
  assign write_grant = write_request && !sample_valid && !marker_valid && !open_now;

  // preparation of the next dwell
  always_comb begin
    prep_next = prep;
    entry_next = entry;
    load_phase_next = load_phase;
    load_row_next = load_row;
    load_lane_next = load_lane;
    run_clear = 1'b0;
    count_bad_entry = 1'b0;

    case (prep)
      P_FETCH_LOW: begin
        if (sched_grant) begin
          prep_next = P_WAIT_LOW;
        end
      end
      P_WAIT_LOW: begin
        prep_next = P_TAKE_LOW;
      end
      P_TAKE_LOW: begin
        prep_next = P_FETCH_HIGH;
      end
      P_FETCH_HIGH: begin
        if (sched_grant) begin
          prep_next = P_WAIT_HIGH;
        end
      end
      P_WAIT_HIGH: begin
        prep_next = P_TAKE_HIGH;
      end
      P_TAKE_HIGH: begin
        if (entry_bad) begin
          count_bad_entry = 1'b1;
          if (!entry_wrap) begin
            entry_next = entry_after[6:0];
            prep_next = P_FETCH_LOW;
          end else if (ctrl_loop) begin
            entry_next = 7'd0;
            prep_next = P_FETCH_LOW;
          end else begin
            prep_next = P_END;
          end
        end else begin
          prep_next = P_LOAD;
          load_phase_next = L_COMPUTE;
          load_row_next = 2'd0;
          load_lane_next = 2'd0;
        end
      end
      P_LOAD: begin
        case (load_phase)
          L_COMPUTE: begin
            load_lane_next = load_lane + 2'd1;
            if (load_lane == 2'd3) begin
              load_phase_next = L_WRITE;
            end
          end
          L_WRITE: begin
            if (write_grant) begin
              load_row_next = load_row + 2'd1;
              load_phase_next = (load_row == 2'd3) ? L_PARAMS : L_COMPUTE;
            end
          end
          default: begin
            if (write_grant) begin
              prep_next = P_READY;
            end
          end
        endcase
      end
      P_READY: begin
        if (!dwell_open && !bank_busy[bank]) begin
          prep_next = P_ARMED;
        end
      end
      P_ARMED: begin
        if (open_now) begin
          if (ctrl_refine) begin
            prep_next = P_WAIT_RESULT;
          end else if (!entry_wrap) begin
            entry_next = entry_after[6:0];
            prep_next = P_FETCH_LOW;
          end else if (ctrl_loop) begin
            entry_next = 7'd0;
            prep_next = P_FETCH_LOW;
          end else begin
            prep_next = P_END;
          end
        end
      end
      P_WAIT_RESULT: begin
        if (own_decision) begin
          if (decide_refine) begin
            prep_next = P_LOAD;
            load_phase_next = L_COMPUTE;
            load_row_next = 2'd0;
            load_lane_next = 2'd0;
          end else if (!entry_wrap) begin
            entry_next = entry_after[6:0];
            prep_next = P_FETCH_LOW;
          end else if (ctrl_loop) begin
            entry_next = 7'd0;
            prep_next = P_FETCH_LOW;
          end else begin
            prep_next = P_END;
          end
        end
      end
      P_END: begin
        if (!dwell_open) begin
          run_clear = 1'b1;
          prep_next = P_IDLE;
        end
      end
      default: begin
      end
    endcase

    // a short dwell is loaded again and repeated on the same bank
    if (restore) begin
      prep_next = P_LOAD;
      entry_next = dwell_entry;
      load_phase_next = L_COMPUTE;
      load_row_next = 2'd0;
      load_lane_next = 2'd0;
    end

    if (!ctrl_run) begin
      prep_next = P_IDLE;
    end

    if (run_start) begin
      entry_next = 7'd0;
      if (sched_len == 8'd0) begin
        run_clear = 1'b1;
        prep_next = P_IDLE;
      end else begin
        prep_next = P_FETCH_LOW;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prep <= P_IDLE;
      entry <= 7'd0;
      load_phase <= L_COMPUTE;
      load_row <= 2'd0;
      load_lane <= 2'd0;
    end else begin
      prep <= prep_next;
      entry <= entry_next;
      load_phase <= load_phase_next;
      load_row <= load_row_next;
      load_lane <= load_lane_next;
    end
  end

  // prepared dwell fields, from the schedule, a short dwell or a refinement
  logic        next_low_enable;
  logic        next_high_enable;
  logic        next_low_clk;
  logic        next_high_clk;
  logic [15:0] refined_step;

  assign next_low_enable = take_low || restore || refine_setup;
  assign next_high_enable = take_high || restore || refine_setup;
  assign refined_step = {2'b00, dwell_step[15:2]};

  acq_clock_gate u_next_low_gate (
    .clk(clk),
    .enable(next_low_enable),
    .test_enable(scan_en),
    .gated_clk(next_low_clk)
  );

  acq_clock_gate u_next_high_gate (
    .clk(clk),
    .enable(next_high_enable),
    .test_enable(scan_en),
    .gated_clk(next_high_clk)
  );

  // A short dwell's retry wins over a take of the look-ahead load in the
  // same cycle, since that load starts again after the retry.
  always_ff @(posedge next_low_clk) begin
    if (restore) begin
      next_rail <= dwell_rail;
      next_length <= dwell_length;
      next_base <= dwell_base;
    end else if (take_low) begin
      next_rail <= sched_rdata[31];
      next_length <= sched_rdata[30:24];
      next_base <= sched_rdata[23:0];
    end else begin
      next_rail <= dwell_rail;
      next_length <= dwell_length;
      // the winner sits at hypothesis 8 of the refined grid
      next_base <= decide_freq - {5'd0, refined_step, 3'd0};
    end
  end

  always_ff @(posedge next_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_depth <= 4'd0;
    end else if (restore) begin
      next_depth <= dwell_depth;
    end else if (refine_setup) begin
      next_depth <= dwell_depth + 4'd1;
    end else begin
      next_depth <= 4'd0;
    end
  end

  always_ff @(posedge next_high_clk) begin
    if (restore) begin
      next_shift <= dwell_shift;
      next_symbols <= dwell_symbols;
      next_step <= dwell_step;
    end else if (take_high) begin
      next_shift <= sched_rdata[31:28];
      next_symbols <= sched_rdata[27:16];
      next_step <= sched_rdata[15:0];
    end else if (refine_setup) begin
      next_shift <= dwell_shift;
      next_symbols <= dwell_symbols;
      next_step <= refined_step;
    end
  end

  // lane frequencies, base + j * step for hypothesis j = 4 * partition + lane
  logic                 compute;
  logic [1:0]           compute_lane;
  logic [FREQ_BITS-1:0] addend;
  logic [FREQ_BITS-1:0] increment;
  logic [FREQ_BITS-1:0] lane_sum;
  logic [LANES-1:0]     lane_clk;

  assign compute = (prep == P_LOAD) && (load_phase == L_COMPUTE);
  assign compute_lane = load_lane;

  // Row 0 walks across the partitions in steps of 4 * step, and every later
  // row adds one step to each partition's previous frequency.
  always_comb begin
    if (load_row == 2'd0) begin
      addend = lane_freq[compute_lane - 2'd1];
      increment = {6'd0, next_step, 2'd0};
    end else begin
      addend = lane_freq[compute_lane];
      increment = {8'd0, next_step};
    end
    lane_sum = addend + increment;
    if (load_row == 2'd0 && compute_lane == 2'd0) begin
      lane_sum = next_base;
    end
  end

  for (genvar p = 0; p < LANES; p++) begin : g_lane
    acq_clock_gate u_lane_gate (
      .clk(clk),
      .enable(compute && (compute_lane == 2'(p))),
      .test_enable(scan_en),
      .gated_clk(lane_clk[p])
    );

    always_ff @(posedge lane_clk[p]) begin
      lane_freq[p] <= lane_sum;
    end
  end

  // open dwell
  logic dwell_clk;

  acq_clock_gate u_dwell_gate (
    .clk(clk),
    .enable(open_now),
    .test_enable(scan_en),
    .gated_clk(dwell_clk)
  );

  always_ff @(posedge dwell_clk) begin
    dwell_entry <= entry;
    dwell_depth <= next_depth;
    dwell_rail <= next_rail;
    dwell_length <= next_length;
    dwell_base <= next_base;
    dwell_shift <= next_shift;
    dwell_symbols <= next_symbols;
    dwell_step <= next_step;
  end

  // position in the dwell
  logic position_clk;

  acq_clock_gate u_position_gate (
    .clk(clk),
    .enable(open_now || forward_sample),
    .test_enable(scan_en),
    .gated_clk(position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index <= 8'd0;
      offset <= 7'd0;
      warmup <= 2'd0;
      metric_symbols <= 12'd0;
      tail <= 1'b0;
    end else if (open_now) begin
      sample_index <= 8'd0;
      offset <= 7'd0;
      warmup <= 2'd0;
      metric_symbols <= 12'd0;
      tail <= 1'b0;
    end else begin
      sample_index <= sample_index + 8'd1;
      if (symbol_end) begin
        offset <= 7'd0;
        if (warmup != 2'd2) begin
          warmup <= warmup + 2'd1;
        end else begin
          metric_symbols <= metric_symbols + 12'd1;
          tail <= (metric_symbols + 12'd1 == dwell_symbols);
        end
      end else begin
        offset <= offset + 7'd1;
      end
    end
  end

  // A short dwell is retried only in the run that opened it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_in_run <= 1'b0;
    end else if (open_now) begin
      dwell_in_run <= 1'b1;
    end else if (!ctrl_run || run_start) begin
      dwell_in_run <= 1'b0;
    end
  end

  // dwell state and banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_open <= 1'b0;
      bank <= 1'b0;
      bank_busy <= 2'b00;
    end else begin
      if (open_now) begin
        dwell_open <= 1'b1;
      end else if (close_now) begin
        dwell_open <= 1'b0;
      end

      if (close_now && tail) begin
        bank <= !bank;
      end

      for (int b = 0; b < 2; b++) begin
        if (close_now && tail && bank == 1'(b)) begin
          bank_busy[b] <= 1'b1;
        end else if (bank_release && release_bank == 1'(b)) begin
          bank_busy[b] <= 1'b0;
        end
      end
    end
  end

  // Results come in the order of the complete dwells. A dwell that waits for
  // its result notes how many complete dwells came before it and takes the
  // decision with that number, so a result of a dwell from before a restart
  // of the run is passed by. At most two results are owed when a dwell
  // opens, since both banks are then not busy at once.
  logic [1:0] closed_count;
  logic [1:0] result_count;
  logic [1:0] wait_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed_count <= 2'd0;
      result_count <= 2'd0;
      wait_count <= 2'd0;
    end else begin
      if (close_now && tail) begin
        closed_count <= closed_count + 2'd1;
      end
      if (decide_valid) begin
        result_count <= result_count + 2'd1;
      end
      if (open_now) begin
        wait_count <= closed_count;
      end
    end
  end

  assign own_decision = decide_valid && decide_mode && (result_count == wait_count);

  property results_owed_at_open;
    @(posedge clk) disable iff (!rst_n || !port_rst_n)
      open_now |-> (2'(closed_count - result_count) <= 2'd2);
  endproperty

  assert_results_owed_at_open: assert property (results_owed_at_open)
    else $error("a dwell opened with three results owed");

  // dwell records, kept per bank until the refinement takes them
  logic [1:0][6:0] saved_entry;
  logic [1:0][3:0] saved_depth;
  logic [1:0][6:0] saved_length;
  logic [1:0][3:0] saved_shift;
  logic [1:0][11:0] saved_symbols;
  logic [1:0][23:0] saved_base;
  logic [1:0][15:0] saved_step;
  logic [1:0][31:0] saved_start;
  logic [1:0] saved_refine;
  logic [1:0]  record_clk;

  for (genvar b = 0; b < 2; b++) begin : g_record
    acq_clock_gate u_record_gate (
      .clk(clk),
      .enable(open_now && bank == 1'(b)),
      .test_enable(scan_en),
      .gated_clk(record_clk[b])
    );

    always_ff @(posedge record_clk[b]) begin
      saved_entry[b] <= entry;
      saved_depth[b] <= next_depth;
      saved_length[b] <= next_length;
      saved_shift[b] <= next_shift;
      saved_symbols[b] <= next_symbols;
      saved_base[b] <= next_base;
      saved_step[b] <= next_step;
      saved_start[b] <= sample_count;
      saved_refine[b] <= ctrl_refine;
    end
  end

  assign record_entry = saved_entry[record_bank];
  assign record_depth = saved_depth[record_bank];
  assign record_length = saved_length[record_bank];
  assign record_shift = saved_shift[record_bank];
  assign record_symbols = saved_symbols[record_bank];
  assign record_base = saved_base[record_bank];
  assign record_step = saved_step[record_bank];
  assign record_start = saved_start[record_bank];
  assign record_refine = saved_refine[record_bank];

  // partition bus
  assign x = dwell_rail ? sample_data[7:0] : sample_data[15:8];

  always_comb begin
    bus_valid = 1'b0;
    bus_cmd = BC_SAMPLE;
    bus_addr = 3'd0;
    bus_data = 26'd0;
    if (forward_sample) begin
      bus_valid = 1'b1;
      bus_data = {x, sample_index, offset, bank, metric_valid, first_metric};
    end else if (close_now) begin
      bus_valid = 1'b1;
      bus_cmd = BC_CLOSE;
      bus_data = {25'd0, tail};
    end else if (open_now) begin
      bus_valid = 1'b1;
      bus_cmd = BC_OPEN;
    end else if (write_grant) begin
      bus_valid = 1'b1;
      bus_cmd = BC_WRITE;
      if (load_phase == L_PARAMS) begin
        bus_addr = BC_ADDR_PARAMS;
        bus_data = {15'd0, next_shift, next_length};
      end else begin
        bus_addr = {1'b0, load_row};
      end
    end
  end

  assign close_complete = close_now && tail;

  // entry and depth of the last armed dwell
  logic [6:0] armed_entry;
  logic [3:0] armed_depth;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_entry <= 7'd0;
      armed_depth <= 4'd0;
    end else if (prep == P_READY && prep_next == P_ARMED) begin
      armed_entry <= entry;
      armed_depth <= next_depth;
    end
  end

  // status and counters
  assign status_armed = (prep == P_ARMED);
  assign status_open = dwell_open;
  assign status_entry = armed_entry;
  assign status_depth = armed_depth;
  assign status_bank = bank;

  assign count_idle_drop = sample_valid && !dwell_open;
  assign count_tail_drop = sample_valid && dwell_open && tail;
  assign count_short = close_now && !tail;
  assign count_stray = marker_valid && !dwell_open;
  assign count_done = close_now && tail;

endmodule
