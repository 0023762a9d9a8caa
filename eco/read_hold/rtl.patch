--- a/rtl/top/acq_packet_decode.sv
+++ b/rtl/top/acq_packet_decode.sv
@@ -2,7 +2,9 @@
 // Header words open a register read or write, and a write takes its two data
 // words low half first. Words that cannot be placed are counted, and data
 // words are then dropped until the next header. A read that finds the
-// previous reply still waiting is dropped and counted.
+// previous reply still waiting is held and issued once that reply has been
+// taken; a read that finds a reply waiting and a read held is dropped and
+// counted.
 module acq_packet_decode
   import acq_pkg::*;
 (
@@ -54,6 +56,13 @@
   logic        drop_read;
   logic [1:0]  bad_next;
 
+  logic        held_valid;
+  logic [9:0]  held_addr;
+  logic        write_done;
+  logic        issue_held;
+  logic        hold_read;
+  logic [9:0]  read_addr;
+
   assign is_header = word_valid && (word_type == IN_HEADER);
   assign is_data = word_valid && (word_type == IN_DATA);
   assign header_read = word_data[15];
@@ -85,12 +94,18 @@
   // a reply still on its way also counts as waiting
   assign busy = read_busy || reg_read;
 
+  // A held read goes once the reply ahead has been taken, a cycle later when a
+  // write needs the address register in that cycle.
+  assign write_done = is_data && (expect_state == WAIT_HIGH);
+  assign issue_held = held_valid && !busy && !write_done;
+
   // packet framing
   always_comb begin
     expect_next = expect_state;
-    issue_read = 1'b0;
+    issue_read = issue_held;
     issue_write = 1'b0;
     drop_read = 1'b0;
+    hold_read = 1'b0;
     bad_next = 2'd0;
 
     if (is_header) begin
@@ -101,8 +116,13 @@
       if (header_reserved || !addr_in_map) begin
         bad_next = bad_next + 2'd1;
       end else if (header_read) begin
-        issue_read = !busy;
-        drop_read = busy;
+        if (!busy && !held_valid) begin
+          issue_read = 1'b1;
+        end else if (!held_valid || issue_held) begin
+          hold_read = 1'b1;
+        end else begin
+          drop_read = 1'b1;
+        end
       end else if (addr_read_only) begin
         bad_next = bad_next + 2'd1;
       end else begin
@@ -135,6 +155,7 @@
       reg_read <= 1'b0;
       bad_words <= 2'd0;
       read_drop <= 1'b0;
+      held_valid <= 1'b0;
     end else begin
       expect_state <= expect_next;
       sample_valid <= word_valid && (word_type == IN_SAMPLE);
@@ -143,6 +164,7 @@
       reg_read <= issue_read;
       bad_words <= bad_next;
       read_drop <= drop_read;
+      held_valid <= hold_read || (held_valid && !issue_held);
     end
   end
 
@@ -177,12 +199,21 @@
     low_half <= word_data;
   end
 
+  // held read
+  always_ff @(posedge clk) begin
+    if (hold_read) begin
+      held_addr <= header_addr;
+    end
+  end
+
+  assign read_addr = issue_held ? held_addr : header_addr;
+
   // decoded word
   always_ff @(posedge clk) begin
     sample_data <= word_data;
     reg_wdata <= {word_data, low_half};
     if (issue_read) begin
-      reg_addr <= header_addr;
+      reg_addr <= read_addr;
     end else begin
       reg_addr <= write_addr;
     end
