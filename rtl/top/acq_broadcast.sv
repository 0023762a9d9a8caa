// Four equal copies of the partition bus, one register set per partition
module acq_broadcast
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bus_valid,
  input  logic [1:0]  bus_cmd,
  input  logic [2:0]  bus_addr,
  input  logic [25:0] bus_data,
  input  logic [FREQ_BITS-1:0] lane_freq [PARTITIONS],

  output logic [PARTITIONS-1:0] bc_valid,
  output logic [1:0]  bc_cmd [PARTITIONS],
  output logic [2:0]  bc_addr [PARTITIONS],
  output logic [25:0] bc_data [PARTITIONS]
);

  logic lane_write;

  // lane frequency writes carry each partition's own value
  assign lane_write = (bus_cmd == BC_WRITE) && !bus_addr[2];

  // Each copy is placed near its partition. The registers sit on the port
  // path, so they hold with a mux instead of a clock gate.
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_copy
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bc_valid[p] <= 1'b0;
        bc_cmd[p] <= BC_SAMPLE;
        bc_addr[p] <= 3'd0;
        bc_data[p] <= 26'd0;
      end else begin
        bc_valid[p] <= bus_valid;
        if (bus_valid) begin
          bc_cmd[p] <= bus_cmd;
          bc_addr[p] <= bus_addr;
          bc_data[p] <= lane_write ? {2'b00, lane_freq[p]} : bus_data;
        end
      end
    end
  end

endmodule
