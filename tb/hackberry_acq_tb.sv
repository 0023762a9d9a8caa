// Self-checking top-level testbench of hackberry_acq, driven by tests/cases/NAME.stim and NAME.exp
`timescale 1ns/1ps

module hackberry_acq_tb;

  // longest single wait (word acceptance, packet or word count, final drain)
  localparam int WAIT_LIMIT = 100000;
  localparam int QUIET_CYCLES = 2000;
  localparam int WATCHDOG_CYCLES = 2000000;
  localparam int POWER_ON_RESET_CYCLES = 4;
  // rising edges from the rise of rst_n to the first one with in_ready high
  localparam int FIRST_READY_EDGE = 7;

  // design ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  logic in_valid = 1'b0;
  logic in_ready;
  logic [1:0] in_type = 2'd0;
  logic [15:0] in_data = 16'd0;

  logic out_valid;
  logic out_ready = 1'b0;
  logic [1:0] out_type;
  logic [15:0] out_data;

  logic [3:0] scan_out;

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
    .scan_in(4'd0),
    .scan_out(scan_out)
  );

  // run state
  real period_ns = 7.2727;
  string case_name = "";
  int cycle = 0;
  bit finished = 1'b0;

  // reference words
  logic [1:0] expected_type [$];
  logic [15:0] expected_data [$];
  int expected_line [$];

  // ingress drive for the next rising edge
  logic drive_valid = 1'b0;
  logic [1:0] drive_type = 2'd0;
  logic [15:0] drive_data = 16'd0;
  bit accepted_now = 1'b0;
  int words_accepted = 0;

  // egress
  int words_taken = 0;
  int results_ended = 0;
  logic [1:0] last_taken_type = 2'd3;
  int ready_mode = 1;
  int stimulus_mode = 1;
  bit budget_active = 1'b0;
  int budget_left = 0;
  logic [15:0] lfsr = 16'hACE1;

  // outputs sampled for the coming rising edge
  logic seen_in_ready;
  logic seen_out_valid;
  logic [1:0] seen_out_type;
  logic [15:0] seen_out_data;

  // reset tracking
  bit first_reset_done = 1'b0;
  int edges_since_release = 0;
  int first_slot_edge = 0;

  // protocol history
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [1:0] previous_type = 2'd0;
  logic [15:0] previous_data = 16'd0;
  bit previous_checked = 1'b0;

  // throughput window
  bit window_open = 1'b0;
  bit window_used = 1'b0;
  bit window_started = 1'b0;
  int window_first_cycle = 0;
  int window_last_cycle = 0;
  int window_words = 0;
  int window_words_at_last = 0;

  // stimulus file
  int stimulus_file = 0;
  int stimulus_line = 0;
  string stimulus_path;

  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("ERROR case %s cycle %0d: %s", case_name, cycle, reason);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic string word_text(input logic [1:0] kind, input logic [15:0] data);
    return $sformatf("%0d %04h", kind, data);
  endfunction

  task automatic load_expected(input string path);
    int file;
    int line_number;
    int fields;
    string line;
    logic [31:0] kind;
    logic [31:0] data;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#")
        continue;
      fields = $sscanf(line, "%h %h", kind, data);
      if (fields <= 0)
        continue;
      if (fields != 2 || kind > 3 || data > 32'hFFFF) begin
        fail($sformatf("%s line %0d cannot be read: %s", path, line_number, line));
        return;
      end
      expected_type.push_back(kind[1:0]);
      expected_data.push_back(data[15:0]);
      expected_line.push_back(line_number);
    end
    $fclose(file);
  endtask

  task automatic next_directive(output int op, output logic [31:0] a, output logic [31:0] b);
    string line;
    int fields;

    op = -1;
    a = 0;
    b = 0;
    while ($fgets(line, stimulus_file) != 0) begin
      stimulus_line++;
      if (line.len() == 0 || line[0] == "#")
        continue;
      fields = $sscanf(line, "%d %h %h", op, a, b);
      if (fields <= 0)
        continue;
      if (fields != 3) begin
        fail($sformatf("%s line %0d cannot be read: %s", stimulus_path, stimulus_line, line));
        op = -1;
      end
      return;
    end
  endtask

  // One bench cycle. The bench samples the outputs and sets its inputs on the
  // falling edge, half a period away from the edge where the design moves, so
  // the transfers at the coming rising edge are known here without a race.
  task automatic tick();
    @(negedge clk);
    seen_in_ready = in_ready;
    seen_out_valid = out_valid;
    seen_out_type = out_type;
    seen_out_data = out_data;
    cycle++;
    if (cycle > WATCHDOG_CYCLES)
      fail($sformatf("watchdog: run still going after %0d cycles", WATCHDOG_CYCLES));

    if (rst_n !== 1'b1) begin
      if (seen_in_ready !== 1'b0 || seen_out_valid !== 1'b0)
        fail($sformatf("in_ready %b and out_valid %b while rst_n is low", seen_in_ready, seen_out_valid));
      first_reset_done = 1'b1;
      edges_since_release = 0;
      previous_checked = 1'b0;
    end else if (first_reset_done) begin
      edges_since_release++;
      check_link();
    end

    in_valid = drive_valid;
    in_type = drive_type;
    in_data = drive_data;
    out_ready = next_ready();
    previous_ready = out_ready;

    accepted_now = in_valid && seen_in_ready === 1'b1;
    if (accepted_now)
      count_accepted();
    if (seen_out_valid === 1'b1 && out_ready)
      take_word();
  endtask

  task automatic check_link();
    if ($isunknown({seen_in_ready, seen_out_valid, seen_out_type, seen_out_data}))
      fail($sformatf("unknown output after reset: in_ready %b out_valid %b out_type %b out_data %h", seen_in_ready, seen_out_valid, seen_out_type, seen_out_data));

    // The synchronizer releases the engine on the second rising edge after
    // rst_n rises. The slot counter is 0 in the cycle after that edge, and
    // in_ready, a flip-flop, first rises four cycles later.
    if (edges_since_release <= 2) begin
      if (seen_in_ready !== 1'b0 || seen_out_valid !== 1'b0)
        fail($sformatf("in_ready %b and out_valid %b at rising edge %0d after rst_n rose, with the engine still in reset", seen_in_ready, seen_out_valid, edges_since_release));
    end else if (edges_since_release < FIRST_READY_EDGE) begin
      if (seen_in_ready !== 1'b0)
        fail($sformatf("in_ready high at rising edge %0d after rst_n rose, before the first slot cycle 0", edges_since_release));
    end else if (edges_since_release == FIRST_READY_EDGE) begin
      if (seen_in_ready !== 1'b1)
        fail($sformatf("in_ready low at rising edge %0d after rst_n rose, in the first slot cycle 0", edges_since_release));
      first_slot_edge = cycle;
    end else if (seen_in_ready === 1'b1 && (cycle - first_slot_edge) % 4 != 0) begin
      fail($sformatf("in_ready high outside slot cycle 0 (%0d cycles after the first slot)", cycle - first_slot_edge));
    end

    // held word
    if (previous_checked && previous_valid && !previous_ready) begin
      if (seen_out_valid !== 1'b1)
        fail($sformatf("word %0d: out_valid fell before %s was taken", words_taken, word_text(previous_type, previous_data)));
      else if (seen_out_type !== previous_type || seen_out_data !== previous_data)
        fail($sformatf("word %0d: egress word changed from %s to %s while out_ready was low", words_taken, word_text(previous_type, previous_data), word_text(seen_out_type, seen_out_data)));
    end
    previous_valid = seen_out_valid;
    previous_type = seen_out_type;
    previous_data = seen_out_data;
    previous_checked = 1'b1;
  endtask

  function automatic logic next_ready();
    lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hB400 : 16'h0000);
    if (budget_active) begin
      if (budget_left > 0)
        return 1'b1;
      budget_active = 1'b0;
      ready_mode = 0;
    end
    case (ready_mode)
      0: return 1'b0;
      1: return 1'b1;
      default: return lfsr[0];
    endcase
  endfunction

  task automatic count_accepted();
    words_accepted++;
    if (!window_open)
      return;
    if (!window_started) begin
      if (in_type == 2'd0) begin
        window_started = 1'b1;
        window_first_cycle = cycle;
      end
      return;
    end
    window_words++;
    if (in_type == 2'd0) begin
      window_last_cycle = cycle;
      window_words_at_last = window_words;
    end
  endtask

  task automatic take_word();
    if (words_taken >= expected_type.size())
      fail($sformatf("word %0d: expected none (the reference ends), seen %s", words_taken, word_text(seen_out_type, seen_out_data)));
    else if (seen_out_type !== expected_type[words_taken] || seen_out_data !== expected_data[words_taken])
      fail($sformatf("word %0d: expected %s (reference line %0d), seen %s", words_taken,
                     word_text(expected_type[words_taken], expected_data[words_taken]), expected_line[words_taken],
                     word_text(seen_out_type, seen_out_data)));
    if (seen_out_type == 2'd2 && last_taken_type == 2'd1)
      results_ended++;
    last_taken_type = seen_out_type;
    words_taken++;
    if (budget_active && budget_left > 0)
      budget_left--;
  endtask

  // reset directive
  // rst_n falls and rises a quarter period after a rising edge, clear of both
  // clock edges. The first cycle after the rise is the next tick.
  task automatic apply_reset(input int cycles, input bit power_on);
    if (cycles < 1)
      cycles = 1;
    drive_valid = 1'b0;
    if (!power_on)
      @(posedge clk);
    #(period_ns / 4.0);
    in_valid = 1'b0;
    rst_n = 1'b0;
    repeat (cycles) tick();
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic offer_word(input logic [1:0] kind, input logic [15:0] data);
    int waited;

    drive_valid = 1'b1;
    drive_type = kind;
    drive_data = data;
    waited = 0;
    do begin
      tick();
      waited++;
      if (waited > WAIT_LIMIT)
        fail($sformatf("ingress word %s (%s line %0d) not accepted within %0d cycles", word_text(kind, data), stimulus_path, stimulus_line, WAIT_LIMIT));
    end while (!accepted_now && !finished);
    drive_valid = 1'b0;
  endtask

  task automatic wait_results(input int count);
    int waited;
    int seen;

    drive_valid = 1'b0;
    waited = 0;
    seen = results_ended;
    while (results_ended < count && !finished) begin
      tick();
      waited = (results_ended != seen) ? 0 : waited + 1;
      seen = results_ended;
      if (waited > WAIT_LIMIT)
        fail($sformatf("time-out at %s line %0d: %0d result packets ended, waiting for %0d", stimulus_path, stimulus_line, results_ended, count));
    end
  endtask

  task automatic wait_words(input int count);
    int waited;
    int seen;

    drive_valid = 1'b0;
    waited = 0;
    seen = words_taken;
    while (words_taken < count && !finished) begin
      tick();
      waited = (words_taken != seen) ? 0 : waited + 1;
      seen = words_taken;
      if (waited > WAIT_LIMIT)
        fail($sformatf("time-out at %s line %0d: %0d egress words taken, waiting for %0d", stimulus_path, stimulus_line, words_taken, count));
    end
  endtask

  initial begin : bench
    int op;
    logic [31:0] a;
    logic [31:0] b;
    int waited;
    int seen;
    string case_dir;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.2727;
    if (!$value$plusargs("case=%s", case_name))
      fail("no +case=NAME given");
    if (!$value$plusargs("case_dir=%s", case_dir))
      case_dir = "tests/cases";

    fork
      forever begin
        #(period_ns / 2.0);
        clk = 1'b1;
        #(period_ns / 2.0);
        clk = 1'b0;
      end
    join_none

    load_expected({case_dir, "/", case_name, ".exp"});
    stimulus_path = {case_dir, "/", case_name, ".stim"};
    stimulus_file = $fopen(stimulus_path, "r");
    if (stimulus_file == 0)
      fail($sformatf("cannot open %s", stimulus_path));
    if (!finished)
      $display("case %s: %0d egress words in the reference, clock period %0.4f ns", case_name, expected_type.size(), period_ns);

    // power-on reset, merged with a leading reset directive
    next_directive(op, a, b);
    if (op == 5) begin
      apply_reset(a, 1'b1);
      next_directive(op, a, b);
    end else begin
      apply_reset(POWER_ON_RESET_CYCLES, 1'b1);
    end

    // directives
    while (!finished && op != 9) begin
      case (op)
        0: offer_word(a[1:0], b[15:0]);
        1: begin
          drive_valid = 1'b0;
          repeat (a) tick();
        end
        2: wait_results(a);
        3: begin
          if (a > 2)
            fail($sformatf("%s line %0d: out_ready mode %0d is not 0, 1 or 2", stimulus_path, stimulus_line, a));
          stimulus_mode = a;
          ready_mode = a;
          budget_active = 1'b0;
        end
        4: begin
          stimulus_mode = 0;
          budget_active = 1'b1;
          budget_left = a;
        end
        5: apply_reset(a, 1'b0);
        6: wait_words(a);
        7: begin
          window_open = (a != 0);
          window_used = 1'b1;
        end
        default: fail($sformatf("%s line %0d: no directive %0d", stimulus_path, stimulus_line, op));
      endcase
      if (!finished)
        next_directive(op, a, b);
      if (op == -1)
        fail($sformatf("%s ends without the end directive (9)", stimulus_path));
    end

    // rest of the reference
    // A link left stopped is opened to take the rest, and a random one stays random.
    drive_valid = 1'b0;
    ready_mode = (stimulus_mode == 2) ? 2 : 1;
    budget_active = 1'b0;
    waited = 0;
    while (words_taken < expected_type.size() && !finished) begin
      seen = words_taken;
      tick();
      waited = (words_taken != seen) ? 0 : waited + 1;
      if (waited > WAIT_LIMIT)
        fail($sformatf("word %0d: expected %s (reference line %0d), seen nothing within %0d cycles",
                       words_taken, word_text(expected_type[words_taken], expected_data[words_taken]),
                       expected_line[words_taken], WAIT_LIMIT));
    end

    // no further word
    repeat (QUIET_CYCLES) begin
      tick();
      if (seen_out_valid !== 1'b0)
        fail($sformatf("word %0d: expected none, seen %s offered after the last reference word", words_taken, word_text(seen_out_type, seen_out_data)));
    end

    if (!finished) begin
      if (window_used && window_words_at_last > 0)
        $display("FIGURE sample_cycles %0.2f", real'(window_last_cycle - window_first_cycle) / real'(window_words_at_last));
      $display("case %s: %0d egress words compared, %0d ingress words accepted, %0d cycles", case_name, words_taken, words_accepted, cycle);
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
