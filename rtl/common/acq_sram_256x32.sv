// 256 x 32 single-port memory with its read data registered at the macro pins
module acq_sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        allow,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic        memory_enable;
  logic        read_pending;
  logic        capture_clk;
  logic [31:0] macro_data;

  // no access while the chains shift, or while the reset takes hold
  assign memory_enable = enable & allow & ~scan_en;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (memory_enable),
    .A_WEN      (write),
    .A_REN      (~write),
    .A_ADDR     (address),
    .A_DIN      (write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_data),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN (32'd0),
    .A_BIST_BM  (32'd0)
  );

  // read capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= memory_enable & ~write;
    end
  end

  acq_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (read_pending),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  // The macro's clock-to-output leaves about 1.2 ns, so nothing sits between
  // A_DOUT and these flops. Read data is here two cycles after the access.
  always_ff @(posedge capture_clk) begin
    read_data <= macro_data;
  end

endmodule
