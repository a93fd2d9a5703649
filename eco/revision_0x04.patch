Revision trial: the ID revision at 0x04, in the RTL and the reference model.

--- a/rtl/iq_regs.sv
+++ b/rtl/iq_regs.sv
@@ -37,7 +37,7 @@
   localparam logic [7:0] ADDR_PROTO_ERR = 8'h07;
 
   // revision bits, each tied in layout by a pair of tie cells so that metal alone can change it
-  localparam logic [7:0] REVISION = 8'h03;
+  localparam logic [7:0] REVISION = 8'h04;
   logic [7:0] id_revision;
 
   iq_revision #(.VALUE(REVISION)) u_revision (.value(id_revision));
--- a/tb/iq_ref_model.sv
+++ b/tb/iq_ref_model.sv
@@ -242,7 +242,7 @@
 
   function automatic logic [31:0] register_value(input logic [7:0] addr);
     case (addr)
-      8'h00: return {16'h4d51, 8'h03, 8'(ENTRIES)};
+      8'h00: return {16'h4d51, 8'h04, 8'(ENTRIES)};
       8'h01: return {16'h0, throttle};
       8'h02: return {8'h0, 8'(tail - head), tail, head};
       8'h03: return {25'h0, entry_sel};
