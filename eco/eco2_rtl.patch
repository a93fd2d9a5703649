ECO 2: ISSUE_HOLD at 0x08 holds each bank's grants from the cycle after the write, and the ID revision is 0x04.

--- a/rtl/iq_regs.sv
+++ b/rtl/iq_regs.sv
@@ -35,9 +35,10 @@
   localparam logic [7:0] ADDR_STATUS = 8'h05;
   localparam logic [7:0] ADDR_PARITY_ERR = 8'h06;
   localparam logic [7:0] ADDR_PROTO_ERR = 8'h07;
+  localparam logic [7:0] ADDR_ISSUE_HOLD = 8'h08;
 
   // revision bits, each tied in layout by a pair of tie cells so that metal alone can change it
-  localparam logic [7:0] REVISION = 8'h03;
+  localparam logic [7:0] REVISION = 8'h04;
   logic [7:0] id_revision;
 
   iq_revision #(.VALUE(REVISION)) u_revision (.value(id_revision));
@@ -84,6 +85,7 @@
   logic [15:0] parity_count_q;
   logic [15:0] proto_count_q;
   logic [3:0]  phase_q;
+  logic [BANKS-1:0] hold_q;
 
   // entry state
   logic [1:0]  sel_bank;
@@ -119,6 +121,7 @@
       ADDR_STATUS:      read_value = {30'd0, status_q};
       ADDR_PARITY_ERR:  read_value = {16'd0, parity_count_q};
       ADDR_PROTO_ERR:   read_value = {16'd0, proto_count_q};
+      ADDR_ISSUE_HOLD:  read_value = {28'd0, hold_q};
       default:          read_value = '0;
     endcase
   end
@@ -134,6 +137,7 @@
   logic       write_status;
   logic       clear_parity;
   logic       clear_proto;
+  logic       write_hold;
   logic [2:0] parity_errors;
   logic [2:0] proto_errors;
   logic [1:0] status_set;
@@ -143,6 +147,7 @@
   assign write_status = perform && write_q && addr_q == ADDR_STATUS;
   assign clear_parity = perform && write_q && addr_q == ADDR_PARITY_ERR;
   assign clear_proto = perform && write_q && addr_q == ADDR_PROTO_ERR;
+  assign write_hold = perform && write_q && addr_q == ADDR_ISSUE_HOLD;
 
   always_comb begin
     parity_errors = '0;
@@ -159,15 +164,17 @@
     return sum[16] ? 16'hFFFF : sum[15:0];
   endfunction
 
-  // throttle, decided a cycle ahead from the next phase and the next throttle value
+  // throttle and hold, decided a cycle ahead from the next phase and the next register values
   // each bank's window starts four cycles after the one before, so that equal throttles do not stop
   // every bank in the same cycles.
   logic [15:0] throttle_next;
   logic [3:0]  phase_next;
   logic [BANKS-1:0][3:0] bank_phase;
   logic [BANKS-1:0] allow_q;
+  logic [BANKS-1:0] hold_next;
 
   assign throttle_next = write_throttle ? wdata_q : throttle_q;
+  assign hold_next = write_hold ? wdata_q[BANKS-1:0] : hold_q;
   assign phase_next = phase_q + 4'd1;
 
   always_comb begin
@@ -180,7 +187,8 @@
       allow_q <= '1;
     else
       for (int bank = 0; bank < BANKS; bank++)
-        allow_q[bank] <= throttle_next[4*bank +: 4] == 4'd0 || bank_phase[bank] < throttle_next[4*bank +: 4];
+        allow_q[bank] <= !hold_next[bank]
+                         && (throttle_next[4*bank +: 4] == 4'd0 || bank_phase[bank] < throttle_next[4*bank +: 4]);
   end
 
   assign grant_allow = allow_q;
@@ -193,6 +201,7 @@
       parity_count_q <= '0;
       proto_count_q <= '0;
       phase_q <= '0;
+      hold_q <= '0;
     end else begin
       throttle_q <= throttle_next;
       if (write_entry_sel)
@@ -204,6 +213,7 @@
       parity_count_q <= count_up(clear_parity ? 16'd0 : parity_count_q, parity_errors);
       proto_count_q <= count_up(clear_proto ? 16'd0 : proto_count_q, proto_errors);
       phase_q <= phase_next;
+      hold_q <= hold_next;
     end
   end
 
