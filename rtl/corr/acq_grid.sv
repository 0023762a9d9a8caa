// Read-modify-write of one grid memory (two lanes), sharing its port with the readout.
// A metric reads its bin two cycles before R is ready, adds R with saturation (or takes R alone
// for the first metric of the bin) and writes the sum back three cycles after the read. The
// readout takes one of the two slot cycles that this leaves free.
module acq_grid
  import acq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        metric_read,
  input  logic [7:0]                  metric_read_address,
  input  logic                        readout_read,
  input  logic [7:0]                  readout_address,
  input  logic                        metric_write,
  input  logic [7:0]                  metric_write_address,
  input  logic                        metric_first,
  input  logic [1:0][METRIC_BITS-1:0] rounded,
  input  logic [1:0]                  round_up,

  input  logic [2*BIN_BITS-1:0]       read_data,
  output logic                        memory_enable,
  output logic                        memory_write,
  output logic [7:0]                  memory_address,
  output logic [2*BIN_BITS-1:0]       memory_write_data
);

  // port registers
  logic [7:0] next_address;

  always_comb begin
    if (metric_read)
      next_address = metric_read_address;
    else if (readout_read)
      next_address = readout_address;
    else
      next_address = metric_write_address;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_address <= 8'd0;
    end else begin
      memory_enable <= metric_read | readout_read | metric_write;
      memory_write <= metric_write;
      memory_address <= next_address;
    end
  end

  // accumulate with saturation
  logic [1:0][BIN_BITS-1:0] updated;
  logic write_clk;

  for (genvar i = 0; i < 2; i++) begin : g_bin
    logic [BIN_BITS-1:0] base;
    logic [BIN_BITS:0]   total;

    assign base = metric_first ? '0 : read_data[i*BIN_BITS +: BIN_BITS];
    assign total = {1'b0, base} + (BIN_BITS+1)'(rounded[i]) + (BIN_BITS+1)'(round_up[i]);
    assign updated[i] = total[BIN_BITS] ? '1 : total[BIN_BITS-1:0];
  end

  acq_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (metric_write),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    memory_write_data <= updated;
  end

  // The metric pipeline and the readout use disjoint slot cycles of this port.
  assert property (@(posedge clk) disable iff (!rst_n)
    !(metric_read && readout_read) && !(metric_read && metric_write) && !(readout_read && metric_write));

endmodule
