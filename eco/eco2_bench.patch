ECO 2 testbench: hold runs for ISSUE_HOLD at the ports, ID revision 0x04, and ISSUE_HOLD written only by the runs that ask for it.

--- a/tb/motala_iq_tb.sv
+++ b/tb/motala_iq_tb.sv
@@ -3,6 +3,7 @@
 module motala_iq_tb;
 
   localparam int ENTRIES = 128;
+  localparam logic [31:0] ID_VALUE = 32'h4d510480;
   localparam int RECORDS = 16384;
   localparam int CONST_TAGS = 16;
 
@@ -310,6 +311,19 @@
   longint      window_closed_checks;
   int          window_periods;
 
+  // ISSUE_HOLD as the bench tracks it, by grant cycle
+  int          hold_mode;
+  logic [3:0]  bank_hold;
+  bit          bank_hold_pending;
+  logic [3:0]  bank_hold_pending_value;
+  int          bank_hold_pending_from;
+  logic [3:0]  window_ring_hold [256];
+  logic [3:0]  grant_ring       [256];
+  bit          reset_access_hold;
+  int          reset_first_cycle;
+  longint      hold_stop_checks;
+  int          hold_writes;
+
   function automatic longint unsigned rnd64();
     rng_state = rng_state ^ (rng_state >> 12);
     rng_state = rng_state ^ (rng_state << 25);
@@ -378,8 +392,8 @@
 
   task automatic fail(input string text);
     $display("BENCH FAIL cycle %0d test %s: %s", cycle, test_name, text);
-    $display("state: head %h tail %h credits %0d phase %0d throttle %h internal reset %0d (rst_n of the cycle before)",
-             model.head, model.tail, model.credits, model.phase, model.throttle, !rst_q);
+    $display("state: head %h tail %h credits %0d phase %0d throttle %h hold %h internal reset %0d (rst_n of the cycle before)",
+             model.head, model.tail, model.credits, model.phase, model.throttle, model.hold, !rst_q);
     print_summary();
     $error("%s", text);
     $finish;
@@ -986,6 +1000,9 @@
     write = chance(40);
     data = 32'(rnd64());
     op = rnd(16);
+    if (hold_mode == 1 && chance(15)) begin
+      op = 10;
+    end
     if (chance(p_reg_errors)) begin
       op = 7 + rnd(3);
       write = chance(50);
@@ -1018,7 +1035,16 @@
       7: addr = 8'h05;
       8: addr = 8'h06;
       9: addr = 8'h07;
