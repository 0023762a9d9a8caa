// Grid readout and peak search.
// A readout streams one closed bank from all four partitions at once, one
// bin per partition and cycle, in the order k and then lane. Each hypothesis
// keeps its largest bin, the lowest k winning a tie, and a search over the
// 16 hypotheses after the last word picks the winner, lowest j first. The
// sum of all bins of the grid is taken on the way and held with the winner.
// The host reads a copy of the bests, taken once a bank's last word is in.
module acq_peak
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  input  logic        close_complete,
  input  logic        refine_idle,

  output logic [PARTITIONS-1:0] ro_start,
  input  logic [PARTITIONS-1:0] ro_valid,
  input  logic [BIN_BITS-1:0]   ro_data [PARTITIONS],
  input  logic [PARTITIONS-1:0] ro_last,

  output logic        bank_release,
  output logic        readout_bank,
  output logic        status_readout,

  output logic        winner_valid,
  output logic [3:0]  winner_hyp,
  output logic [6:0]  winner_offset,
  output logic [31:0] winner_energy,
  output logic [42:0] grid_total,

  input  logic [3:0]  host_hyp,
  output logic [31:0] hyp_energy_read,
  output logic [6:0]  hyp_bin_read
);

  typedef enum logic [1:0] {
    R_IDLE,
    R_WAIT,
    R_SEARCH
  } readout_t;

  readout_t    state;
  logic [1:0]  pending;
  logic        start;
  logic [3:0]  search_index;
  logic        search_step;
  logic        search_last;

  // readout capture at the partition pins
  logic [PARTITIONS-1:0] capture_valid;
  logic [PARTITIONS-1:0] capture_last;
  logic [PARTITIONS-1:0][BIN_BITS-1:0] capture_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= '0;
      capture_last <= '0;
    end else begin
      capture_valid <= ro_valid;
      capture_last <= ro_last;
    end
  end

  // These are the port registers of the partition boundary, so they take
  // every cycle. A hold on ro_valid would become a clock gate whose enable
  // comes straight from the partition's pin, and every use below waits for
  // capture_valid anyway.
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_capture
    always_ff @(posedge clk) begin
      capture_data[p] <= ro_data[p];
    end
  end

  // The partitions stream in lockstep, so copy 0 paces the count.
  logic        stream;
  logic        stream_end;
  logic [1:0]  lane;
  logic [6:0]  offset;

  assign stream = capture_valid[0] && (state == R_WAIT);
  assign stream_end = stream && capture_last[0];
  assign start = (state == R_IDLE) && (pending != 2'd0) && refine_idle;
  assign search_step = (state == R_SEARCH);
  assign search_last = search_step && (search_index == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= R_IDLE;
      pending <= 2'd0;
      ro_start <= '0;
      lane <= 2'd0;
      offset <= 7'd0;
      search_index <= 4'd0;
      readout_bank <= 1'b0;
      winner_valid <= 1'b0;
    end else begin
      pending <= pending + 2'(close_complete) - 2'(start);
      ro_start <= {PARTITIONS{start}};
      winner_valid <= search_last;

      case (state)
        R_IDLE: begin
          lane <= 2'd0;
          offset <= 7'd0;
          if (start) begin
            state <= R_WAIT;
          end
        end
        R_WAIT: begin
          if (stream) begin
            lane <= lane + 2'd1;
            if (lane == 2'd3) begin
              offset <= offset + 7'd1;
            end
          end
          if (stream_end) begin
            state <= R_SEARCH;
            search_index <= 4'd0;
          end
        end
        default: begin
          if (search_step) begin
            search_index <= search_index + 4'd1;
          end
          if (search_last) begin
            state <= R_IDLE;
            readout_bank <= !readout_bank;
          end
        end
      endcase
    end
  end

  // the bank is free once its last word is in
  assign bank_release = stream_end;
  assign status_readout = (state != R_IDLE);

  // Grid total, four bins a cycle through two adder stages into the
  // accumulator. It holds until the next readout starts, which waits for the
  // refinement to go idle.
  logic [1:0][32:0] pair_sum;
  logic [33:0] quad_sum;
  logic        pair_valid;
  logic        quad_valid;
  logic        pair_clk;
  logic        quad_clk;
  logic        total_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      quad_valid <= 1'b0;
    end else begin
      pair_valid <= stream;
      quad_valid <= pair_valid;
    end
  end

  acq_clock_gate u_pair_gate (
    .clk(clk),
    .enable(stream),
    .test_enable(scan_en),
    .gated_clk(pair_clk)
  );

  acq_clock_gate u_quad_gate (
    .clk(clk),
    .enable(pair_valid),
    .test_enable(scan_en),
    .gated_clk(quad_clk)
  );

  acq_clock_gate u_total_gate (
    .clk(clk),
    .enable(start || quad_valid),
    .test_enable(scan_en),
    .gated_clk(total_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_sum[0] <= {1'b0, capture_data[0]} + {1'b0, capture_data[1]};
    pair_sum[1] <= {1'b0, capture_data[2]} + {1'b0, capture_data[3]};
  end

  always_ff @(posedge quad_clk) begin
    quad_sum <= {1'b0, pair_sum[0]} + {1'b0, pair_sum[1]};
  end

  always_ff @(posedge total_clk) begin
    if (start) begin
      grid_total <= '0;
    end else begin
      grid_total <= grid_total + {9'd0, quad_sum};
    end
  end

  // best bin per hypothesis
  logic [HYPOTHESES-1:0][BIN_BITS-1:0] hyp_energy;
  logic [HYPOTHESES-1:0][6:0] hyp_bin;
  logic [HYPOTHESES-1:0] hyp_update;
  logic [HYPOTHESES-1:0] hyp_clk;
  logic [PARTITIONS-1:0][BIN_BITS-1:0] current_best;
  logic [PARTITIONS-1:0] better;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_compare
    assign current_best[p] = hyp_energy[LANES * p + int'(lane)];
    assign better[p] = (offset == 7'd0) || (capture_data[p] > current_best[p]);
  end

  for (genvar j = 0; j < HYPOTHESES; j++) begin : g_hyp
    assign hyp_update[j] = stream && (lane == 2'(j % LANES)) && better[j / LANES];

    acq_clock_gate u_hyp_gate (
      .clk(clk),
      .enable(hyp_update[j]),
      .test_enable(scan_en),
      .gated_clk(hyp_clk[j])
    );

    always_ff @(posedge hyp_clk[j] or negedge rst_n) begin
      if (!rst_n) begin
        hyp_energy[j] <= '0;
        hyp_bin[j] <= 7'd0;
      end else begin
        hyp_energy[j] <= capture_data[j / LANES];
        hyp_bin[j] <= offset;
      end
    end
  end

  // host copy of the bests
  logic                                 publish;
  logic                                 publish_clk;
  logic [HYPOTHESES-1:0][BIN_BITS-1:0] host_energy;
  logic [HYPOTHESES-1:0][6:0]          host_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      publish <= 1'b0;
    end else begin
      publish <= stream_end;
    end
  end

  acq_clock_gate u_publish_gate (
    .clk(clk),
    .enable(publish),
    .test_enable(scan_en),
    .gated_clk(publish_clk)
  );

  always_ff @(posedge publish_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_energy <= '0;
      host_bin <= '0;
    end else begin
      host_energy <= hyp_energy;
      host_bin <= hyp_bin;
    end
  end

  assign hyp_energy_read = host_energy[host_hyp];
  assign hyp_bin_read = host_bin[host_hyp];

  // overall winner
  logic [BIN_BITS-1:0] search_energy;
  logic [6:0]          search_bin;
  logic                winner_enable;
  logic                winner_clk;

  assign search_energy = hyp_energy[search_index];
  assign search_bin = hyp_bin[search_index];
  assign winner_enable = search_step && ((search_index == 4'd0) || (search_energy > winner_energy));

  acq_clock_gate u_winner_gate (
    .clk(clk),
    .enable(winner_enable),
    .test_enable(scan_en),
    .gated_clk(winner_clk)
  );

  always_ff @(posedge winner_clk) begin
    winner_hyp <= search_index;
    winner_offset <= search_bin;
    winner_energy <= search_energy;
  end

  // the four streams run in lockstep
  property streams_in_lockstep;
    @(posedge clk) disable iff (!rst_n || !port_rst_n)
      (capture_valid == '0 || capture_valid == '1) && (capture_last == '0 || capture_last == '1);
  endproperty

  assert_streams_in_lockstep: assert property (streams_in_lockstep)
    else $error("partition readout streams out of step");

endmodule
