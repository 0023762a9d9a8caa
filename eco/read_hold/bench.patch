diff -ruN a/tb/hackberry_acq_tb.sv b/tb/hackberry_acq_tb.sv
--- a/tb/hackberry_acq_tb.sv	2026-12-23 07:33:03.266428719 +0000
+++ b/tb/hackberry_acq_tb.sv	2026-12-23 07:55:31.019728619 +0000
@@ -54,6 +54,7 @@
   logic [1:0] expected_type [$];
   logic [15:0] expected_data [$];
   int expected_line [$];
+  bit expected_swap [$];
 
   // ingress drive for the next rising edge
   logic drive_valid = 1'b0;
@@ -72,6 +73,23 @@
   int budget_left = 0;
   logic [15:0] lfsr = 16'hACE1;
 
+  // Read replies in flight, oldest first. A read's bound runs from its
+  // header's edge, or for a held read from the edge at which the reply ahead
+  // was taken (read_start -1 until then).
+  int reply_bound = 14;
+  int read_start [$];
+  int read_low [$];
+  bit read_shared [$];
+  int write_words = 0;
+  bit write_done = 1'b0;
+  bit reply_ended = 1'b0;
+  int replies_checked = 0;
+  int replies_held = 0;
+  int replies_shared = 0;
+  int reads_dropped = 0;
+  int least_margin = 1000000;
+  int swaps_seen = 0;
+
   // outputs sampled for the coming rising edge
   logic seen_in_ready;
   logic seen_out_valid;
@@ -124,6 +142,8 @@
     string line;
     logic [31:0] kind;
     logic [31:0] data;
+    string flag;
+    bit swap;
 
     file = $fopen(path, "r");
     if (file == 0) begin
@@ -138,13 +158,16 @@
       fields = $sscanf(line, "%h %h", kind, data);
       if (fields <= 0)
         continue;
