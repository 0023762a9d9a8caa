// Control outputs of both levels stay known from reset on, in four states
`timescale 1ns/1ps

module xcheck_tb;
  localparam int SHOWN_UNKNOWNS = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [1:0] in_type = 2'd0;
  logic [15:0] in_data = 16'h0000;
  logic out_ready = 1'b1;
  wire in_ready;
  wire out_valid;
  wire [1:0] out_type;
  wire [15:0] out_data;

  logic ro_start = 1'b0;
  wire ro_valid;
  wire ro_last;
  wire [31:0] ro_data;

  // 137.5 MHz
  always #3.63635 clk = ~clk;

  hackberry_acq dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_type(in_type),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_type(out_type),
    .out_data(out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'b0000),
    .scan_out()
  );

  // The partition alone, with the top's reset port
  acq_corr partition (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .bc_valid(1'b0),
    .bc_cmd(2'd0),
    .bc_addr(3'd0),
    .bc_data(26'd0),
    .ro_start(ro_start),
    .ro_valid(ro_valid),
    .ro_data(ro_data),
    .ro_last(ro_last),
    .scan_in(4'b0000),
    .scan_out()
  );

  // Checks, from the second cycle of the first reset on
  bit checking = 1'b0;
  int checked = 0;
  int unknown = 0;
  int words_out = 0;

  task automatic expect_known(string name, logic [1:0] value);
    if ($isunknown(value)) begin
      if (unknown < SHOWN_UNKNOWNS)
        $display("%.1f ns: %s is unknown", $realtime, name);
      unknown++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      checked++;
      expect_known("in_ready", in_ready);
      expect_known("out_valid", out_valid);
      if (out_valid === 1'b1)
        expect_known("out_type", out_type);
      expect_known("u_corr0.ro_valid", dut.u_corr0.ro_valid);
      expect_known("u_corr0.ro_last", dut.u_corr0.ro_last);
      expect_known("u_corr1.ro_valid", dut.u_corr1.ro_valid);
      expect_known("u_corr1.ro_last", dut.u_corr1.ro_last);
      expect_known("u_corr2.ro_valid", dut.u_corr2.ro_valid);
      expect_known("u_corr2.ro_last", dut.u_corr2.ro_last);
      expect_known("u_corr3.ro_valid", dut.u_corr3.ro_valid);
      expect_known("u_corr3.ro_last", dut.u_corr3.ro_last);
      expect_known("partition ro_valid", ro_valid);
      expect_known("partition ro_last", ro_last);
    end
  end

  always @(posedge clk)
    if (out_valid === 1'b1 && out_ready)
      words_out++;

  // One ingress word, held until it is taken
  task automatic send(logic [1:0] kind, logic [15:0] data);
    int waited = 0;
    @(negedge clk);
    in_valid = 1'b1;
    in_type = kind;
    in_data = data;
    @(posedge clk);
    while (in_ready !== 1'b1) begin
      waited++;
      if (waited > 200)
        $fatal(1, "XCHECK FAIL: the ingress took no word in 200 cycles");
      @(posedge clk);
    end
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Reset asserted away from the clock edges
  task automatic pulse_reset(int cycles);
    @(negedge clk);
    #1 rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    #1 rst_n = 1'b1;
  endtask

  initial begin
    repeat (2) @(negedge clk);
    checking = 1'b1;
    repeat (6) @(negedge clk);
    #1 rst_n = 1'b1;
    idle(20);

    // Register traffic: reads of ID and STATUS, a write and read of THRESHOLD
    send(2'd1, 16'h8000);
    send(2'd1, 16'h8002);
    send(2'd1, 16'h0006);
    send(2'd2, 16'h1234);
    send(2'd2, 16'h0000);
    send(2'd1, 16'h8006);

    // A readout request to the lone partition, with no bank closed
    @(negedge clk) ro_start = 1'b1;
    @(negedge clk) ro_start = 1'b0;

    // Samples and stray end-of-dwell markers with a stalling egress
    fork
      repeat (200) @(negedge clk) out_ready = 1'($urandom_range(3) != 0);
      for (int word = 0; word < 48; word++)
        send(word % 16 == 15 ? 2'd3 : 2'd0, 16'($urandom));
    join
    out_ready = 1'b1;

    // A reset in mid-traffic, then an access in its first cycle
    fork
      for (int word = 0; word < 8; word++)
        send(2'd0, 16'($urandom));
      pulse_reset(3);
    join_any
    wait (rst_n === 1'b1);
    disable fork;
    in_valid = 1'b0;
    send(2'd1, 16'h8000);
    idle(60);

    $display("xcheck: %0d cycles checked, %0d egress words, %0d unknown control outputs", checked, words_out, unknown);
    if (words_out < 4)
      $fatal(1, "XCHECK FAIL: only %0d egress words, so the checks saw too little", words_out);
    if (unknown > 0)
      $fatal(1, "XCHECK FAIL: %0d unknown control outputs", unknown);
    $display("XCHECK PASS");
    $finish;
  end
endmodule
