// Functional mode from a reset, and the monitor's flag never raised
module survivors_top (
  input        clk,
  input        rst_n,
  input        in_valid,
  input [1:0]  in_type,
  input [15:0] in_data,
  input        out_ready,
  input        scan_en,
  input        test_mode,
  input [3:0]  scan_in
);

  wire both_decoded;
  wire bad;
  reg  started = 1'b0;

  survivors_context u_context (
    .clk(clk), .rst_n(rst_n), .in_valid(in_valid), .in_type(in_type), .in_data(in_data),
    .out_ready(out_ready), .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in),
    .both_decoded(both_decoded), .bad(bad)
  );

  always @(posedge clk)
    started <= 1'b1;

  always @* begin
    assume (!scan_en);
    assume (!test_mode);
    assume (!both_decoded);
    if (!started)
      assume (!rst_n);
  end

  always @(posedge clk)
    if (started)
      assert (!bad);

endmodule
