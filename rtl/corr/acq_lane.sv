// One subcarrier hypothesis lane of the correlator.
// The NCO phase and both running sums step for every broadcast sample in the cycle that the
// sample sits in the pin registers, and an open clears them and loads the shadow frequency.
// The delay line returns S[n-L] three cycles and S[n-2L] four cycles after the sample, and the
// transition metric then passes five registered stages to the rounded R that the grid adds.
module acq_lane
  import acq_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,

  input  logic                   frequency_write,
  input  logic [FREQ_BITS-1:0]   frequency_data,
  input  logic                   open,
  input  logic                   sample,
  input  logic [7:0]             sample_x,

  output logic [SUM_BITS-1:0]    sum_a,
  output logic [SUM_BITS-1:0]    sum_b,
  input  logic [2*SUM_BITS-1:0]  delay_word,

  input  logic [7:3]             metric_valid,
  input  logic [3:0]             shift,
  output logic [METRIC_BITS-1:0] rounded,
  output logic                   round_up
);

  logic [FREQ_BITS-1:0] frequency_shadow;
  logic [FREQ_BITS-1:0] frequency;
  logic [FREQ_BITS-1:0] phase;

  logic signed [8:0] x;
  logic signed [8:0] arm_a;
  logic signed [8:0] arm_b;

  logic shadow_clk;
  logic open_clk;
  logic state_clk;

  // frequency registers
  acq_clock_gate u_shadow_gate (
    .clk        (clk),
    .enable     (frequency_write),
    .test_enable(scan_en),
    .gated_clk  (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    frequency_shadow <= frequency_data;
  end

  acq_clock_gate u_open_gate (
    .clk        (clk),
    .enable     (open),
    .test_enable(scan_en),
    .gated_clk  (open_clk)
  );

  always_ff @(posedge open_clk) begin
    frequency <= frequency_shadow;
  end

  // wipe-off
  // Bit 23 of phase + 2^22 is phase[23] xor phase[22], so the quadrature test needs no adder.
  assign x = {sample_x[7], sample_x};
  assign arm_a = phase[23] ? -x : x;
  assign arm_b = (phase[23] ^ phase[22]) ? -x : x;

  // NCO and running sums
  acq_clock_gate u_state_gate (
    .clk        (clk),
    .enable     (sample | open),
    .test_enable(scan_en),
    .gated_clk  (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (open) begin
      phase <= '0;
      sum_a <= '0;
      sum_b <= '0;
    end else begin
      phase <= phase + frequency;
      sum_a <= sum_a + SUM_BITS'(arm_a);
      sum_b <= sum_b + SUM_BITS'(arm_b);
    end
  end

  // symbol differences
  logic [SUM_BITS-1:0] near_a;
  logic [SUM_BITS-1:0] near_b;
  logic [SUM_BITS-1:0] difference_a;
  logic [SUM_BITS-1:0] difference_b;
  logic [SUM_BITS-1:0] transition_a;
  logic [SUM_BITS-1:0] transition_b;
  logic [14:0]         magnitude_a;
  logic [14:0]         magnitude_b;
  logic difference_clk;
  logic magnitude_clk;

  assign near_a = delay_word[SUM_BITS-1:0];
  assign near_b = delay_word[2*SUM_BITS-1:SUM_BITS];

  acq_clock_gate u_difference_gate (
    .clk        (clk),
    .enable     (metric_valid[3]),
    .test_enable(scan_en),
    .gated_clk  (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    difference_a <= sum_a - {near_a[SUM_BITS-2:0], 1'b0};
    difference_b <= sum_b - {near_b[SUM_BITS-2:0], 1'b0};
  end

  // |D| is at most 30,720, so it fits 15 bits and the squares below work on unsigned values.
  assign transition_a = difference_a + near_a;
  assign transition_b = difference_b + near_b;

  acq_clock_gate u_magnitude_gate (
    .clk        (clk),
    .enable     (metric_valid[4]),
    .test_enable(scan_en),
    .gated_clk  (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    magnitude_a <= transition_a[15] ? 15'(-transition_a) : transition_a[14:0];
    magnitude_b <= transition_b[15] ? 15'(-transition_b) : transition_b[14:0];
  end

  // squares, partial products
  // |D| = 256 H + Lo, so D^2 = 65536 H^2 + 512 H Lo + Lo^2.
  logic [6:0]  high_a;
  logic [6:0]  high_b;
  logic [7:0]  low_a;
  logic [7:0]  low_b;
  logic [13:0] high_product_a;
  logic [13:0] high_product_b;
  logic [14:0] cross_product_a;
  logic [14:0] cross_product_b;
  logic [15:0] low_product_a;
  logic [15:0] low_product_b;
  logic product_clk;

  assign high_a = magnitude_a[14:8];
  assign high_b = magnitude_b[14:8];
  assign low_a = magnitude_a[7:0];
  assign low_b = magnitude_b[7:0];

  acq_clock_gate u_product_gate (
    .clk        (clk),
    .enable     (metric_valid[5]),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  always_ff @(posedge product_clk) begin
    high_product_a <= high_a * high_a;
    high_product_b <= high_b * high_b;
    cross_product_a <= high_a * low_a;
    cross_product_b <= high_b * low_b;
    low_product_a <= low_a * low_a;
    low_product_b <= low_b * low_b;
  end

  // squares, sum
  logic [METRIC_BITS-1:0] square_sum;
  logic [METRIC_BITS-1:0] metric;
  logic metric_clk;

  always_comb begin
    square_sum = {1'b0, high_product_a, 16'd0}
               + {7'd0, cross_product_a, 9'd0}
               + {15'd0, low_product_a}
               + {1'b0, high_product_b, 16'd0}
               + {7'd0, cross_product_b, 9'd0}
               + {15'd0, low_product_b};
  end

  acq_clock_gate u_metric_gate (
    .clk        (clk),
    .enable     (metric_valid[6]),
    .test_enable(scan_en),
    .gated_clk  (metric_clk)
  );

  always_ff @(posedge metric_clk) begin
    metric <= square_sum;
  end

  // round half to even
  logic [15:0] dropped_mask;
  logic [15:0] sticky_mask;
  logic [15:0] guard_mask;
  logic [METRIC_BITS-1:0] truncated;
  logic guard;
  logic sticky;
  logic round_clk;

  assign dropped_mask = (16'd1 << shift) - 16'd1;
  assign sticky_mask = dropped_mask >> 1;
  assign guard_mask = dropped_mask & ~sticky_mask;
  assign guard = |(metric[15:0] & guard_mask);
  assign sticky = |(metric[15:0] & sticky_mask);
  assign truncated = metric >> shift;

  acq_clock_gate u_round_gate (
    .clk        (clk),
    .enable     (metric_valid[7]),
    .test_enable(scan_en),
    .gated_clk  (round_clk)
  );

  always_ff @(posedge round_clk) begin
    rounded <= truncated;
    round_up <= guard & (sticky | truncated[0]);
  end

endmodule