-      if (fields != 2 || kind > 3 || data > 32'hFFFF) begin
+      flag = "";
+      swap = $sscanf(line, "%h %h %s", kind, data, flag) == 3;
+      if (fields != 2 || (swap && flag != "swap") || kind > 3 || data > 32'hFFFF) begin
         fail($sformatf("%s line %0d cannot be read: %s", path, line_number, line));
         return;
       end
       expected_type.push_back(kind[1:0]);
       expected_data.push_back(data[15:0]);
       expected_line.push_back(line_number);
+      expected_swap.push_back(swap);
     end
     $fclose(file);
   endtask
@@ -202,10 +225,92 @@
     previous_ready = out_ready;
 
     accepted_now = in_valid && seen_in_ready === 1'b1;
+    reply_ended = 1'b0;
     if (accepted_now)
       count_accepted();
     if (seen_out_valid === 1'b1 && out_ready)
       take_word();
+    if (rst_n === 1'b1)
+      track_reads();
+    else
+      clear_reads();
+  endtask
+
+  function automatic bit in_map(input logic [9:0] address);
+    return address <= 10'h008 || (address >= 10'h010 && address <= 10'h018)
+        || (address >= 10'h020 && address <= 10'h03F) || (address >= 10'h100 && address <= 10'h2FF);
+  endfunction
+
+  function automatic bit read_only(input logic [9:0] address);
+    return address == 10'h000 || address == 10'h002 || address == 10'h008
+        || (address >= 10'h020 && address <= 10'h03F);
+  endfunction
+
+  task automatic clear_reads();
+    read_start.delete();
+    read_low.delete();
+    read_shared.delete();
+    write_words = 0;
+  endtask
+
+  // reply time bound
+  task automatic track_reads();
+    int elapsed;
+    int allowed;
+    string shared_text;
+
+    write_done = 1'b0;
+    if (accepted_now && in_type == 2'd2 && write_words > 0) begin
+      write_done = (write_words == 2);
+      write_words = (write_words == 1) ? 2 : 0;
+    end
+
+    for (int i = 0; i < read_start.size(); i++)
+      if (read_start[i] >= 0 && read_start[i] < cycle && !out_ready)
+        read_low[i]++;
+
+    if (reply_ended) begin
+      if (read_start.size() == 0 || read_start[0] < 0) begin
+        fail("read reply with no read outstanding");
+        return;
+      end
+      elapsed = cycle - read_start[0];
+      allowed = reply_bound + read_low[0] + read_shared[0];
+      if (elapsed > allowed) begin
+        shared_text = read_shared[0] ? " + 1 for a write" : "";
+        fail($sformatf("read reply taken %0d cycles after cycle %0d, allowed %0d + %0d with out_ready low%s",
+                       elapsed, read_start[0], reply_bound, read_low[0], shared_text));
+      end
+      if (allowed - elapsed < least_margin)
+        least_margin = allowed - elapsed;
+      replies_checked++;
+      void'(read_start.pop_front());
+      void'(read_low.pop_front());
+      void'(read_shared.pop_front());
+      if (read_start.size() > 0) begin
+        read_start[0] = cycle;
+        read_shared[0] = write_done;
+        replies_held++;
+        if (write_done)
+          replies_shared++;
+      end
+    end
+
+    if (accepted_now && in_type == 2'd1) begin
+      write_words = 0;
+      if (in_data[14:10] == 5'd0 && in_map(in_data[9:0])) begin
+        if (!in_data[15]) begin
+          if (!read_only(in_data[9:0]))
+            write_words = 1;
+        end else if (read_start.size() == 2) begin
+          reads_dropped++;
+        end else begin
+          read_start.push_back(read_start.size() == 0 ? cycle : -1);
+          read_low.push_back(0);
+          read_shared.push_back(1'b0);
+        end
+      end
+    end
   endtask
 
   task automatic check_link();
@@ -277,7 +382,55 @@
     end
   endtask
 
+  function automatic bit result_at(input int first);
+    if (first < 0 || first + 8 > expected_type.size())
+      return 1'b0;
+    for (int i = 0; i < 7; i++)
+      if (expected_type[first + i] != 2'd1)
+        return 1'b0;
+    return expected_type[first + 7] == 2'd2;
+  endfunction
+
+  // Turns the ten reference words from first on by shift places, so that
+  // a reply and the result packet next to it change sides.
+  task automatic turn_words(input int first, input int shift);
+    logic [1:0] kinds [10];
+    logic [15:0] values [10];
+    int lines [10];
+
+    for (int i = 0; i < 10; i++) begin
+      kinds[i] = expected_type[first + (i + shift) % 10];
+      values[i] = expected_data[first + (i + shift) % 10];
+      lines[i] = expected_line[first + (i + shift) % 10];
+    end
+    for (int i = 0; i < 10; i++) begin
+      expected_type[first + i] = kinds[i];
+      expected_data[first + i] = values[i];
+      expected_line[first + i] = lines[i];
+      expected_swap[first + i] = 1'b0;
+    end
+    swaps_seen++;
+  endtask
+
+  // A reply marked swap may go on either side of the result packet next to
+  // it, because the model cannot place the two to the cycle. The reference
+  // is put in the order seen, and every word is still compared.
+  task automatic place_swapped_reply();
+    int at = words_taken;
+
+    if (at + 10 > expected_type.size())
+      return;
+    if (seen_out_type === expected_type[at] && seen_out_data === expected_data[at])
+      return;
+    if (expected_swap[at] && expected_swap[at + 1] && result_at(at + 2)) begin
+      turn_words(at, 2);
+    end else if (result_at(at) && expected_swap[at + 8] && expected_swap[at + 9]) begin
+      turn_words(at, 8);
+    end
+  endtask
+
   task automatic take_word();
+    place_swapped_reply();
     if (words_taken >= expected_type.size())
       fail($sformatf("word %0d: expected none (the reference ends), seen %s", words_taken, word_text(seen_out_type, seen_out_data)));
     else if (seen_out_type !== expected_type[words_taken] || seen_out_data !== expected_data[words_taken])
@@ -286,6 +439,8 @@
                      word_text(seen_out_type, seen_out_data)));
     if (seen_out_type == 2'd2 && last_taken_type == 2'd1)
       results_ended++;
+    if (seen_out_type == 2'd2 && last_taken_type == 2'd0)
+      reply_ended = 1'b1;
     last_taken_type = seen_out_type;
     words_taken++;
     if (budget_active && budget_left > 0)
@@ -372,6 +527,8 @@
       fail("no +case=NAME given");
     if (!$value$plusargs("case_dir=%s", case_dir))
       case_dir = "tests/cases";
+    if (!$value$plusargs("reply_bound=%d", reply_bound))
+      reply_bound = 14;
 
     fork
       forever begin
@@ -457,7 +614,13 @@
         fail($sformatf("word %0d: expected none, seen %s offered after the last reference word", words_taken, word_text(seen_out_type, seen_out_data)));
     end
 
+    if (!finished && read_start.size() != 0)
+      fail($sformatf("%0d reads never answered", read_start.size()));
+
     if (!finished) begin
+      if (replies_checked > 0)
+        $display("case %s: %0d read replies within %0d + H cycles (%0d held, %0d after a write), %0d reads dropped, least margin %0d, %0d replies swapped with a result",
+                 case_name, replies_checked, reply_bound, replies_held, replies_shared, reads_dropped, least_margin, swaps_seen);
       if (window_used && window_words_at_last > 0)
         $display("FIGURE sample_cycles %0.2f", real'(window_last_cycle - window_first_cycle) / real'(window_words_at_last));
       $display("case %s: %0d egress words compared, %0d ingress words accepted, %0d cycles", case_name, words_taken, words_accepted, cycle);
