// Unit testbench of the correlator partition acq_corr.
// The bench plays the top: it loads the shadow registers while the previous dwell runs, opens
// dwells, sends tagged samples in slot cycle 0 and closes them, then starts each readout. A
// behavioral model computes every bin from the same samples, and each readout word is compared
// with it in the order k, lane.
`timescale 1ns/1ps
module corr_tb;
  import acq_pkg::*;

  localparam real PERIOD = 7.2727;
  localparam int MAX_SAMPLES = 4096;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        bc_valid = 1'b0;
  logic [1:0]  bc_cmd = 2'd0;
  logic [2:0]  bc_addr = 3'd0;
  logic [25:0] bc_data = 26'd0;
  logic        ro_start = 1'b0;
  logic        ro_valid;
  logic [31:0] ro_data;
  logic        ro_last;
  logic [3:0]  scan_out;

  always #(PERIOD / 2) clk = ~clk;

  acq_corr dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .test_mode(1'b0),
    .bc_valid (bc_valid),
    .bc_cmd   (bc_cmd),
    .bc_addr  (bc_addr),
    .bc_data  (bc_data),
    .ro_start (ro_start),
    .ro_valid (ro_valid),
    .ro_data  (ro_data),
    .ro_last  (ro_last),
    .scan_in  (4'd0),
    .scan_out (scan_out)
  );

  // The top's slot counter, as seen at its bus flops. The top accepts a word in its slot
  // cycle 0 and drives it three cycles later, so the count here runs one ahead of the
  // partition's, and a sample driven in cycle 0 sits in the pin registers in partition cycle 0.
  logic [1:0] top_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      top_slot <= 2'd1;
    else
      top_slot <= top_slot + 2'd1;
  end

  // dwell description
  typedef struct {
    int     length;
    int     shift;
    int     symbols;
    bit     complete;
    int     cut;
    int     tail;
    int     start_delay;
    bit     loud;
    int     frequency [4];
  } dwell_t;

  dwell_t dwells [$];

  // expected readout words and banks waiting for readout
  logic [31:0] expected_word [$];
  bit          expected_last [$];
  int          readout_banks [$];
  int          readouts_done = 0;
  int          readouts_expected = 0;
  int          readouts_abandoned = 0;
  int          word_errors = 0;
  int          words_checked = 0;
  int          words_saturated = 0;
  int          words_zero = 0;
  bit          bank_busy [2] = '{1'b0, 1'b0};

  // bus drive, one word per cycle, changed on the falling edge
  task automatic send(input logic [1:0] cmd, input logic [2:0] address, input logic [25:0] data);
    bc_valid = 1'b1;
    bc_cmd = cmd;
    bc_addr = address;
    bc_data = data;
    @(negedge clk);
    bc_valid = 1'b0;
    bc_data = 26'h3ffffff;
  endtask

  task automatic wait_slot(input int slot);
    while (top_slot != 2'(slot))
      @(negedge clk);
  endtask

  task automatic load(input dwell_t dwell);
    for (int lane = 0; lane < 4; lane++) begin
      wait_slot(2);
      send(BC_WRITE, 3'(lane), 26'(dwell.frequency[lane]));
    end
    wait_slot(2);
    send(BC_WRITE, BC_ADDR_PARAMS, 26'((dwell.shift << BC_SHIFT_LSB) | dwell.length));
  endtask

  // behavioral model of one dwell
  function automatic longint unsigned round_even(input longint unsigned value, input int shift);
    longint unsigned quotient;
    longint unsigned remainder;
    longint unsigned half;
    quotient = value >> shift;
    if (shift == 0)
      return quotient;
    remainder = value - (quotient << shift);
    half = 64'd1 << (shift - 1);
    if (remainder > half || (remainder == half && quotient[0]))
      quotient = quotient + 1;
    return quotient;
  endfunction

  function automatic void model(input dwell_t dwell, input int samples, input int x [MAX_SAMPLES]);
    longint sum_a [4][MAX_SAMPLES];
    longint sum_b [4][MAX_SAMPLES];
    longint unsigned bin [4][128];
    longint unsigned limit;
    int length;
    limit = 64'hffff_ffff;
    length = dwell.length;
    for (int lane = 0; lane < 4; lane++) begin
      int unsigned phase;
      longint running_a;
      longint running_b;
      phase = 0;
      running_a = 0;
      running_b = 0;
      for (int n = 0; n < samples; n++) begin
        int unsigned quarter;
        quarter = (phase + 32'h40_0000) & 32'hff_ffff;
        running_a += phase[23] ? -x[n] : x[n];
        running_b += quarter[23] ? -x[n] : x[n];
        sum_a[lane][n] = running_a;
        sum_b[lane][n] = running_b;
        phase = (phase + dwell.frequency[lane]) & 32'hff_ffff;
        if (n >= 2 * length && n < (2 + dwell.symbols) * length) begin
          longint d_a;
          longint d_b;
          longint unsigned metric;
          longint unsigned r;
          int k;
          d_a = sum_a[lane][n] - 2 * sum_a[lane][n - length] + sum_a[lane][n - 2 * length];
          d_b = sum_b[lane][n] - 2 * sum_b[lane][n - length] + sum_b[lane][n - 2 * length];
          metric = longint'(d_a * d_a + d_b * d_b);
          r = round_even(metric, dwell.shift);
          k = n % length;
          if (n < 3 * length)
            bin[lane][k] = r;
          else
            bin[lane][k] = (bin[lane][k] + r > limit) ? limit : bin[lane][k] + r;
        end
      end
    end
    for (int k = 0; k < length; k++) begin
      for (int lane = 0; lane < 4; lane++) begin
        expected_word.push_back(bin[lane][k][31:0]);
        expected_last.push_back(k == length - 1 && lane == 3);
      end
    end
  endfunction

  // one dwell on the bus
  int rng_state = 32'h1234_5678;

  function automatic int random_int();
    rng_state = rng_state * 1103515245 + 12345;
    return (rng_state >>> 8) & 32'h7f_ffff;
  endfunction

  task automatic run_dwell(input dwell_t dwell, input int bank, input bit has_next, input dwell_t next);
    int x [MAX_SAMPLES];
    int samples;
    int length;
    int last_metric;
    int unsigned carrier;
    int symbol_sign;

    length = dwell.length;
    last_metric = (2 + dwell.symbols) * length;
    samples = dwell.complete ? last_metric + dwell.tail : dwell.cut;

    // wait for the bank to be read out, then open
    while (bank_busy[bank])
      @(negedge clk);
    wait_slot(1);
    send(BC_OPEN, 3'd0, 26'd0);

    carrier = 0;
    symbol_sign = 1;
    for (int n = 0; n < samples; n++) begin
      int value;
      bit metric;
      // loud dwells alternate the symbols, so that every boundary is a full-scale transition
      if (n % length == 0)
        symbol_sign = dwell.loud ? -symbol_sign : ((random_int() & 1) ? 1 : -1);
      if (dwell.loud) begin
        value = (carrier & 32'h80_0000) ? -127 * symbol_sign : 127 * symbol_sign;
        value = value + (random_int() % 7) - 3;
        value = value > 127 ? 127 : (value < -128 ? -128 : value);
      end else begin
        value = (random_int() & 255) - 128;
      end
      carrier = (carrier + dwell.frequency[0]) & 32'hff_ffff;
      x[n] = value;
      metric = n >= 2 * length && n < last_metric;
      wait_slot(0);
      send(BC_SAMPLE, 3'd0, {8'(value), 8'(n), 7'(n % length), 1'(bank), metric, metric && n < 3 * length});

      // the next dwell's shadow registers go out while this one runs
      if (has_next && n == 3) begin
        load(next);
      end
    end

    wait_slot(0);
    send(BC_CLOSE, 3'd0, {25'd0, dwell.complete});

    if (dwell.complete) begin
      model(dwell, samples, x);
      bank_busy[bank] = 1'b1;
      readout_banks.push_back(bank);
      readouts_expected++;
      fork
        begin
          repeat (dwell.start_delay) @(negedge clk);
          ro_start = 1'b1;
          @(negedge clk);
          ro_start = 1'b0;
        end
      join_none
    end
  endtask

  // readout check
  bit in_readout = 1'b0;
  int readout_words = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (in_readout && !ro_valid) begin
        $display("FAIL gap in readout %0d after %0d words", readouts_done, readout_words);
        word_errors++;
      end
      if (ro_valid) begin
        if (expected_word.size() == 0) begin
          $display("FAIL unexpected readout word %h", ro_data);
          word_errors++;
        end else begin
          logic [31:0] want;
          bit want_last;
          want = expected_word.pop_front();
          want_last = expected_last.pop_front();
          words_checked++;
          words_saturated += (want == 32'hffff_ffff);
          words_zero += (want == 32'd0);
          if (ro_data !== want || ro_last !== want_last) begin
            if (word_errors < 20)
              $display("FAIL readout %0d word %0d: got %h last %b, expected %h last %b",
                       readouts_done, readout_words, ro_data, ro_last, want, want_last);
            word_errors++;
          end
        end
        in_readout = !ro_last;
        readout_words = ro_last ? 0 : readout_words + 1;
        if (ro_last) begin
          bank_busy[readout_banks.pop_front()] = 1'b0;
          readouts_done++;
        end
      end
    end
  end

  function automatic dwell_t make(input int length, input int shift, input int symbols, input bit complete,
                                  input int cut, input int start_delay, input bit loud);
    dwell_t dwell;
    dwell.length = length;
    dwell.shift = shift;
    dwell.symbols = symbols;
    dwell.complete = complete;
    dwell.cut = cut;
    dwell.tail = 2;
    dwell.start_delay = start_delay;
    dwell.loud = loud;
    dwell.frequency[0] = 24'h20_0000 + length * 8;
    for (int lane = 1; lane < 4; lane++)
      dwell.frequency[lane] = random_int() & 32'hff_ffff;
    return dwell;
  endfunction

  // reset in mid-readout, with the bench state that it abandons
  task automatic reset_during_readout(input int words);
    while (!(in_readout && readout_words >= words))
      @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    expected_word.delete();
    expected_last.delete();
    readout_banks.delete();
    bank_busy[0] = 1'b0;
    bank_busy[1] = 1'b0;
    in_readout = 1'b0;
    readout_words = 0;
    readouts_abandoned++;
    readouts_expected = readouts_done + readouts_abandoned;
    rst_n = 1'b1;
  endtask

  initial begin
    int bank;
    int cycles;
    dwell_t after_reset;
    dwell_t before_reset;

    // A: shortest symbol at shift 0; B: longest symbol at shift 15, started early; C: during
    // B's readout; D: short dwell; E: same bank as D; F: saturating bins; G: ties at shift 2
    dwells.push_back(make(8, 0, 6, 1'b1, 0, 16, 1'b1));
    dwells.push_back(make(120, 15, 3, 1'b1, 0, 1, 1'b0));
    dwells.push_back(make(8, 15, 5, 1'b1, 0, 20, 1'b1));
    dwells.push_back(make(16, 3, 4, 1'b0, 50, 0, 1'b0));
    dwells.push_back(make(16, 0, 2, 1'b1, 0, 24, 1'b0));
    dwells.push_back(make(120, 0, 6, 1'b1, 0, 16, 1'b1));
    dwells.push_back(make(8, 2, 3, 1'b1, 0, 18, 1'b0));

    // the marker right after the last metric in the back-to-back dwells
    dwells[0].tail = 0;
    dwells[1].tail = 0;
    dwells[2].tail = 0;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    load(dwells[0]);
    bank = 0;
    for (int i = 0; i < dwells.size(); i++) begin
      run_dwell(dwells[i], bank, i + 1 < dwells.size(), dwells[(i + 1) % dwells.size()]);
      if (dwells[i].complete)
        bank = 1 - bank;
    end

    // reset while a bank streams, then a write in the first cycle after it
    before_reset = make(16, 4, 3, 1'b1, 0, 16, 1'b0);
    after_reset = make(8, 5, 4, 1'b1, 0, 16, 1'b1);
    load(before_reset);
    run_dwell(before_reset, bank, 1'b0, before_reset);
    reset_during_readout(10);
    send(BC_WRITE, 3'd0, 26'(after_reset.frequency[0] ^ 24'h5a5a5a));
    load(after_reset);
    run_dwell(after_reset, 0, 1'b0, after_reset);

    cycles = 0;
    while ((readouts_done + readouts_abandoned < readouts_expected || expected_word.size() != 0) && cycles < 5000) begin
      @(negedge clk);
      cycles++;
    end

    if (readouts_done + readouts_abandoned != readouts_expected || expected_word.size() != 0) begin
      $display("FAIL %0d of %0d readouts seen, %0d words missing", readouts_done, readouts_expected,
               expected_word.size());
      word_errors++;
    end

    $display("corr_tb: %0d words checked in %0d readouts, %0d saturated, %0d zero", words_checked,
             readouts_done, words_saturated, words_zero);
    $display("corr_tb: %0d passed, %0d failed", word_errors == 0 ? 1 : 0, word_errors == 0 ? 0 : 1);
    if (word_errors != 0)
      $fatal(1, "corr_tb: %0d mismatches", word_errors);
    $finish;
  end

  initial begin
    #(PERIOD * 200000);
    $fatal(1, "corr_tb: timeout");
  end

endmodule
