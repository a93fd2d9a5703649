--- a/design.json
+++ b/design.json
@@ -10,7 +10,8 @@
             "seconds": 40,
             "plusargs": ["+test=directed", "+test=random +seed=1", "+test=random +seed=2", "+test=full_wrap",
                          "+test=wakeup", "+test=reset", "+test=mispredict", "+test=errors", "+test=workload",
-                         "+test=ready_table", "+test=directed +verilator+rand+reset+2 +verilator+seed+3"]},
+                         "+test=ready_table", "+test=directed +verilator+rand+reset+2 +verilator+seed+3",
+                         "+test=stagger"]},
   "spec": "doc/interface.rst",
   "model": "tb/iq_ref_model.sv",
   "macros": ["fakeregfile_32x46"],
--- a/tb/iq_ref_model.sv
+++ b/tb/iq_ref_model.sv
@@ -242,7 +242,7 @@
 
   function automatic logic [31:0] register_value(input logic [7:0] addr);
     case (addr)
-      8'h00: return {16'h4d51, 8'h01, 8'(ENTRIES)};
+      8'h00: return {16'h4d51, 8'h02, 8'(ENTRIES)};
       8'h01: return {16'h0, throttle};
       8'h02: return {8'h0, 8'(tail - head), tail, head};
       8'h03: return {25'h0, entry_sel};
@@ -533,12 +533,12 @@
       bc_tag[4 + n] = ldr_tag[n];
     end
 
-    // select
+    // select, with the throttle windows of the banks four phases apart
     hr = h0[6:2];
     hb = h0[1:0];
     for (int b = 0; b < banks; b++) begin
       new_grant[b] = '0;
