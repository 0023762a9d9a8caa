// Scan shift through every chain of a placed or routed netlist
`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 4;
  localparam int SHOWN_ERRORS = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // 25 MHz shift clock
  always #20 clk = ~clk;

  // Functional inputs held low; only the chains move
`ifdef SCAN_TOP
  hackberry_acq dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(1'b0),
    .in_ready(),
    .in_type(2'b00),
    .in_data(16'h0000),
    .out_valid(),
    .out_ready(1'b1),
    .out_type(),
    .out_data(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  acq_corr dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .bc_valid(1'b0),
    .bc_cmd(2'b00),
    .bc_addr(3'b000),
    .bc_data(26'h0),
    .ro_start(1'b0),
    .ro_valid(),
    .ro_data(),
    .ro_last(),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  int length [CHAINS];
  int invert [CHAINS];
  bit pattern [CHAINS][$];
  int compared [CHAINS];
  int wrong [CHAINS];
  int longest = 0;
  int cycles;
  int errors = 0;
  logic expected;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "no length for chain %0d", chain);
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]))
        invert[chain] = 0;
      if (length[chain] > longest)
        longest = length[chain];
    end

    // Every chain is filled and then unloaded completely while new bits
    // come in, so each flop carries at least one compared bit. The first
    // length bits out are the random start state and are not compared.
    cycles = 2 * longest + 16;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = pattern[chain][cycle - length[chain]] ^ invert[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (errors < SHOWN_ERRORS)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            errors++;
          end
        end
        pattern[chain].push_back(1'($urandom));
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, length[chain], compared[chain], wrong[chain]);
    if (errors > 0)
      $fatal(1, "SCAN FAIL: %0d wrong bits", errors);
    $display("SCAN PASS");
    $finish;
  end
endmodule
