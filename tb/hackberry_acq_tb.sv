// Self-checking top-level testbench of hackberry_acq, driven by tests/cases/NAME.stim and NAME.exp
`timescale 1ns/1ps

module hackberry_acq_tb;

  // longest single wait (word acceptance, packet or word count, final drain)
  localparam int WAIT_LIMIT = 100000;
  localparam int QUIET_CYCLES = 2000;
  localparam int WATCHDOG_CYCLES = 2000000;
  localparam int POWER_ON_RESET_CYCLES = 4;
  // rising edges from the engine's release to the first one with the status
  // word offered, and to the first one with in_ready high
  localparam int STATUS_EDGE = 2;
  localparam int FIRST_READY_EDGE = 5;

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
  bit expected_swap [$];
  bit expected_free [$];
  bit expected_drops [$];
  int expected_read [$];
  bit expected_either [$];
  logic [15:0] expected_other [$];

  // A register value with two allowed values (field "or") must give both of
  // its halves from the same one: 1 after a low half equal to the first
  // value alone, 2 after one equal to the other value alone.
  int either_side = 0;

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

  // Read replies in flight, oldest first. A read's bound runs from its
  // header's edge, or for a held read from the edge at which the reply ahead
  // was taken (read_start -1 until then).
  int reply_bound = 14;
  int read_start [$];
  int read_low [$];
  bit read_shared [$];
  int write_words = 0;
  bit write_done = 1'b0;
  bit reply_ended = 1'b0;
  int replies_checked = 0;
  int replies_held = 0;
  int replies_shared = 0;
  int reads_dropped = 0;
  int least_margin = 1000000;
  int swaps_seen = 0;
  int write_cycles = 1;
  int least_write_margin = 1000000;

  // Read groups. The replies of a group's reads are marked free in the
  // reference: they may pass the group's result packets, and the reply of a
  // read that the drop rule drops is struck out.
  bit group_open = 1'b0;
  int group_reads = 0;
  int group_first = 0;
  int group_held = 0;
  int group_drops = 0;
  int drops_unread = 0;

  // result timing (directive 10)
  int result_bound = -1;
  int result_marker = -1;
  int result_accesses = 0;

  // outputs sampled for the coming rising edge
  logic seen_in_ready;
  logic seen_out_valid;
  logic [1:0] seen_out_type;
  logic [15:0] seen_out_data;

  // reset tracking, in rising edges of clk counted from the start
  bit first_reset_done = 1'b0;
  int rising_edges = 0;
  int fall_edge = 0;
  int release_edge = 0;
  int first_slot_edge = 0;
  int resets = 0;
  int resets_held = 0;
  int pulses = 0;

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
    string flag;
    bit flagged;
    int free_replies;
    logic [31:0] other;
    bit either;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    free_replies = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#")
        continue;
      fields = $sscanf(line, "%h %h", kind, data);
      if (fields <= 0)
        continue;
      flag = "";
      other = 0;
      flagged = $sscanf(line, "%h %h %s", kind, data, flag) == 3;
      either = flag == "or";
      if (either && ($sscanf(line, "%h %h %s %h", kind, data, flag, other) != 4 || other > 32'hFFFF)) begin
        fail($sformatf("%s line %0d cannot be read: %s", path, line_number, line));
        return;
      end
      if (fields != 2 || (flagged && !either && flag != "swap" && flag != "free" && flag != "drops")
          || kind > 3 || data > 32'hFFFF) begin
        fail($sformatf("%s line %0d cannot be read: %s", path, line_number, line));
        return;
      end
      expected_type.push_back(kind[1:0]);
      expected_data.push_back(data[15:0]);
      expected_line.push_back(line_number);
      expected_swap.push_back(flag == "swap");
      expected_free.push_back(flag == "free");
      expected_drops.push_back(flag == "drops");
      expected_read.push_back(flag == "free" ? free_replies : -1);
      expected_either.push_back(either);
      expected_other.push_back(other[15:0]);
      if (flag == "free" && kind == 2)
        free_replies++;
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
    end else if (first_reset_done) begin
      check_link();
    end

    in_valid = drive_valid;
    in_type = drive_type;
    in_data = drive_data;
    out_ready = next_ready();
    previous_ready = out_ready;

    accepted_now = in_valid && seen_in_ready === 1'b1;
    reply_ended = 1'b0;
    time_result();
    if (accepted_now)
      count_accepted();
    if (seen_out_valid === 1'b1 && out_ready)
      take_word();
    if (rst_n === 1'b1)
      track_reads();
    else
      clear_reads();
  endtask

  // Result time, from the end-of-dwell word to the result's first word
  // offered. Each host access to a memory may delay the engine a cycle, so
  // every memory header accepted in between adds a cycle to the bound.
  task automatic time_result();
    int elapsed;
    int allowed;

    if (result_bound < 0)
      return;
    if (result_marker < 0) begin
      if (accepted_now && in_type == 2'd3) begin
        result_marker = cycle;
        result_accesses = 0;
      end
      return;
    end
    if (accepted_now && in_type == 2'd1 && (in_data[9:8] == 2'd1 || in_data[9:8] == 2'd2) && in_data[14:10] == 5'd0)
      result_accesses++;
    if (seen_out_valid === 1'b1 && seen_out_type === 2'd1 && (last_taken_type == 2'd2 || last_taken_type == 2'd3)) begin
      elapsed = cycle - result_marker;
      allowed = result_bound + result_accesses;
      $display("case %s: result packet offered %0d cycles after its end-of-dwell word, %0d memory headers in between, allowed %0d + %0d",
               case_name, elapsed, result_accesses, result_bound, result_accesses);
      if (elapsed > allowed)
        fail($sformatf("result packet offered %0d cycles after the end-of-dwell word of cycle %0d, allowed %0d + %0d for memory headers",
                       elapsed, result_marker, result_bound, result_accesses));
      result_bound = -1;
      result_marker = -1;
    end
  endtask

  function automatic bit in_map(input logic [9:0] address);
    return address <= 10'h008 || (address >= 10'h010 && address <= 10'h018)
        || (address >= 10'h020 && address <= 10'h03F) || (address >= 10'h100 && address <= 10'h2FF);
  endfunction

  function automatic bit read_only(input logic [9:0] address);
    return address == 10'h000 || address == 10'h002 || address == 10'h008
        || (address >= 10'h020 && address <= 10'h03F);
  endfunction

  task automatic clear_reads();
    read_start.delete();
    read_low.delete();
    read_shared.delete();
    write_words = 0;
  endtask

  // reply time bound
  task automatic track_reads();
    int elapsed;
    int allowed;
    string shared_text;

    write_done = 1'b0;
    if (accepted_now && in_type == 2'd2 && write_words > 0) begin
      write_done = (write_words == 2);
      write_words = (write_words == 1) ? 2 : 0;
    end

    for (int i = 0; i < read_start.size(); i++)
      if (read_start[i] >= 0 && read_start[i] < cycle && !out_ready)
        read_low[i]++;

    if (reply_ended) begin
      if (read_start.size() == 0 || read_start[0] < 0) begin
        fail("read reply with no read outstanding");
        return;
      end
      elapsed = cycle - read_start[0];
      allowed = reply_bound + read_low[0] + (read_shared[0] ? write_cycles : 0);
      if (elapsed > allowed) begin
        shared_text = read_shared[0] ? $sformatf(" + %0d for a write", write_cycles) : "";
        fail($sformatf("read reply taken %0d cycles after cycle %0d, allowed %0d + %0d with out_ready low%s",
                       elapsed, read_start[0], reply_bound, read_low[0], shared_text));
      end
      if (allowed - elapsed < least_margin)
        least_margin = allowed - elapsed;
      if (read_shared[0] && allowed - elapsed < least_write_margin)
        least_write_margin = allowed - elapsed;
      replies_checked++;
      void'(read_start.pop_front());
      void'(read_low.pop_front());
      void'(read_shared.pop_front());
      if (read_start.size() > 0) begin
        read_start[0] = cycle;
        read_shared[0] = write_done;
        replies_held++;
        if (write_done)
          replies_shared++;
      end
    end

    if (accepted_now && in_type == 2'd1) begin
      write_words = 0;
      if (in_data[14:10] == 5'd0 && in_map(in_data[9:0])) begin
        if (!in_data[15]) begin
          if (!read_only(in_data[9:0]))
            write_words = 1;
        end else if (read_start.size() == 2) begin
          reads_dropped++;
          if (group_open)
            strike_reply(group_reads++);
        end else begin
          if (group_open) begin
            group_reads++;
            if (read_start.size() != 0)
              group_held++;
          end
          read_start.push_back(read_start.size() == 0 ? cycle : -1);
          read_low.push_back(0);
          read_shared.push_back(1'b0);
        end
      end
    end
  endtask

  // out_valid falls only at a rising edge that takes its word, or as rst_n
  // falls. A fall at any other time withdraws a word, or ends one offered for
  // no time, as by an engine reset twice for one rst_n pulse.
  always @(negedge out_valid) begin
    if (first_reset_done && rst_n === 1'b1
        && !(clk === 1'b1 && seen_out_valid === 1'b1 && out_ready === 1'b1))
      fail($sformatf("out_valid fell at %0.3f ns, rising edge %0d, with rst_n high and no word taken", $realtime, rising_edges));
  end

  task automatic check_link();
    int position;

    if ($isunknown({seen_in_ready, seen_out_valid, seen_out_type, seen_out_data}))
      fail($sformatf("unknown output after reset: in_ready %b out_valid %b out_type %b out_data %h", seen_in_ready, seen_out_valid, seen_out_type, seen_out_data));

    // Rising edges from the engine's release, 0 for the release itself. The
    // slot counter is 0 in the cycle after the release, the egress offers
    // the status word from the next edge on, and in_ready, a flip-flop,
    // first rises four cycles after the slot counter starts.
    position = rising_edges + 1 - release_edge;
    if (position <= 0) begin
      if (seen_in_ready !== 1'b0 || seen_out_valid !== 1'b0)
        fail($sformatf("in_ready %b and out_valid %b at rising edge %0d from the engine's release, with the engine still in reset", seen_in_ready, seen_out_valid, position));
    end else begin
      if (position < STATUS_EDGE && seen_out_valid !== 1'b0)
        fail($sformatf("out_valid high at rising edge %0d from the engine's release, before the status word", position));
      if (position == STATUS_EDGE && (seen_out_valid !== 1'b1 || seen_out_type !== 2'd3 || seen_out_data !== 16'hAC01))
        fail($sformatf("status word 3 ac01 not offered at rising edge %0d from the engine's release: out_valid %b, %s", position, seen_out_valid, word_text(seen_out_type, seen_out_data)));

      if (position < FIRST_READY_EDGE) begin
        if (seen_in_ready !== 1'b0)
          fail($sformatf("in_ready high at rising edge %0d from the engine's release, before the first slot cycle 0", position));
      end else if (position == FIRST_READY_EDGE) begin
        if (seen_in_ready !== 1'b1)
          fail($sformatf("in_ready low at rising edge %0d from the engine's release, in the first slot cycle 0", position));
        first_slot_edge = cycle;
      end else if (seen_in_ready === 1'b1 && (cycle - first_slot_edge) % 4 != 0) begin
        fail($sformatf("in_ready high outside slot cycle 0 (%0d cycles after the first slot)", cycle - first_slot_edge));
      end else if (seen_in_ready !== 1'b1 && (cycle - first_slot_edge) % 4 == 0) begin
        fail($sformatf("in_ready low in slot cycle 0 (%0d cycles after the first slot): the ingress stalled", cycle - first_slot_edge));
      end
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

  // The reply of a group read that the drop rule dropped never comes.
  task automatic strike_reply(input int read);
    for (int i = words_taken; i + 1 < expected_type.size(); i++) begin
      if (expected_free[i] && expected_read[i] == read) begin
        repeat (2) begin
          expected_type.delete(i);
          expected_data.delete(i);
          expected_line.delete(i);
          expected_swap.delete(i);
          expected_free.delete(i);
          expected_drops.delete(i);
          expected_read.delete(i);
          expected_either.delete(i);
          expected_other.delete(i);
        end
        group_drops++;
        drops_unread++;
        return;
      end
    end
    fail($sformatf("read %0d of the read groups is dropped but has no free reply in the reference", read));
  endtask

  function automatic bit result_at(input int first);
    if (first < 0 || first + 8 > expected_type.size())
      return 1'b0;
    for (int i = 0; i < 7; i++)
      if (expected_type[first + i] != 2'd1)
        return 1'b0;
    return expected_type[first + 7] == 2'd2;
  endfunction

  // Turns the ten reference words from first on by shift places, so that
  // a reply and the result packet next to it change sides.
  task automatic turn_words(input int first, input int shift);
    rotate_words(first, 10, shift);
    for (int i = 0; i < 10; i++)
      expected_swap[first + i] = 1'b0;
    swaps_seen++;
  endtask

  // Turns count reference words from first on by shift places.
  task automatic rotate_words(input int first, input int count, input int shift);
    logic [1:0] kinds [$];
    logic [15:0] values [$];
    int lines [$];
    bit swaps [$];
    bit frees [$];
    bit drops [$];
    int reads [$];
    bit eithers [$];
    logic [15:0] others [$];
    int from;

    for (int i = 0; i < count; i++) begin
      from = first + (i + shift) % count;
      kinds.push_back(expected_type[from]);
      values.push_back(expected_data[from]);
      lines.push_back(expected_line[from]);
      swaps.push_back(expected_swap[from]);
      frees.push_back(expected_free[from]);
      drops.push_back(expected_drops[from]);
      reads.push_back(expected_read[from]);
      eithers.push_back(expected_either[from]);
      others.push_back(expected_other[from]);
    end
    for (int i = 0; i < count; i++) begin
      expected_type[first + i] = kinds[i];
      expected_data[first + i] = values[i];
      expected_line[first + i] = lines[i];
      expected_swap[first + i] = swaps[i];
      expected_free[first + i] = frees[i];
      expected_drops[first + i] = drops[i];
      expected_read[first + i] = reads[i];
      expected_either[first + i] = eithers[i];
      expected_other[first + i] = others[i];
    end
  endtask

  // A free reply and a result packet of its group may come in either order,
  // so the one seen first is brought forward in the reference. Words of
  // other packets are never passed.
  task automatic place_free_words();
    int at = words_taken;

    if (at >= expected_type.size() || last_taken_type == 2'd0 || last_taken_type == 2'd1)
      return;
    if (seen_out_type === expected_type[at] && seen_out_data === expected_data[at])
      return;
    if (seen_out_type === 2'd0 && !expected_free[at]) begin
      for (int i = at; i + 1 < expected_type.size(); i++) begin
        if (expected_free[i] && expected_type[i] == 2'd0) begin
          rotate_words(at, i + 2 - at, i - at);
          return;
        end
        if (expected_free[i] || expected_type[i] == 2'd0 || expected_type[i] == 2'd3)
          return;
      end
    end else if (seen_out_type === 2'd1 && expected_free[at]) begin
      for (int i = at; i + 8 <= expected_type.size(); i++) begin
        if (!expected_free[i]) begin
          if (result_at(i))
            rotate_words(at, i + 8 - at, i - at);
          return;
        end
      end
    end
  endtask

  // A reply marked swap may go on either side of the result packet next to
  // it, because the model cannot place the two to the cycle. The reference
  // is put in the order seen, and every word is still compared.
  task automatic place_swapped_reply();
    int at = words_taken;

    if (at + 10 > expected_type.size())
      return;
    if (seen_out_type === expected_type[at] && seen_out_data === expected_data[at])
      return;
    if (expected_swap[at] && expected_swap[at + 1] && result_at(at + 2)) begin
      turn_words(at, 2);
    end else if (result_at(at) && expected_swap[at + 8] && expected_swap[at + 9]) begin
      turn_words(at, 8);
    end
  endtask

  function automatic string expected_text(input int at);
    if (expected_either[at])
      return $sformatf("%s or %04h", word_text(expected_type[at], expected_data[at]), expected_other[at]);
    return word_text(expected_type[at], expected_data[at]);
  endfunction

  task automatic take_word();
    bit first_value;
    bit other_value;
    string hint;

    place_swapped_reply();
    place_free_words();
    if (words_taken < expected_type.size() && expected_drops[words_taken]) begin
      expected_data[words_taken] += drops_unread;
      expected_drops[words_taken] = 1'b0;
      drops_unread = 0;
    end
    if (words_taken >= expected_type.size()) begin
      fail($sformatf("word %0d: expected none (the reference ends), seen %s", words_taken, word_text(seen_out_type, seen_out_data)));
    end else begin
      first_value = seen_out_data === expected_data[words_taken];
      other_value = 1'b0;
      if (expected_either[words_taken]) begin
        other_value = seen_out_data === expected_other[words_taken] && either_side != 1;
        first_value = first_value && either_side != 2;
      end
      hint = "";
      if (expected_either[words_taken] && either_side != 0)
        hint = either_side == 1 ? ", the first value as in the low half" : ", the other value as in the low half";
      if (seen_out_type !== expected_type[words_taken] || !(first_value || other_value))
        fail($sformatf("word %0d: expected %s (reference line %0d%s), seen %s", words_taken,
                       expected_text(words_taken), expected_line[words_taken], hint,
                       word_text(seen_out_type, seen_out_data)));
      if (seen_out_type == 2'd0 && expected_either[words_taken])
        either_side = first_value ? 1 : 2;
      else
        either_side = 0;
    end
    if (seen_out_type == 2'd2 && last_taken_type == 2'd1)
      results_ended++;
    if (seen_out_type == 2'd2 && last_taken_type == 2'd0)
      reply_ended = 1'b1;
    last_taken_type = seen_out_type;
    words_taken++;
    if (budget_active && budget_left > 0)
      budget_left--;
  endtask

  // The synchronizer asserts the engine's reset on the second rising edge
  // after rst_n falls. It releases it on the second edge after rst_n rises,
  // but not before the fourth after the fall, so a pulse that no edge sees
  // low or that one edge sees low resets the engine once, for one cycle.
  task automatic reset_fell();
    resets++;
    if (out_valid === 1'b1 && out_ready === 1'b0)
      resets_held++;
    fall_edge = rising_edges;
    first_reset_done = 1'b1;
    previous_checked = 1'b0;
    clear_reads();
  endtask

  task automatic reset_rose();
    release_edge = rising_edges + 2;
    if (release_edge < fall_edge + 4)
      release_edge = fall_edge + 4;
  endtask

  task automatic reset_ports_low(input string moment);
    if (in_ready !== 1'b0 || out_valid !== 1'b0)
      fail($sformatf("in_ready %b and out_valid %b while rst_n is low, %s", in_ready, out_valid, moment));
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
    reset_fell();
    rst_n = 1'b0;
    repeat (cycles) tick();
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    reset_rose();
  endtask

  // directive 11: rst_n low for less than a period, from A to B hundredths of
  // a period after a rising edge, such as 25 to 75 (between two edges) or 75
  // to 140 (across one). The bench sees the ports only on falling edges, so
  // they are also checked just after the fall and just before the rise.
  task automatic apply_reset_pulse(input int fall, input int rise);
    realtime start;
    int taken;

    if (fall <= 0 || fall >= 100 || rise <= fall || rise - fall >= 100
        || fall % 50 < 5 || fall % 50 > 45 || rise % 50 < 5 || rise % 50 > 45) begin
      fail($sformatf("%s line %0d: rst_n pulse from %0d to %0d hundredths of a period is not shorter than a period, or comes within 5 hundredths of a clock edge",
                     stimulus_path, stimulus_line, fall, rise));
      return;
    end
    drive_valid = 1'b0;
    @(posedge clk);
    start = $realtime;

    // A word taken at the falling edge before the fall would be lost, since
    // the pulse clears out_valid before the rising edge that moves it.
    taken = words_taken;
    for (int h = 50; h < fall; h += 100)
      tick();
    if (words_taken != taken)
      fail($sformatf("word %0d offered and out_ready high at the rising edge that the rst_n pulse cuts off", taken));

    #(start + fall * period_ns / 100.0 - $realtime);
    in_valid = 1'b0;
    reset_fell();
    rst_n = 1'b0;
    pulses++;
    #(period_ns / 100.0);
    reset_ports_low("just after it fell");
    for (int h = 50; h < rise; h += 100)
      if (h > fall)
        tick();
    #(start + rise * period_ns / 100.0 - $realtime);
    reset_ports_low("just before it rose");
    rst_n = 1'b1;
    reset_rose();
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

  // directive 8: A = 1 opens a read group, A = 0 closes it with at least B
  // of its reads dropped, A = 2 with at most B
  task automatic read_group(input int action, input int drops);
    if (action == 1) begin
      group_open = 1'b1;
      group_first = group_reads;
      group_held = 0;
      group_drops = 0;
      return;
    end
    group_open = 1'b0;
    $display("case %s: read group of %0d reads, %0d held, %0d dropped", case_name,
             group_reads - group_first, group_held, group_drops);
    if (action == 0 && group_drops < drops)
      fail($sformatf("%0d reads of the read group dropped, at least %0d expected", group_drops, drops));
    else if (action == 2 && group_drops > drops)
      fail($sformatf("%0d reads of the read group dropped, at most %0d allowed", group_drops, drops));
    else if (action != 0 && action != 2)
      fail($sformatf("%s line %0d: read group action %0d is not 0, 1 or 2", stimulus_path, stimulus_line, action));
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
    if (!$value$plusargs("reply_bound=%d", reply_bound))
      reply_bound = 14;
    if (!$value$plusargs("write_cycles=%d", write_cycles))
      write_cycles = 1;

    fork
      forever begin
        #(period_ns / 2.0);
        clk = 1'b1;
        rising_edges++;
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
        8: read_group(a, b);
        10: begin
          result_bound = a;
          result_marker = -1;
        end
        11: apply_reset_pulse(a, b);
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

    if (!finished && read_start.size() != 0)
      fail($sformatf("%0d reads never answered", read_start.size()));

    if (!finished) begin
      if (replies_checked > 0)
        $display("case %s: %0d read replies within %0d + H cycles (%0d held, %0d after a write), %0d reads dropped, least margin %0d, %0d replies swapped with a result",
                 case_name, replies_checked, reply_bound, replies_held, replies_shared, reads_dropped, least_margin, swaps_seen);
      if (replies_shared > 0)
        $display("case %s: least margin %0d after a write, within %0d + %0d + H cycles",
                 case_name, least_write_margin, reply_bound, write_cycles);
      if (window_used && window_words_at_last > 0)
        $display("FIGURE sample_cycles %0.2f", real'(window_last_cycle - window_first_cycle) / real'(window_words_at_last));
      $display("case %s: %0d resets (%0d shorter than a period), %0d with out_valid high and out_ready low as rst_n fell",
               case_name, resets, pulses, resets_held);
      $display("case %s: %0d egress words compared, %0d ingress words accepted, %0d cycles", case_name, words_taken, words_accepted, cycle);
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