-      10: addr = 8'(8 + rnd(248));
+      10: begin
+        addr = 8'(8 + rnd(248));
+        if (hold_mode == 1 && chance(60)) begin
+          addr = 8'h08;
+          data[3:0] = chance(50) ? 4'd0 : 4'(rnd(16));
+        end
+        if (addr == 8'h08 && hold_mode == 0) begin
+          write = 1'b0;
+        end
+      end
       11: begin
         addr = chance(50) ? 8'h00 : (chance(50) ? 8'h02 : 8'h04);
         write = 1'b1;
@@ -1078,6 +1104,12 @@
       window_pending_value = data[15:0];
       window_pending_from = cycle + 2;
     end
+    if (write && addr == 8'h08) begin
+      bank_hold_pending = 1'b1;
+      bank_hold_pending_value = data[3:0];
+      bank_hold_pending_from = cycle + 2;
+      hold_writes++;
+    end
   endtask
 
   // a grant of cycle g is on is<b> in cycle g+3, so the grants of cycle g are judged three cycles later
@@ -1092,21 +1124,42 @@
       window_throttle = '0;
       window_pending = 1'b0;
       window_wake = -1;
-    end else if (window_pending && cycle >= window_pending_from) begin
-      window_throttle = window_pending_value;
-      window_pending = 1'b0;
+      bank_hold = '0;
+      bank_hold_pending = 1'b0;
+    end else begin
+      if (window_pending && cycle >= window_pending_from) begin
+        window_throttle = window_pending_value;
+        window_pending = 1'b0;
+      end
+      if (bank_hold_pending && cycle >= bank_hold_pending_from) begin
+        bank_hold = bank_hold_pending_value;
+        bank_hold_pending = 1'b0;
+      end
     end
     r = cycle % 256;
     window_ring_throttle[r] = window_throttle;
     window_ring_phase[r] = 4'(cycle - window_origin);
+    window_ring_hold[r] = bank_hold;
     g = cycle - 3;
+    r = g % 256;
+
+    // a held bank issues nothing that it granted while held, in every run
+    grant_ring[r] = dut_is_valid;
+    for (int b = 0; b < lanes; b++) begin
+      if (g >= 0 && window_ring_hold[r][b]) begin
+        hold_stop_checks++;
+        if (dut_is_valid[b] !== 1'b0) begin
+          fail($sformatf("bank %0d issued a uop granted in cycle %0d, while ISSUE_HOLD %h held it", b, g, window_ring_hold[r]));
+        end
+      end
+    end
+
     if (!window_on || g < window_check_from) begin
       return;
     end
-    r = g % 256;
     for (int b = 0; b < lanes; b++) begin
       limit = window_ring_throttle[r][4*b +: 4];
-      open = limit == 4'd0 || 4'(window_ring_phase[r] - 4'(4 * b)) < limit;
+      open = !window_ring_hold[r][b] && (limit == 4'd0 || 4'(window_ring_phase[r] - 4'(4 * b)) < limit);
       // a full queue holds ENTRIES/4 ready uops in each bank from the wake, and rename sends no more
       busy = window_wake >= 0 && g >= window_wake && window_grants[b] < ENTRIES / 4;
       window_ring_granted[r][b] = dut_is_valid[b] === 1'b1;
@@ -1117,7 +1170,7 @@
                        b, g, window_ring_phase[r], window_ring_throttle[r]));
       end
       if (dut_is_valid[b] !== 1'b1 && open && busy) begin
-        fail($sformatf("bank %0d granted nothing in cycle %0d at phase %0d, inside its window under THROTTLE %h, while it held ready uops",
+        fail($sformatf("bank %0d granted nothing in cycle %0d at phase %0d, inside its window under THROTTLE %h and not held, while it held ready uops",
                        b, g, window_ring_phase[r], window_ring_throttle[r]));
       end
       if (!open) begin
@@ -1220,6 +1273,10 @@
     rename_enable = 1'b0;
     branch_enable = 1'b0;
     release_all();
+    hold_mode = 0;
+    if (bank_hold != 4'd0 || (bank_hold_pending && bank_hold_pending_value != 4'd0)) begin
+      hold_release_now();
+    end
     start = cycle;
     while (!queue_idle() || master_state != 0 || cycle <= rename_drop_until) begin
       tick();
@@ -1294,6 +1351,7 @@
     p_reg = 20;
     throttle_mode = 0;
     p_reg_errors = 0;
+    hold_mode = 0;
   endtask
 
   task automatic randomize_knobs(input bit allow_nocredit);
@@ -1406,7 +1464,7 @@
     int expected [4];
 
     // register map after reset
-    expect_read(8'h00, 32'h4d510380);
+    expect_read(8'h00, ID_VALUE);
     for (int a = 1; a < 8; a++) begin
       expect_read(8'(a), 32'h0);
     end
@@ -1421,8 +1479,8 @@
     reg_access(1'b1, 8'h03, 32'hffffff85, value);
     expect_read(8'h03, 32'h00000005);
     reg_access(1'b1, 8'h00, 32'hdeadbeef, value);
-    if (value !== 32'h4d510380) fail("write to ID did not return ID");
-    expect_read(8'h00, 32'h4d510380);
+    if (value !== ID_VALUE) fail("write to ID did not return ID");
+    expect_read(8'h00, ID_VALUE);
     reg_access(1'b1, 8'h02, 32'hffffffff, value);
     expect_read(8'h02, 32'h0);
     reg_access(1'b1, 8'h44, 32'h12345678, value);
@@ -1569,6 +1627,7 @@
     $display("FIGURE issue_per_cycle %0.2f", issue_rate);
     $display("FIGURE dispatch_per_cycle %0.2f", dispatch_rate);
     $display("FIGURE cycles %0d", window);
+    expect_read(8'h08, 32'h0);
     if (issued < 4 * window || dispatched < 4 * window) begin
       fail($sformatf("sustained workload below four a cycle: %0d issues and %0d dispatches in %0d cycles",
                      issued, dispatched, window));
@@ -2039,10 +2098,11 @@
     rename_force_nocredit = 1'b1;
     nocredit_before = int'(lanes_nocredit);
     reg_queue_write.push_back(!request_first);
-    reg_queue_addr.push_back(request_first ? 8'h00 : 8'h01);
-    reg_queue_data.push_back(32'h00003210);
+    reg_queue_addr.push_back(reset_access_hold ? 8'h08 : request_first ? 8'h00 : 8'h01);
+    reg_queue_data.push_back(reset_access_hold ? 32'hffff321a : 32'h00003210);
     tick();
     first = cycle;
+    reset_first_cycle = first;
     lanes = int'(lanes_nocredit) - nocredit_before;
     checks++;
     if (dut_cr_count !== 8'(ENTRIES)) begin
@@ -2057,7 +2117,11 @@
     if (dut_rp_ack !== 1'b1) begin
       fail("register request of the first cycle after reset not acknowledged two cycles later");
     end
-    if (request_first && dut_rp_rdata !== 32'h4d510380) begin
+    if (reset_access_hold && dut_rp_rdata !== 32'h0) begin
+      fail($sformatf("ISSUE_HOLD %s in the first cycle after reset returned %0h, expected its reset value 0",
+                     request_first ? "read" : "write", dut_rp_rdata));
+    end
+    if (!reset_access_hold && request_first && dut_rp_rdata !== ID_VALUE) begin
       fail("ID read in the first cycle after reset returned a wrong value");
     end
     enable = reg_enable;
@@ -2065,7 +2129,7 @@
     expect_read(8'h07, 32'(lanes));
     expect_read(8'h05, 32'h2);
     if (!request_first) begin
-      expect_read(8'h01, 32'h3210);
+      expect_read(reset_access_hold ? 8'h08 : 8'h01, reset_access_hold ? 32'ha : 32'h3210);
     end
     reg_access(1'b1, 8'h05, 32'h3, value);
     reg_access(1'b1, 8'h07, 32'h0, value);
@@ -2160,22 +2224,24 @@
     bit now;
     bit earlier;
     bit equal;
+    logic [3:0] held;
     while (cycle < first + 18) begin
       tick();
     end
     if (cycle - first > 200 || window_ring_phase[first % 256] != 4'd0) begin
       fail($sformatf("bench: period from cycle %0d is out of the record or not at phase 0", first));
     end
-    equal = throttle == {4{throttle[3:0]}};
+    held = window_ring_hold[first % 256];
+    equal = throttle == {4{throttle[3:0]}} && held == 4'd0;
     for (int b = 0; b < lanes; b++) begin
-      limit = int'(throttle[4*b +: 4]);
+      limit = held[b] ? -1 : int'(throttle[4*b +: 4]);
       count = 0;
       start = -1;
       for (int p = 0; p < 16; p++) begin
         r = (first + p) % 256;
-        if (window_ring_throttle[r] !== throttle || !window_ring_busy[r][b]) begin
-          fail($sformatf("bench: in cycle %0d THROTTLE is %h, not %h, or bank %0d has no ready uop",
-                         first + p, window_ring_throttle[r], throttle, b));
+        if (window_ring_throttle[r] !== throttle || window_ring_hold[r] !== held || !window_ring_busy[r][b]) begin
+          fail($sformatf("bench: in cycle %0d THROTTLE is %h, not %h, ISSUE_HOLD %h, not %h, or bank %0d has no ready uop",
+                         first + p, window_ring_throttle[r], throttle, window_ring_hold[r], held, b));
         end
         now = window_ring_granted[r][b];
         earlier = window_ring_granted[(first + (p + 15) % 16) % 256][b];
@@ -2188,15 +2254,15 @@
         end
       end
       starts[b] = start;
-      expected = (limit == 0) ? 16 : limit;
+      expected = (limit == 0) ? 16 : (limit < 0) ? 0 : limit;
       checks++;
       if (count != expected) begin
-        fail($sformatf("bank %0d granted in %0d of the 16 cycles from %0d under THROTTLE %h, expected %0d",
-                       b, count, first, throttle, expected));
+        fail($sformatf("bank %0d granted in %0d of the 16 cycles from %0d under THROTTLE %h and ISSUE_HOLD %h, expected %0d",
+                       b, count, first, throttle, held, expected));
       end
-      if (start != ((limit == 0) ? -1 : 4 * b)) begin
-        fail($sformatf("bank %0d window opened at phase %0d under THROTTLE %h, expected phase %0d",
-                       b, start, throttle, 4 * b));
+      if (start != ((limit <= 0) ? -1 : 4 * b)) begin
+        fail($sformatf("bank %0d window opened at phase %0d under THROTTLE %h and ISSUE_HOLD %h, expected phase %0d",
+                       b, start, throttle, held, (limit <= 0) ? -1 : 4 * b));
       end
     end
     if (equal && throttle[3:0] != 4'd0) begin
@@ -2211,14 +2277,14 @@
     if (throttle == 16'h4444) begin
       for (int p = 0; p < 16; p++) begin
         checks++;
-        if (window_ring_granted[(first + p) % 256] != 4'(1 << (p / 4))) begin
-          fail($sformatf("under THROTTLE 4444 phase %0d granted in banks %b, expected bank %0d alone",
-                         p, window_ring_granted[(first + p) % 256], p / 4));
+        if (window_ring_granted[(first + p) % 256] != (4'(1 << (p / 4)) & ~held)) begin
+          fail($sformatf("under THROTTLE 4444 and ISSUE_HOLD %h phase %0d granted in banks %b, expected %b",
+                         held, p, window_ring_granted[(first + p) % 256], 4'(1 << (p / 4)) & ~held));
         end
       end
     end
-    $display("SUMMARY THROTTLE %h from cycle %0d: windows open at phases %0d %0d %0d %0d", throttle, first,
-             starts[0], starts[1], starts[2], starts[3]);
+    $display("SUMMARY THROTTLE %h ISSUE_HOLD %h from cycle %0d: windows open at phases %0d %0d %0d %0d", throttle, held,
+             first, starts[0], starts[1], starts[2], starts[3]);
     window_periods++;
   endtask
 
@@ -2279,14 +2345,381 @@
     window_pair(16'h4444, 1, 16'h4444);
 
     // ID of this revision
-    expect_read(8'h00, 32'h4d510380);
+    expect_read(8'h00, ID_VALUE);
     reg_access(1'b1, 8'h00, 32'h0, value);
     checks++;
-    if (value !== 32'h4d510380) begin
+    if (value !== ID_VALUE) begin
       fail("write to ID did not return ID");
     end
   endtask
 
+  // grants of one bank in grant cycles first to last, as seen on its issue port three cycles later
+  task automatic expect_grants(input int bank, input int first, input int last, input bit granted, input string what);
+    while (cycle < last + 3) begin
+      tick();
+    end
+    if (cycle - first > 250) begin
+      fail($sformatf("bench: grant cycles from %0d are out of the record", first));
+    end
+    for (int g = first; g <= last; g++) begin
+      checks++;
+      if (grant_ring[g % 256][bank] !== granted) begin
+        fail($sformatf("bank %0d %s in cycle %0d, %s", bank, granted ? "granted nothing" : "granted", g, what));
+      end
+    end
+  endtask
+
+  // an ISSUE_HOLD write that governs grants from cycle first
+  task automatic hold_write(input logic [3:0] value, input int first);
+    logic [31:0] old;
+    logic [3:0] previous;
+    while (cycle < first - 3) begin
+      tick();
+    end
+    if (cycle != first - 3 || master_state != 0) begin
+      fail($sformatf("bench: ISSUE_HOLD write for cycle %0d could not start in time", first));
+    end
+    previous = bank_hold_pending ? bank_hold_pending_value : bank_hold;
+    reg_access(1'b1, 8'h08, {28'(rnd64()), value}, old);
+    checks++;
+    if (master_start + 2 != first) begin
+      fail($sformatf("bench: ISSUE_HOLD write governs grants from cycle %0d, intended %0d", master_start + 2, first));
+    end
+    if (old !== {28'h0, previous}) begin
+      fail($sformatf("ISSUE_HOLD write returned %0h, expected the old value %0h", old, previous));
+    end
+  endtask
+
+  task automatic hold_release_now();
+    logic [31:0] old;
+    reg_access(1'b1, 8'h08, 32'h0, old);
+  endtask
+
+  // the four banks granting in each of eight grant cycles in a row
+  task automatic wait_steady(input int limit, input string what);
+    int start;
+    bit steady;
+    start = cycle;
+    steady = 1'b0;
+    while (!steady) begin
+      tick();
+      steady = cycle >= 12;
+      for (int g = cycle - 10; g <= cycle - 3; g++) begin
+        if (grant_ring[g % 256] != 4'hf) begin
+          steady = 1'b0;
+        end
+      end
+      if (cycle - start > limit) begin
+        fail($sformatf("%s: the four banks did not grant together for eight cycles within %0d cycles", what, limit));
+      end
+    end
+  endtask
+
+  // the sustained workload's traffic, in which every uop is ready when written
+  task automatic hold_traffic();
+    set_defaults();
+    rename_enable = 1'b1;
+    rename_full = 1'b1;
+    rename_rate = 100;
+    src_mode = SRC_DONE;
+    rdy_mode = RDY_TRUE;
+    p_dep = 70;
+    dep_window = 24;
+    p_load = 15;
+    p_nodest = 15;
+    lsu_latency = 4;
+    free_delay_max = 2;
+  endtask
+
+  task automatic expect_entry_state(input logic [6:0] index, input logic [3:0] flags, input string what);
+    logic [31:0] value;
+    reg_access(1'b1, 8'h03, {25'(rnd64()), index}, value);
+    reg_access(1'b0, 8'h04, 32'(rnd64()), value);
+    checks++;
+    if (value[3:0] !== flags || (flags == 4'd0 && value !== 32'h0)) begin
+      fail($sformatf("ENTRY_STATE of entry %0d reads %h, expected flags %b: %s", index, value, flags, what));
+    end
+  endtask
+
+  // a held bank stops the head, so the queue fills and rename runs out of credits
+  task automatic wait_full(input logic [3:0] mask, output logic [7:0] head);
+    logic [31:0] value;
+    int start;
+    start = cycle;
+    while (rename_credits != 0 || dp_valid != 4'd0) begin
+      tick();
+      if (cycle - start > 200) begin
+        fail($sformatf("dispatch did not stop within 200 cycles under ISSUE_HOLD %h", mask));
+      end
+    end
+    wait_cycles(40);
+    checks++;
+    if (rename_credits != 0) begin
+      fail($sformatf("credits returned under ISSUE_HOLD %h after the queue filled", mask));
+    end
+    reg_access(1'b0, 8'h02, 32'(rnd64()), value);
+    checks++;
+    if (value[23:16] !== 8'(ENTRIES)) begin
+      fail($sformatf("OCCUPANCY reads %h under ISSUE_HOLD %h, expected a full queue", value, mask));
+    end
+    head = value[7:0];
+    if (!mask[head[1:0]]) begin
+      fail($sformatf("the head stopped at entry %h, outside the banks of ISSUE_HOLD %h", head, mask));
+    end
+    expect_entry_state(head[6:0], 4'b1101, "the head entry of a held bank is valid, not issued and ready");
+  endtask
+
+  // a bank set held in mid-traffic, kept until the queue is full, then released
+  task automatic hold_in_traffic(input logic [3:0] mask);
+    int first;
+    int resume;
+    logic [7:0] head;
+    wait_steady(300, "traffic before the hold");
+    first = cycle + 3;
+    hold_write(mask, first);
+    for (int b = 0; b < lanes; b++) begin
+      if (mask[b]) begin
+        expect_grants(b, first - 3, first - 1, 1'b1, "made before ISSUE_HOLD took effect");
+        expect_grants(b, first, first + 7, 1'b0, "after ISSUE_HOLD took effect");
+      end else begin
+        expect_grants(b, first, first + 7, 1'b1, "while other banks were held");
+      end
+    end
+    wait_full(mask, head);
+    resume = cycle + 3;
+    hold_write(4'd0, resume);
+    for (int b = 0; b < lanes; b++) begin
+      if (mask[b]) begin
+        expect_grants(b, resume, resume + 15, 1'b1, "after ISSUE_HOLD released it with ready entries");
+      end
+    end
+    for (int b = 0; b < lanes; b++) begin
+      expect_grants(b, resume + 8, resume + 71, 1'b1, "at four a cycle again after the release");
+    end
+    $display("SUMMARY ISSUE_HOLD %h from cycle %0d to %0d in mid-traffic, head stopped at entry %h", mask, first,
+             resume - 1, head);
+  endtask
+
+  // register map of revision 0x04, ISSUE_HOLD and the unused addresses around it
+  task automatic hold_registers();
+    logic [31:0] value;
+    logic [7:0] unused [14];
+    unused = '{8'h09, 8'h0a, 8'h0c, 8'h0f, 8'h10, 8'h18, 8'h28, 8'h48, 8'h88, 8'hc8, 8'hf8, 8'hfe, 8'hff, 8'h80};
+    expect_read(8'h00, ID_VALUE);
+    expect_read(8'h08, 32'h0);
+    for (int k = 0; k < 14; k++) begin
+      expect_read(unused[k], 32'h0);
+    end
+    reg_access(1'b1, 8'h08, 32'hfffffff5, value);
+    checks++;
+    if (value !== 32'h0) begin
+      fail($sformatf("first ISSUE_HOLD write returned %0h, expected 0", value));
+    end
+    expect_read(8'h08, 32'h5);
+    for (int k = 0; k < 14; k++) begin
+      expect_read(unused[k], 32'h0);
+      reg_access(1'b1, unused[k], 32'hffffffff, value);
+      checks++;
+      if (value !== 32'h0) begin
+        fail($sformatf("write to unused address %h returned %0h, expected 0", unused[k], value));
+      end
+    end
+    expect_read(8'h08, 32'h5);
+    reg_access(1'b1, 8'h08, 32'h0000000a, value);
+    checks++;
+    if (value !== 32'h5) begin
+      fail($sformatf("ISSUE_HOLD write returned %0h, expected the old value 5", value));
+    end
+
+    // THROTTLE and ISSUE_HOLD written back to back keep their own values
+    reg_access(1'b1, 8'h01, 32'h00001234, value);
+    reg_access(1'b1, 8'h08, 32'h00000003, value);
+    checks++;
+    if (value !== 32'ha) begin
+      fail($sformatf("ISSUE_HOLD write returned %0h, expected the old value a", value));
+    end
+    expect_read(8'h01, 32'h1234);
+    expect_read(8'h08, 32'h3);
+    reg_access(1'b1, 8'h01, 32'h0, value);
+    reg_access(1'b1, 8'h08, 32'h0, value);
+    expect_read(8'h08, 32'h0);
+    expect_read(8'h00, ID_VALUE);
+  endtask
+
+  // a mispredict while the head waits on a held bank
+  task automatic hold_mispredict(input int bank, input int distance);
+    logic [7:0] head;
+    logic [7:0] branch;
+    int younger;
+    int resume;
+    int older;
+    int sent;
+    logic [6:0] index;
+    drain_queue();
+    hold_traffic();
+    wait_steady(300, "traffic before the hold");
+    hold_write(4'(1 << bank), cycle + 3);
+    wait_full(4'(1 << bank), head);
+    rename_enable = 1'b0;
+    branch = head + 8'(distance);
+    younger = ENTRIES - distance - 1;
+    mp_request_kind = MP_ENTRY;
+    mp_request_dist = int'(branch);
+    tick();
+    sent = cycle;
+    if (mp_valid !== 1'b1 || mp_entry !== branch) begin
+      fail($sformatf("bench: mispredict of entry %h was not sent", branch));
+    end
+
+    // credits of every younger entry in cycle 2 of the mispredict, and none around it
+    for (int k = 1; k <= 3; k++) begin
+      tick();
+      checks++;
+      if (dut_cr_count !== ((k == 2) ? 8'(younger) : 8'd0)) begin
+        fail($sformatf("cr_count in cycle %0d of a mispredict under ISSUE_HOLD is %0d, expected %0d", k, dut_cr_count,
+                       (k == 2) ? younger : 0));
+      end
+    end
+    expect_read(8'h02, {8'h0, 8'(distance + 1), branch + 8'd1, head});
+    index = 7'(branch + 8'd1);
+    while (index[1:0] != 2'(bank)) begin
+      index++;
+    end
+    expect_entry_state(index, 4'b0000, "a younger entry of the held bank is invalid after the mispredict");
+    expect_entry_state(7'(branch), (branch[1:0] == 2'(bank)) ? 4'b1101 : 4'b1111, "the branch is kept");
+
+    // the held bank issues its entries up to the branch, one a cycle, and nothing younger
+    older = distance / 4 + 1;
+    resume = cycle + 3;
+    hold_write(4'd0, resume);
+    expect_grants(bank, resume, resume + older - 1, 1'b1, "with entries older than the branch");
+    expect_grants(bank, resume + older, resume + older + 20, 1'b0, "after the older entries, while the younger were invalid");
+    for (int b = 0; b < lanes; b++) begin
+      if (b != bank) begin
+        expect_grants(b, resume, resume + older + 20, 1'b0, "with no entry left to grant");
+      end
+    end
+    expect_read(8'h02, {8'h0, 8'h0, branch + 8'd1, branch + 8'd1});
+    $display("SUMMARY ISSUE_HOLD bank %0d: mispredict of entry %h in cycle %0d freed %0d entries, %0d older issued after the release",
+             bank, branch, sent, younger, older);
+  endtask
+
+  // resets during a hold, each with an ISSUE_HOLD access in the first cycle after it
+  task automatic hold_reset();
+    logic [7:0] head;
+    int first;
+    int counts [4];
+    drain_queue();
+    hold_traffic();
+    wait_steady(300, "traffic before the hold");
+    hold_write(4'hf, cycle + 3);
+    wait_full(4'hf, head);
+    reset_access_hold = 1'b1;
+    reset_pulse(1, 1'b1);
+    expect_read(8'h08, 32'h0);
+    wait_steady(200, "grants after a reset under ISSUE_HOLD f");
+
+    hold_write(4'h5, cycle + 3);
+    wait_cycles(12);
+    reset_pulse(2, 1'b0);
+    reset_access_hold = 1'b0;
+    first = reset_first_cycle + 2;
+    while (cycle < first + 63) begin
+      tick();
+    end
+    for (int b = 0; b < lanes; b++) begin
+      counts[b] = 0;
+      for (int g = first; g < first + 60; g++) begin
+        counts[b] += int'(grant_ring[g % 256][b]);
+      end
+    end
+    checks++;
+    if (counts[0] == 0 || counts[2] == 0 || counts[1] != 0 || counts[3] != 0) begin
+      fail($sformatf("after ISSUE_HOLD a was written in the first cycle after reset, banks 0 to 3 granted %0d %0d %0d %0d times",
+                     counts[0], counts[1], counts[2], counts[3]));
+    end
+    hold_write(4'd0, cycle + 3);
+    wait_steady(200, "grants after ISSUE_HOLD a was released");
+  endtask
+
+  task automatic hold_directed();
+    set_defaults();
+    hold_registers();
+    for (int b = 0; b < lanes; b++) begin
+      drain_queue();
+      hold_traffic();
+      hold_in_traffic(4'(1 << b));
+    end
+    drain_queue();
+    hold_traffic();
+    hold_in_traffic(4'hf);
+    hold_mispredict(2, 45);
+    hold_mispredict(0, 102);
+    hold_reset();
+  endtask
+
+  // throttle windows with held banks, a full queue of uops that wake together
+  task automatic hold_windows();
+    int wake;
+    logic [31:0] value;
+    logic [7:0] head;
+    set_defaults();
+    p_load = 0;
+    p_nodest = 20;
+    lsu_latency = 1;
+    window_on = 1'b1;
+    window_check_from = cycle;
+
+    // each bank held through a period under THROTTLE 4444 while its uops wake, then released two phases into its window
+    for (int b = 0; b < lanes; b++) begin
+      window_fill();
+      window_write(16'h4444, cycle + 3);
+      hold_write(4'(1 << b), cycle + 3);
+      window_release(wake);
+      reg_access(1'b0, 8'h02, 32'(rnd64()), value);
+      head = value[7:0];
+      expect_entry_state(7'(head + 8'(2'(2'(b) - head[1:0]))), 4'b1101, "an entry of the held bank wakes and waits");
+      hold_write(4'd0, wake + 18 + 4 * b);
+      window_period(wake, 16'h4444);
+      window_period(wake + 32, 16'h4444);
+      window_write(16'h0, cycle + 3);
+    end
+
+    // holds that start inside open windows, and a THROTTLE write while two banks are held
+    window_fill();
+    window_write(16'h4444, cycle + 3);
+    window_release(wake);
+    hold_write(4'b0110, wake + 5);
+    window_write(16'h3572, wake + 16);
+    hold_write(4'b0000, wake + 40);
+    window_period(wake + 48, 16'h3572);
+    window_write(16'h0, cycle + 3);
+    drain_queue();
+    window_on = 1'b0;
+  endtask
+
+  // random traffic with ISSUE_HOLD written among the other registers, and resets while writes are in flight
+  task automatic hold_random();
+    for (int phase = 0; phase < 6; phase++) begin
+      randomize_knobs(phase % 2 == 0);
+      hold_mode = 1;
+      p_reg = 30 + rnd(40);
+      wait_cycles(300 + rnd(200));
+      if (phase % 2 == 1) begin
+        reset_access_hold = phase == 3;
+        reset_pulse(1 + phase % 4, phase == 5);
+        reset_access_hold = 1'b0;
+      end
+    end
+    hold_mode = 0;
+  endtask
+
+  task automatic test_hold();
+    hold_directed();
+    hold_windows();
+    hold_random();
+  endtask
+
   task automatic print_table_coverage();
     int set_pairs;
     int clear_pairs;
@@ -2354,6 +2787,19 @@
     window_open_checks = 0;
     window_closed_checks = 0;
     window_periods = 0;
+    hold_mode = 0;
+    bank_hold = '0;
+    bank_hold_pending = 1'b0;
+    bank_hold_pending_value = '0;
+    bank_hold_pending_from = 0;
+    for (int r = 0; r < 256; r++) begin
+      window_ring_hold[r] = '0;
+      grant_ring[r] = '0;
+    end
+    reset_access_hold = 1'b0;
+    reset_first_cycle = 0;
+    hold_stop_checks = 0;
+    hold_writes = 0;
     script_pending = 1'b0;
     script_mask = '0;
     script_cycle = 0;
@@ -2447,6 +2893,7 @@
       "saturate": test_saturate();
       "ready_table": test_ready_table();
       "stagger": test_stagger();
+      "hold": test_hold();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     drain_queue();
@@ -2492,6 +2939,15 @@
         $display("SUMMARY throttle windows: %0d open and %0d closed bank cycles checked", window_open_checks,
                  window_closed_checks);
       end
+      "hold": begin
+        require(resets_done == 5, "fewer than five resets");
+        require(window_periods == 9, "fewer than 9 periods of windows checked");
+        require(hold_writes >= 40, "fewer than 40 ISSUE_HOLD writes");
+        require(model.stat_hold_blocked >= 1000, "too few bank cycles held with a ready entry");
+        require(model.stat_hold_freed >= 100, "too few entries of a held bank freed by a mispredict");
+        $display("SUMMARY throttle windows: %0d open and %0d closed bank cycles checked", window_open_checks,
+                 window_closed_checks);
+      end
       "ready_table": begin
         for (int t = 0; t < 256; t++) begin
           require(model.seen_set_buses[t] == 6'h3f, $sformatf("tag %h not held outstanding across a broadcast on every bus", 8'(t)));
@@ -2502,6 +2958,8 @@
       default: ;
     endcase
     print_table_coverage();
+    $display("SUMMARY issue hold: %0d writes, %0d bank cycles held with a ready entry, %0d held entries freed by mispredicts, %0d held grant cycles checked",
+             hold_writes, model.stat_hold_blocked, model.stat_hold_freed, hold_stop_checks);
     $display("SUMMARY sources written 0 to 5 cycles after their broadcast: %0d %0d %0d %0d %0d %0d, woken in the entry: %0d",
              model.stat_write_after_bcast[0], model.stat_write_after_bcast[1], model.stat_write_after_bcast[2],
              model.stat_write_after_bcast[3], model.stat_write_after_bcast[4], model.stat_write_after_bcast[5],
--- a/design.json
+++ b/design.json
@@ -8,7 +8,7 @@
   "reset": {"port": "rst_n", "active": "low", "sync": true},
   "bench": {"top": "motala_iq_tb", "files": ["tb/iq_ref_model.sv", "tb/motala_iq_tb.sv"], "inc": [], "data": [],
             "seconds": 40,
-            "plusargs": ["+test=directed", "+test=random +seed=1", "+test=random +seed=2", "+test=full_wrap",
+            "plusargs": ["+test=hold", "+test=random +seed=1", "+test=random +seed=2", "+test=full_wrap",
                          "+test=wakeup", "+test=reset", "+test=mispredict", "+test=errors", "+test=workload",
                          "+test=ready_table", "+test=directed +verilator+rand+reset+2 +verilator+seed+3",
                          "+test=stagger"]},
