ECO 2 reference model: ISSUE_HOLD at 0x08 with its reads, writes, reset and hold of each bank's grants, and the ID revision 0x04.

--- a/tb/iq_ref_model.sv
+++ b/tb/iq_ref_model.sv
@@ -86,6 +86,7 @@
 
   // registers
   logic [15:0] throttle;
+  logic [3:0]  hold;
   logic [6:0]  entry_sel;
   logic [1:0]  status;
   logic [15:0] parity_count;
@@ -115,6 +116,8 @@
   int     last_bcast [256];
   longint stat_back_to_back;
   longint stat_full_low_bank_grants;
+  longint stat_hold_blocked;
+  longint stat_hold_freed;
   logic   mp_active_last;
   logic [127:0] seen_head_distance;
   logic [127:0] seen_tail_distance;
@@ -242,7 +245,7 @@
 
   function automatic logic [31:0] register_value(input logic [7:0] addr);
     case (addr)
-      8'h00: return {16'h4d51, 8'h03, 8'(ENTRIES)};
+      8'h00: return {16'h4d51, 8'h04, 8'(ENTRIES)};
       8'h01: return {16'h0, throttle};
       8'h02: return {8'h0, 8'(tail - head), tail, head};
       8'h03: return {25'h0, entry_sel};
@@ -250,6 +253,7 @@
       8'h05: return {30'h0, status};
       8'h06: return {16'h0, parity_count};
       8'h07: return {16'h0, proto_count};
+      8'h08: return {28'h0, hold};
       default: return 32'h0;
     endcase
   endfunction
@@ -347,6 +351,7 @@
       stage_read[b] = '0;
     end
     throttle = '0;
+    hold = '0;
     entry_sel = '0;
     status = '0;
     parity_count = '0;
@@ -386,6 +391,8 @@
     end
     stat_back_to_back = 0;
     stat_full_low_bank_grants = 0;
+    stat_hold_blocked = 0;
+    stat_hold_freed = 0;
     mp_active_last = 1'b0;
     seen_head_distance = '0;
     seen_tail_distance = '0;
@@ -433,6 +440,7 @@
       stage_read[b].valid = 1'b0;
     end
     throttle = '0;
+    hold = '0;
     entry_sel = '0;
     status = '0;
     parity_count = '0;
@@ -554,6 +562,10 @@
           end
         end
       end
+      if (new_grant[b].valid && hold[b]) begin
+        new_grant[b] = '0;
+        stat_hold_blocked++;
+      end
       if (new_grant[b].valid && 8'(new_grant[b].id - h0) >= occ0) begin
         fail_model($sformatf("bank %0d granted entry %h outside the queue", b, new_grant[b].id));
       end
@@ -713,7 +725,11 @@
     end
     if (mp_active) begin
       for (int k = 0; k < int'(8'(t0 - new_tail)); k++) begin
-        ent_valid[7'(new_tail + 8'(k))] = 1'b0;
+        idx = int'(7'(new_tail + 8'(k)));
+        if (hold[idx % 4] && ent_valid[idx] && !ent_issued[idx]) begin
+          stat_hold_freed++;
+        end
+        ent_valid[idx] = 1'b0;
       end
     end
 
@@ -788,6 +804,7 @@
             8'h05: status = status & ~rp_wdata[1:0];
             8'h06: clear_parity = 1'b1;
             8'h07: clear_proto = 1'b1;
+            8'h08: hold = rp_wdata[3:0];
             default: ;
           endcase
           if (((rp_addr == 8'h05 && rp_wdata[0]) || rp_addr == 8'h06) && parity_errs > 0) begin
