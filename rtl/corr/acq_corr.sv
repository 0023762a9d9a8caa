// Correlator partition: LANES hypothesis lanes, their delay-line and grid memories, and the readout.
// Broadcast words are registered at the pins and every sample steps all lanes in that cycle. The
// lanes' metrics reach the grid exactly CORR_LATENCY edges after the sample was captured, and a
// closed bank streams back through the readout registers after ro_start.
module acq_corr #(
  parameter int LANES = acq_pkg::LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        bc_valid,
  input  logic [1:0]  bc_cmd,
  input  logic [2:0]  bc_addr,
  input  logic [25:0] bc_data,

  input  logic        ro_start,
  output logic        ro_valid,
  output logic [31:0] ro_data,
  output logic        ro_last,

  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  import acq_pkg::*;

  // Chains are stitched after placement.
  assign scan_out = 4'd0;

  // pin registers
  logic                    word_valid;
  logic [1:0]              word_cmd;
  logic [2:0]              word_address;
  logic [BC_DATA_BITS-1:0] word_data;
  logic                    start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      start <= 1'b0;
    end else begin
      word_valid <= bc_valid;
      start <= ro_start;
    end
  end

  // The word is only read under word_valid, so these take every cycle and need no hold.
  always_ff @(posedge clk) begin
    word_cmd <= bc_cmd;
    word_address <= bc_addr;
    word_data <= bc_data;
  end

  // slot control
  logic [1:0]       slot;
  logic             sample;
  logic             open;
  logic [LANES-1:0] frequency_write;
  logic             close_complete;
  logic             dwell_bank;
  logic [6:0]       dwell_length;
  logic [8:0]       metric_valid;
  logic [3:0]       round_shift;
  logic [7:0]       read_address;
  logic [7:0]       write_address;
  logic             write_first;
  logic             delay_enable;
  logic             delay_write;
  logic [7:0]       delay_address;

  acq_slot_ctrl #(
    .LANES(LANES)
  ) u_slot_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .word_valid     (word_valid),
    .word_cmd       (word_cmd),
    .word_address   (word_address),
    .word_data      (word_data),
    .slot           (slot),
    .sample         (sample),
    .open           (open),
    .frequency_write(frequency_write),
    .close_complete (close_complete),
    .dwell_bank     (dwell_bank),
    .dwell_length   (dwell_length),
    .metric_valid   (metric_valid),
    .round_shift    (round_shift),
    .read_address   (read_address),
    .write_address  (write_address),
    .write_first    (write_first),
    .delay_enable   (delay_enable),
    .delay_write    (delay_write),
    .delay_address  (delay_address)
  );

  // lanes
  logic [3:0][2*SUM_BITS-1:0]  lane_sums;
  logic [3:0][METRIC_BITS-1:0] lane_rounded;
  logic [3:0]                  lane_round_up;
  logic [2*SUM_BITS*2-1:0]     delay_low_data;
  logic [2*SUM_BITS*2-1:0]     delay_high_data;

  for (genvar i = 0; i < 4; i++) begin : g_lane
    if (i < LANES) begin : g_used
      logic [2*SUM_BITS-1:0] delay_word;

      if (i < 2) begin : g_low
        assign delay_word = delay_low_data[i*2*SUM_BITS +: 2*SUM_BITS];
      end else begin : g_high
        assign delay_word = delay_high_data[(i-2)*2*SUM_BITS +: 2*SUM_BITS];
      end

      acq_lane u_lane (
        .clk            (clk),
        .scan_en        (scan_en),
        .frequency_write(frequency_write[i]),
        .frequency_data (word_data[FREQ_BITS-1:0]),
        .open           (open),
        .sample         (sample),
        .sample_x       (word_data[BC_X_LSB +: 8]),
        .sum_a          (lane_sums[i][SUM_BITS-1:0]),
        .sum_b          (lane_sums[i][2*SUM_BITS-1:SUM_BITS]),
        .delay_word     (delay_word),
        .metric_valid   (metric_valid[7:3]),
        .shift          (round_shift),
        .rounded        (lane_rounded[i]),
        .round_up       (lane_round_up[i])
      );
    end else begin : g_unused
      assign lane_sums[i] = '0;
      assign lane_rounded[i] = '0;
      assign lane_round_up[i] = 1'b0;
    end
  end

  // delay-line memories
  acq_sram_256x64 u_dl0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (delay_enable),
    .write     (delay_write),
    .address   (delay_address),
    .write_data(lane_sums[1:0]),
    .read_data (delay_low_data)
  );

  acq_sram_256x64 u_dl1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (delay_enable),
    .write     (delay_write),
    .address   (delay_address),
    .write_data(lane_sums[3:2]),
    .read_data (delay_high_data)
  );

  // grid memories
  logic                   fetch;
  logic [7:0]             fetch_address;
  logic [2*BIN_BITS-1:0]  grid_low_data;
  logic [2*BIN_BITS-1:0]  grid_high_data;
  logic                   grid_low_enable;
  logic                   grid_low_write;
  logic [7:0]             grid_low_address;
  logic [2*BIN_BITS-1:0]  grid_low_write_data;
  logic                   grid_high_enable;
  logic                   grid_high_write;
  logic [7:0]             grid_high_address;
  logic [2*BIN_BITS-1:0]  grid_high_write_data;

  acq_grid u_grid_low (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .metric_read         (metric_valid[5]),
    .metric_read_address (read_address),
    .readout_read        (fetch),
    .readout_address     (fetch_address),
    .metric_write        (metric_valid[8]),
    .metric_write_address(write_address),
    .metric_first        (write_first),
    .rounded             (lane_rounded[1:0]),
    .round_up            (lane_round_up[1:0]),
    .read_data           (grid_low_data),
    .memory_enable       (grid_low_enable),
    .memory_write        (grid_low_write),
    .memory_address      (grid_low_address),
    .memory_write_data   (grid_low_write_data)
  );

  acq_grid u_grid_high (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .metric_read         (metric_valid[5]),
    .metric_read_address (read_address),
    .readout_read        (fetch),
    .readout_address     (fetch_address),
    .metric_write        (metric_valid[8]),
    .metric_write_address(write_address),
    .metric_first        (write_first),
    .rounded             (lane_rounded[3:2]),
    .round_up            (lane_round_up[3:2]),
    .read_data           (grid_high_data),
    .memory_enable       (grid_high_enable),
    .memory_write        (grid_high_write),
    .memory_address      (grid_high_address),
    .memory_write_data   (grid_high_write_data)
  );

  acq_sram_256x64 u_gr0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (grid_low_enable),
    .write     (grid_low_write),
    .address   (grid_low_address),
    .write_data(grid_low_write_data),
    .read_data (grid_low_data)
  );

  acq_sram_256x64 u_gr1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (grid_high_enable),
    .write     (grid_high_write),
    .address   (grid_high_address),
    .write_data(grid_high_write_data),
    .read_data (grid_high_data)
  );

  // readout
  acq_readout #(
    .LANES(LANES)
  ) u_readout (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .slot          (slot),
    .close_complete(close_complete),
    .close_bank    (dwell_bank),
    .close_length  (dwell_length),
    .start         (start),
    .fetch         (fetch),
    .fetch_address (fetch_address),
    .low_data      (grid_low_data),
    .high_data     (grid_high_data),
    .ro_valid      (ro_valid),
    .ro_data       (ro_data),
    .ro_last       (ro_last)
  );

  // A metric sample taken at the pins is written to both grid memories exactly CORR_LATENCY
  // edges later, and no other grid write happens.
  logic pin_metric;
  logic grid_writes;

  assign pin_metric = bc_valid && (bc_cmd == BC_SAMPLE) && bc_data[BC_METRIC_BIT];
  assign grid_writes = grid_low_enable && grid_low_write && grid_high_enable && grid_high_write;

  // The history is kept in its own reset flops, so that samples abandoned by a reset are not
  // expected at the grid. It drives nothing else, and synthesis removes it.
  logic [CORR_LATENCY-1:0] metric_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_history <= '0;
    end else begin
      metric_history <= {metric_history[CORR_LATENCY-2:0], pin_metric};
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    !metric_history[CORR_LATENCY-1] || grid_writes);

  assert property (@(posedge clk) disable iff (!rst_n)
    !(grid_low_write || grid_high_write) || metric_history[CORR_LATENCY-1]);

endmodule