-      if (throttle[4*b +: 4] == 4'd0 || phase < throttle[4*b +: 4]) begin
+      if (throttle[4*b +: 4] == 4'd0 || 4'(phase - 4'(4 * b)) < throttle[4*b +: 4]) begin
         start_row = (b >= int'(hb)) ? int'(hr) : (int'(hr) + 1) % ROWS;
         for (int k = 0; k < rows; k++) begin
           row = (start_row + k) % ROWS;
--- a/tb/motala_iq_tb.sv
+++ b/tb/motala_iq_tb.sv
@@ -292,6 +292,24 @@
   logic [31:0] last_rdata;
   int          reg_accesses;
 
+  // throttle windows as the bench tracks them, by grant cycle
+  bit          window_on;
+  int          window_check_from;
+  int          window_origin;
+  logic [15:0] window_throttle;
+  bit          window_pending;
+  logic [15:0] window_pending_value;
+  int          window_pending_from;
+  int          window_wake;
+  int          window_grants [4];
+  logic [15:0] window_ring_throttle [256];
+  logic [3:0]  window_ring_phase    [256];
+  logic [3:0]  window_ring_granted  [256];
+  logic [3:0]  window_ring_busy     [256];
+  longint      window_open_checks;
+  longint      window_closed_checks;
+  int          window_periods;
+
   function automatic longint unsigned rnd64();
     rng_state = rng_state ^ (rng_state >> 12);
     rng_state = rng_state ^ (rng_state << 25);
@@ -1054,10 +1072,68 @@
     master_state = 1;
     master_start = cycle;
     reg_accesses++;
+    // performed in the next cycle, so the value governs grants from the one after
+    if (write && addr == 8'h01) begin
+      window_pending = 1'b1;
+      window_pending_value = data[15:0];
+      window_pending_from = cycle + 2;
+    end
+  endtask
+
+  // a grant of cycle g is on is<b> in cycle g+3, so the grants of cycle g are judged three cycles later
+  task automatic window_step();
+    int g;
+    int r;
+    logic [3:0] limit;
+    bit open;
+    bit busy;
+    if (!rst_q) begin
+      window_origin = cycle + 1;
+      window_throttle = '0;
+      window_pending = 1'b0;
+      window_wake = -1;
+    end else if (window_pending && cycle >= window_pending_from) begin
+      window_throttle = window_pending_value;
+      window_pending = 1'b0;
+    end
+    r = cycle % 256;
+    window_ring_throttle[r] = window_throttle;
+    window_ring_phase[r] = 4'(cycle - window_origin);
+    g = cycle - 3;
+    if (!window_on || g < window_check_from) begin
+      return;
+    end
+    r = g % 256;
+    for (int b = 0; b < lanes; b++) begin
+      limit = window_ring_throttle[r][4*b +: 4];
+      open = limit == 4'd0 || 4'(window_ring_phase[r] - 4'(4 * b)) < limit;
+      // a full queue holds ENTRIES/4 ready uops in each bank from the wake, and rename sends no more
+      busy = window_wake >= 0 && g >= window_wake && window_grants[b] < ENTRIES / 4;
+      window_ring_granted[r][b] = dut_is_valid[b] === 1'b1;
+      window_ring_busy[r][b] = busy;
+      checks++;
+      if (dut_is_valid[b] === 1'b1 && !open) begin
+        fail($sformatf("bank %0d issued a uop granted in cycle %0d at phase %0d, outside its window under THROTTLE %h",
+                       b, g, window_ring_phase[r], window_ring_throttle[r]));
+      end
+      if (dut_is_valid[b] !== 1'b1 && open && busy) begin
+        fail($sformatf("bank %0d granted nothing in cycle %0d at phase %0d, inside its window under THROTTLE %h, while it held ready uops",
+                       b, g, window_ring_phase[r], window_ring_throttle[r]));
+      end
+      if (!open) begin
+        window_closed_checks++;
+      end else if (busy) begin
+        window_open_checks++;
+      end
+      if (dut_is_valid[b] === 1'b1 && window_wake >= 0 && g >= window_wake) begin
+        window_grants[b]++;
+      end
+    end
   endtask
 
   // one clock of every agent, in the middle of the cycle
   task automatic clock_agents();
+    window_step();
     check_outputs();
     if (!rst_q) begin
       reset_agents();
@@ -1330,7 +1406,7 @@
     int expected [4];
 
     // register map after reset
-    expect_read(8'h00, 32'h4d510180);
+    expect_read(8'h00, 32'h4d510280);
     for (int a = 1; a < 8; a++) begin
       expect_read(8'(a), 32'h0);
     end
@@ -1345,8 +1421,8 @@
     reg_access(1'b1, 8'h03, 32'hffffff85, value);
     expect_read(8'h03, 32'h00000005);
     reg_access(1'b1, 8'h00, 32'hdeadbeef, value);
-    if (value !== 32'h4d510180) fail("write to ID did not return ID");
-    expect_read(8'h00, 32'h4d510180);
+    if (value !== 32'h4d510280) fail("write to ID did not return ID");
+    expect_read(8'h00, 32'h4d510280);
     reg_access(1'b1, 8'h02, 32'hffffffff, value);
     expect_read(8'h02, 32'h0);
     reg_access(1'b1, 8'h44, 32'h12345678, value);
@@ -1981,7 +2057,7 @@
     if (dut_rp_ack !== 1'b1) begin
       fail("register request of the first cycle after reset not acknowledged two cycles later");
     end
-    if (request_first && dut_rp_rdata !== 32'h4d510180) begin
+    if (request_first && dut_rp_rdata !== 32'h4d510280) begin
       fail("ID read in the first cycle after reset returned a wrong value");
     end
     enable = reg_enable;
@@ -2011,6 +2087,206 @@
     wait_cycles(300);
   endtask
 
+  function automatic logic [3:0] window_phase();
+    return 4'(cycle - window_origin);
+  endfunction
+
+  // a full queue of uops that all wait on one held load
+  task automatic window_fill();
+    drain_queue();
+    window_wake = -1;
+    make_gates(1);
+    src_mode = SRC_GATE;
+    p_gate_src = 100;
+    rdy_mode = RDY_ZERO;
+    rename_full = 1'b1;
+    fill_until(ENTRIES, 100);
+    checks++;
+    if (int'(8'(model.tail - model.head)) != ENTRIES) begin
+      fail("bench: the queue did not fill");
+    end
+  endtask
+
+  // the load returns at phase 14, so its waiters can be granted from phase 0 on
+  task automatic window_release(output int wake);
+    while (window_phase() != 4'd13) begin
+      tick();
+    end
+    release_gate(0);
+    src_mode = SRC_RANDOM;
+    tick();
+    if (ld_valid == 2'b00) begin
+      fail("bench: the held load did not return in the cycle after its release");
+    end
+    wake = cycle + 2;
+    for (int b = 0; b < lanes; b++) begin
+      window_grants[b] = 0;
+    end
+    window_wake = wake;
+  endtask
+
+  // a THROTTLE write that governs grants from cycle first
+  task automatic window_write(input logic [15:0] value, input int first);
+    logic [31:0] old;
+    logic [15:0] previous;
+    while (cycle < first - 3) begin
+      tick();
+    end
+    if (cycle != first - 3 || master_state != 0) begin
+      fail($sformatf("bench: THROTTLE write for cycle %0d could not start in time", first));
+    end
+    previous = window_throttle;
+    if (window_pending) begin
+      previous = window_pending_value;
+    end
+    reg_access(1'b1, 8'h01, {16'(rnd64()), value}, old);
+    checks++;
+    if (master_start + 2 != first) begin
+      fail($sformatf("bench: THROTTLE write governs grants from cycle %0d, intended %0d", master_start + 2, first));
+    end
+    if (old !== {16'h0, previous}) begin
+      fail($sformatf("THROTTLE write returned %0h, expected the old value %0h", old, previous));
+    end
+  endtask
+
+  // the 16 grant cycles from first, which has phase 0
+  task automatic window_period(input int first, input logic [15:0] throttle);
+    int r;
+    int count;
+    int start;
+    int starts [4];
+    int expected;
+    int limit;
+    bit now;
+    bit earlier;
+    bit equal;
+    while (cycle < first + 18) begin
+      tick();
+    end
+    if (cycle - first > 200 || window_ring_phase[first % 256] != 4'd0) begin
+      fail($sformatf("bench: period from cycle %0d is out of the record or not at phase 0", first));
+    end
+    equal = throttle == {4{throttle[3:0]}};
+    for (int b = 0; b < lanes; b++) begin
+      limit = int'(throttle[4*b +: 4]);
+      count = 0;
+      start = -1;
+      for (int p = 0; p < 16; p++) begin
+        r = (first + p) % 256;
+        if (window_ring_throttle[r] !== throttle || !window_ring_busy[r][b]) begin
+          fail($sformatf("bench: in cycle %0d THROTTLE is %h, not %h, or bank %0d has no ready uop",
+                         first + p, window_ring_throttle[r], throttle, b));
+        end
+        now = window_ring_granted[r][b];
+        earlier = window_ring_granted[(first + (p + 15) % 16) % 256][b];
+        count += int'(now);
+        if (now && !earlier) begin
+          if (start >= 0) begin
+            fail($sformatf("bank %0d opened twice in the 16 cycles from %0d under THROTTLE %h", b, first, throttle));
+          end
+          start = p;
+        end
+      end
+      starts[b] = start;
+      expected = (limit == 0) ? 16 : limit;
+      checks++;
+      if (count != expected) begin
+        fail($sformatf("bank %0d granted in %0d of the 16 cycles from %0d under THROTTLE %h, expected %0d",
+                       b, count, first, throttle, expected));
+      end
+      if (start != ((limit == 0) ? -1 : 4 * b)) begin
+        fail($sformatf("bank %0d window opened at phase %0d under THROTTLE %h, expected phase %0d",
+                       b, start, throttle, 4 * b));
+      end
+    end
+    if (equal && throttle[3:0] != 4'd0) begin
+      for (int b = 1; b < lanes; b++) begin
+        checks++;
+        if (starts[b] - starts[b - 1] != 4) begin
+          fail($sformatf("windows of banks %0d and %0d open %0d cycles apart under THROTTLE %h, expected 4",
+                         b - 1, b, starts[b] - starts[b - 1], throttle));
+        end
+      end
+    end
+    if (throttle == 16'h4444) begin
+      for (int p = 0; p < 16; p++) begin
+        checks++;
+        if (window_ring_granted[(first + p) % 256] != 4'(1 << (p / 4))) begin
+          fail($sformatf("under THROTTLE 4444 phase %0d granted in banks %b, expected bank %0d alone",
+                         p, window_ring_granted[(first + p) % 256], p / 4));
+        end
+      end
+    end
+    $display("SUMMARY THROTTLE %h from cycle %0d: windows open at phases %0d %0d %0d %0d", throttle, first,
+             starts[0], starts[1], starts[2], starts[3]);
+    window_periods++;
+  endtask
+
+  // a full queue released under throttle, one or two periods, then a second value for one more
+  task automatic window_pair(input logic [15:0] first_value, input int periods, input logic [15:0] second_value);
+    int wake;
+    window_fill();
+    window_write(first_value, cycle + 3);
+    window_release(wake);
+    if (second_value != first_value) begin
+      window_write(second_value, wake + 16 * periods);
+    end
+    for (int k = 0; k < periods; k++) begin
+      window_period(wake + 16 * k, first_value);
+    end
+    window_period(wake + 16 * periods, second_value);
+    window_write(16'h0, cycle + 3);
+  endtask
+
+  task automatic test_stagger();
+    int wake;
+    logic [31:0] value;
+    set_defaults();
+    p_load = 0;
+    p_nodest = 20;
+    lsu_latency = 1;
+    window_on = 1'b1;
+    window_check_from = cycle;
+
+    // equal throttles, then a write at the start of a period
+    window_pair(16'h4444, 2, 16'hffff);
+    window_pair(16'haaaa, 2, 16'h1111);
+
+    // unequal throttles, one bank at 0 beside others
+    window_pair(16'hf931, 1, 16'hf931);
+    window_pair(16'h3052, 1, 16'h0d70);
+
+    // writes inside open windows: bank 0 cut short and bank 1 stretched at phase 6, bank 2 opened for good
+    // and bank 3 narrowed at phase 10, bank 3 reopened and bank 2 closed at phase 13, all open at phase 2,
+    // then 4 each from phase 9, written again unchanged at phase 12
+    window_fill();
+    window_write(16'h8888, cycle + 3);
+    window_release(wake);
+    window_write(16'h88c2, wake + 6);
+    window_write(16'h10c2, wake + 10);
+    window_write(16'hf5c2, wake + 13);
+    window_write(16'h0000, wake + 18);
+    window_write(16'h4444, wake + 25);
+    window_write(16'h4444, wake + 28);
+    window_period(wake + 32, 16'h4444);
+
+    // a reset at phase 9 with every window running restarts the phase
+    while (window_phase() != 4'd9) begin
+      tick();
+    end
+    reset_pulse(1, 1'b1);
+    expect_read(8'h01, 32'h0);
+    window_pair(16'h4444, 1, 16'h4444);
+
+    // ID of this revision
+    expect_read(8'h00, 32'h4d510280);
+    reg_access(1'b1, 8'h00, 32'h0, value);
+    checks++;
+    if (value !== 32'h4d510280) begin
+      fail("write to ID did not return ID");
+    end
+  endtask
+
   task automatic print_table_coverage();
     int set_pairs;
     int clear_pairs;
@@ -2064,6 +2340,20 @@
     responses = 0;
     last_rdata = '0;
     reg_accesses = 0;
+    window_on = 1'b0;
+    window_check_from = 0;
+    window_origin = 0;
+    window_throttle = '0;
+    window_pending = 1'b0;
+    window_pending_value = '0;
+    window_pending_from = 0;
+    window_wake = -1;
+    for (int b = 0; b < lanes; b++) begin
+      window_grants[b] = 0;
+    end
+    window_open_checks = 0;
+    window_closed_checks = 0;
+    window_periods = 0;
     script_pending = 1'b0;
     script_mask = '0;
     script_cycle = 0;
@@ -2156,6 +2446,7 @@
       "errors": test_errors();
       "saturate": test_saturate();
       "ready_table": test_ready_table();
+      "stagger": test_stagger();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     drain_queue();
@@ -2194,6 +2485,13 @@
       "reset": begin
         require(resets_done == 6, "fewer than six resets");
       end
+      "stagger": begin
+        require(window_periods == 13, "fewer than 13 periods of windows checked");
+        require(window_open_checks >= 400 && window_closed_checks >= 300, "too few grant cycles checked against the windows");
+        require(resets_done == 1, "no reset among the windows");
+        $display("SUMMARY throttle windows: %0d open and %0d closed bank cycles checked", window_open_checks,
+                 window_closed_checks);
+      end
       "ready_table": begin
         for (int t = 0; t < 256; t++) begin
           require(model.seen_set_buses[t] == 6'h3f, $sformatf("tag %h not held outstanding across a broadcast on every bus", 8'(t)));
