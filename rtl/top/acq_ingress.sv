// Ingress register slice, one word per four-cycle slot
module acq_ingress
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [1:0]  in_type,
  input  logic [15:0] in_data,

  output logic        word_valid,
  output logic [1:0]  word_type,
  output logic [15:0] word_data,
  output logic [31:0] sample_count
);

  logic [1:0]  slot;
  logic        slot_ready;
  logic        accept;
  logic        count_enable;
  logic        count_clk;

  // slot counter, in step with the partitions' counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 2'd0;
      slot_ready <= 1'b0;
    end else begin
      slot <= slot + 2'd1;
      slot_ready <= (slot == 2'd3);
    end
  end

  // in_ready is slot_ready on the port reset, which clears it as soon as
  // rst_n falls
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= (slot == 2'd3);
    end
  end

  assign accept = in_valid && in_ready;

  // Word register, held with a mux because it sits on the port path. As
  // rst_n falls only word_valid sees in_ready drop, so a word is taken whole
  // or not at all.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    word_type <= (in_valid && slot_ready) ? in_type : word_type;
    word_data <= (in_valid && slot_ready) ? in_data : word_data;
  end

  // Samples are counted one cycle after acceptance, so the count seen with
  // the word in this register is the value before its own increment.
  assign count_enable = word_valid && (word_type == IN_SAMPLE);

  acq_clock_gate u_count_gate (
    .clk(clk),
    .enable(count_enable),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= 32'd0;
    end else begin
      sample_count <= sample_count + 32'd1;
    end
  end

endmodule
