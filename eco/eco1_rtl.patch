--- a/rtl/iq_regs.sv
+++ b/rtl/iq_regs.sv
@@ -105,7 +105,7 @@
 
   always_comb begin
     case (addr_q)
-      ADDR_ID:          read_value = {16'h4D51, 8'h01, 8'(ENTRIES)};
+      ADDR_ID:          read_value = {16'h4D51, 8'h02, 8'(ENTRIES)};
       ADDR_THROTTLE:    read_value = {16'd0, throttle_q};
       ADDR_OCCUPANCY:   read_value = {8'd0, occupancy, tail, head};
       ADDR_ENTRY_SEL:   read_value = {25'd0, entry_sel_q};
@@ -154,19 +154,27 @@
   endfunction
 
   // throttle, decided a cycle ahead from the next phase and the next throttle value
+  // Each bank's window starts four cycles after the one before, so that equal throttles do not stop
+  // every bank in the same cycles.
   logic [15:0] throttle_next;
   logic [3:0]  phase_next;
+  logic [BANKS-1:0][3:0] bank_phase;
   logic [BANKS-1:0] allow_q;
 
   assign throttle_next = write_throttle ? wdata_q : throttle_q;
   assign phase_next = phase_q + 4'd1;
 
+  always_comb begin
+    for (int bank = 0; bank < BANKS; bank++)
+      bank_phase[bank] = phase_next - 4'(4 * bank);
+  end
+
   always_ff @(posedge clk) begin
     if (reset)
       allow_q <= '1;
     else
       for (int bank = 0; bank < BANKS; bank++)
-        allow_q[bank] <= throttle_next[4*bank +: 4] == 4'd0 || phase_next < throttle_next[4*bank +: 4];
+        allow_q[bank] <= throttle_next[4*bank +: 4] == 4'd0 || bank_phase[bank] < throttle_next[4*bank +: 4];
   end
 
   assign grant_allow = allow_q;
