// Slot counter, broadcast decode, dwell parameters, sample tags and delay-line schedule.
// Every sample carries its offset k, bank and flags, plus the shift latched at the last open,
// down a tag pipeline beside the lanes, so the next dwell's values never reach an older sample.
// Each sample reads S[n-L] and S[n-2L] from the delay line in the two cycles after its capture
// and writes S[n] in the third, which leaves the fourth slot cycle idle.
module acq_slot_ctrl #(
  parameter int LANES = acq_pkg::LANES
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    word_valid,
  input  logic [1:0]              word_cmd,
  input  logic [2:0]              word_address,
  input  logic [25:0]             word_data,

  output logic [1:0]              slot,
  output logic                    sample,
  output logic                    open,
  output logic [LANES-1:0]        frequency_write,
  output logic                    close_complete,
  output logic                    dwell_bank,
  output logic [6:0]              dwell_length,

  output logic [8:0]              metric_valid,
  output logic [3:0]              round_shift,
  output logic [7:0]              read_address,
  output logic [7:0]              write_address,
  output logic                    write_first,

  output logic                    delay_enable,
  output logic                    delay_write,
  output logic [7:0]              delay_address
);

  import acq_pkg::*;

  typedef struct packed {
    logic [6:0] offset;
    logic       bank;
    logic       first;
    logic [3:0] shift;
  } tag_t;

  localparam int STAGES = 8;

  // slot counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slot <= 2'd0;
    else
      slot <= slot + 2'd1;
  end

  // word decode
  logic parameter_write;
  logic [7:0] sample_index;

  assign sample = word_valid && (word_cmd == BC_SAMPLE);
  assign open = word_valid && (word_cmd == BC_OPEN);
  assign close_complete = word_valid && (word_cmd == BC_CLOSE) && word_data[0];
  assign parameter_write = word_valid && (word_cmd == BC_WRITE) && (word_address == BC_ADDR_PARAMS);
  assign sample_index = word_data[BC_INDEX_LSB +: 8];

  for (genvar i = 0; i < LANES; i++) begin : g_frequency_write
    assign frequency_write[i] = word_valid && (word_cmd == BC_WRITE) && (word_address == 3'(i));
  end

  // dwell parameters
  logic [6:0] length_shadow;
  logic [3:0] shift_shadow;
  logic [3:0] dwell_shift;
  logic parameter_clk;
  logic open_clk;

  acq_clock_gate u_parameter_gate (
    .clk        (clk),
    .enable     (parameter_write),
    .test_enable(scan_en),
    .gated_clk  (parameter_clk)
  );

  always_ff @(posedge parameter_clk or negedge rst_n) begin
    if (!rst_n) begin
      length_shadow <= 7'd0;
      shift_shadow <= 4'd0;
    end else begin
      length_shadow <= word_data[BC_LENGTH_LSB +: 7];
      shift_shadow <= word_data[BC_SHIFT_LSB +: 4];
    end
  end

  acq_clock_gate u_open_gate (
    .clk        (clk),
    .enable     (open),
    .test_enable(scan_en),
    .gated_clk  (open_clk)
  );

  always_ff @(posedge open_clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_length <= 7'd0;
      dwell_shift <= 4'd0;
    end else begin
      dwell_length <= length_shadow;
      dwell_shift <= shift_shadow;
    end
  end

  // bank of the open dwell
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      dwell_bank <= 1'b0;
    else if (metric_valid[0])
      dwell_bank <= word_data[BC_BANK_BIT];
  end

  // metric tags
  tag_t tag [STAGES+1];

  assign metric_valid[0] = sample && word_data[BC_METRIC_BIT];
  assign tag[0].offset = word_data[BC_OFFSET_LSB +: 7];
  assign tag[0].bank = word_data[BC_BANK_BIT];
  assign tag[0].first = word_data[BC_FIRST_BIT];
  assign tag[0].shift = dwell_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      metric_valid[STAGES:1] <= '0;
    else
      metric_valid[STAGES:1] <= metric_valid[STAGES-1:0];
  end

  for (genvar i = 1; i <= STAGES; i++) begin : g_tag
    logic stage_clk;

    acq_clock_gate u_gate (
      .clk        (clk),
      .enable     (metric_valid[i-1]),
      .test_enable(scan_en),
      .gated_clk  (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      tag[i] <= tag[i-1];
    end
  end

  assign round_shift = tag[7].shift;
  assign read_address = {tag[5].bank, tag[5].offset};
  assign write_address = {tag[8].bank, tag[8].offset};
  assign write_first = tag[8].first;

  // delay-line schedule
  logic       sample_1;
  logic       sample_2;
  logic [7:0] far_address_1;
  logic [7:0] index_1;
  logic [7:0] index_2;
  logic [7:0] next_delay_address;
  logic       delay_1_clk;
  logic       delay_2_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_1 <= 1'b0;
      sample_2 <= 1'b0;
    end else begin
      sample_1 <= sample;
      sample_2 <= sample_1;
    end
  end

  acq_clock_gate u_delay_1_gate (
    .clk        (clk),
    .enable     (sample),
    .test_enable(scan_en),
    .gated_clk  (delay_1_clk)
  );

  always_ff @(posedge delay_1_clk) begin
    index_1 <= sample_index;
    far_address_1 <= sample_index - {dwell_length, 1'b0};
  end

  acq_clock_gate u_delay_2_gate (
    .clk        (clk),
    .enable     (sample_1),
    .test_enable(scan_en),
    .gated_clk  (delay_2_clk)
  );

  always_ff @(posedge delay_2_clk) begin
    index_2 <= index_1;
  end

  always_comb begin
    if (sample)
      next_delay_address = sample_index - {1'b0, dwell_length};
    else if (sample_1)
      next_delay_address = far_address_1;
    else
      next_delay_address = index_2;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_enable <= 1'b0;
      delay_write <= 1'b0;
      delay_address <= 8'd0;
    end else begin
      delay_enable <= sample | sample_1 | sample_2;
      delay_write <= sample_2;
      delay_address <= next_delay_address;
    end
  end

  // Samples come at most once a slot, so the three delay-line accesses never overlap.
  assert property (@(posedge clk) disable iff (!rst_n)
    !(sample && sample_1) && !(sample && sample_2) && !(sample_1 && sample_2));

endmodule
