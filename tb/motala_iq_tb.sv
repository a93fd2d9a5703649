`timescale 1ns/1ps

module motala_iq_tb;

  localparam int ENTRIES = 128;
  localparam logic [31:0] ID_VALUE = 32'h4d510480;
  localparam int RECORDS = 16384;
  localparam int CONST_TAGS = 16;

  localparam int RDY_ZERO = 0;
  localparam int RDY_TRUE = 1;
  localparam int RDY_MIX = 2;

  localparam int SRC_RANDOM = 0;
  localparam int SRC_GATE = 1;
  localparam int SRC_DONE = 2;

  localparam int MP_INQUEUE = 0;
  localparam int MP_PASSED = 1;
  localparam int MP_IGNORED = 2;
  localparam int MP_ENTRY = 3;

  // clock, set at its declaration so that no edge is seen at time 0
  logic clk = 1'b0;
  real  period_ns;
  int   cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // stimulus
  logic              rst_n;
  logic              rst_n_next;
  logic              rst_q;
  logic [3:0]        dp_valid;
  logic [3:0][183:0] dp_payload;
  logic [3:0][7:0]   dp_src0_tag;
  logic [3:0]        dp_src0_ready;
  logic [3:0][7:0]   dp_src1_tag;
  logic [3:0]        dp_src1_ready;
  logic [3:0][7:0]   dp_dest_tag;
  logic [1:0]        ld_valid;
  logic [1:0][7:0]   ld_tag;
  logic              mp_valid;
  logic [7:0]        mp_entry;
  logic              rp_req;
  logic              rp_write;
  logic [7:0]        rp_addr;
  logic [31:0]       rp_wdata;
  logic              scan_en;
  logic [7:0]        scan_in;

  // design outputs
  wire [7:0]         dut_cr_count;
  wire [3:0]         dut_is_valid;
  wire [3:0][183:0]  dut_is_payload;
  wire [3:0][7:0]    dut_is_src0_tag;
  wire [3:0][7:0]    dut_is_src1_tag;
  wire [3:0][7:0]    dut_is_entry;
  wire               dut_rp_ack;
  wire [31:0]        dut_rp_rdata;
  wire [7:0]         dut_scan_out;

  // reference outputs
  wire [7:0]         ref_cr_count;
  wire [3:0]         ref_is_valid;
  wire [3:0][183:0]  ref_is_payload;
  wire [3:0][7:0]    ref_is_src0_tag;
  wire [3:0][7:0]    ref_is_src1_tag;
  wire [3:0][7:0]    ref_is_entry;
  wire               ref_rp_ack;
  wire [31:0]        ref_rp_rdata;

  motala_iq dut (
    .clk(clk),
    .rst_n(rst_n),
    .dp0_valid(dp_valid[0]),
    .dp0_payload(dp_payload[0]),
    .dp0_src0_tag(dp_src0_tag[0]),
    .dp0_src0_ready(dp_src0_ready[0]),
    .dp0_src1_tag(dp_src1_tag[0]),
    .dp0_src1_ready(dp_src1_ready[0]),
    .dp0_dest_tag(dp_dest_tag[0]),
    .dp1_valid(dp_valid[1]),
    .dp1_payload(dp_payload[1]),
    .dp1_src0_tag(dp_src0_tag[1]),
    .dp1_src0_ready(dp_src0_ready[1]),
    .dp1_src1_tag(dp_src1_tag[1]),
    .dp1_src1_ready(dp_src1_ready[1]),
    .dp1_dest_tag(dp_dest_tag[1]),
    .dp2_valid(dp_valid[2]),
    .dp2_payload(dp_payload[2]),
    .dp2_src0_tag(dp_src0_tag[2]),
    .dp2_src0_ready(dp_src0_ready[2]),
    .dp2_src1_tag(dp_src1_tag[2]),
    .dp2_src1_ready(dp_src1_ready[2]),
    .dp2_dest_tag(dp_dest_tag[2]),
    .dp3_valid(dp_valid[3]),
    .dp3_payload(dp_payload[3]),
    .dp3_src0_tag(dp_src0_tag[3]),
    .dp3_src0_ready(dp_src0_ready[3]),
    .dp3_src1_tag(dp_src1_tag[3]),
    .dp3_src1_ready(dp_src1_ready[3]),
    .dp3_dest_tag(dp_dest_tag[3]),
    .cr_count(dut_cr_count),
    .is0_valid(dut_is_valid[0]),
    .is0_payload(dut_is_payload[0]),
    .is0_src0_tag(dut_is_src0_tag[0]),
    .is0_src1_tag(dut_is_src1_tag[0]),
    .is0_entry(dut_is_entry[0]),
    .is1_valid(dut_is_valid[1]),
    .is1_payload(dut_is_payload[1]),
    .is1_src0_tag(dut_is_src0_tag[1]),
    .is1_src1_tag(dut_is_src1_tag[1]),
    .is1_entry(dut_is_entry[1]),
    .is2_valid(dut_is_valid[2]),
    .is2_payload(dut_is_payload[2]),
    .is2_src0_tag(dut_is_src0_tag[2]),
    .is2_src1_tag(dut_is_src1_tag[2]),
    .is2_entry(dut_is_entry[2]),
    .is3_valid(dut_is_valid[3]),
    .is3_payload(dut_is_payload[3]),
    .is3_src0_tag(dut_is_src0_tag[3]),
    .is3_src1_tag(dut_is_src1_tag[3]),
    .is3_entry(dut_is_entry[3]),
    .ld0_valid(ld_valid[0]),
    .ld0_tag(ld_tag[0]),
    .ld1_valid(ld_valid[1]),
    .ld1_tag(ld_tag[1]),
    .mp_valid(mp_valid),
    .mp_entry(mp_entry),
    .rp_req(rp_req),
    .rp_write(rp_write),
    .rp_addr(rp_addr),
    .rp_wdata(rp_wdata),
    .rp_ack(dut_rp_ack),
    .rp_rdata(dut_rp_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(dut_scan_out)
  );

  iq_ref_model model (
    .clk(clk),
    .rst_n(rst_n),
    .dp_valid(dp_valid),
    .dp_payload(dp_payload),
    .dp_src0_tag(dp_src0_tag),
    .dp_src0_ready(dp_src0_ready),
    .dp_src1_tag(dp_src1_tag),
    .dp_src1_ready(dp_src1_ready),
    .dp_dest_tag(dp_dest_tag),
    .ld_valid(ld_valid),
    .ld_tag(ld_tag),
    .mp_valid(mp_valid),
    .mp_entry(mp_entry),
    .rp_req(rp_req),
    .rp_write(rp_write),
    .rp_addr(rp_addr),
    .rp_wdata(rp_wdata),
    .cr_count(ref_cr_count),
    .is_valid(ref_is_valid),
    .is_payload(ref_is_payload),
    .is_src0_tag(ref_is_src0_tag),
    .is_src1_tag(ref_is_src1_tag),
    .is_entry(ref_is_entry),
    .rp_ack(ref_rp_ack),
    .rp_rdata(ref_rp_rdata)
  );

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_q <= rst_n;
  end

  // loop bounds held in a variable keep the simulator from unrolling the agents
  int          lanes;

  // run control
  string       test_name;
  int          seed;
  string       break_mode;
  int          max_cycles;
  longint      checks;
  int          last_progress;
  int          resets_done;
  longint      lanes_credited;
  longint      lanes_nocredit;
  longint      lanes_shadowed;
  longint      issues_seen;
  longint      loads_returned;
  longint      measured_dispatches;
  longint      partial_groups;
  longint      filler_matches;
  int          p_reg_errors;
  bit          hold_queue;
  longint unsigned rng_state;

  // uop records of the bench, by sequence number
  int          rec_seq          [RECORDS];
  bit          rec_real         [RECORDS];
  bit          rec_load         [RECORDS];
  bit          rec_writes       [RECORDS];
  bit          rec_squashed     [RECORDS];
  bit          rec_issued       [RECORDS];
  bit          rec_done         [RECORDS];
  bit          rec_mispredicted [RECORDS];
  bit          rec_hold         [RECORDS];
  logic [7:0]  rec_dest         [RECORDS];
  int          rec_done_cycle   [RECORDS];
  int          rec_free_delay   [RECORDS];
  int          next_seq;
  int          last_writer      [256];

  // rename
  int          rename_credits;
  logic [7:0]  free_tags [$];
  int          writers [$];
  int          gates [$];
  int          rename_drop_until;
  bit          rename_enable;
  int          rename_rate;
  int          rename_max_lanes;
  bit          rename_full;
  bit          rename_contiguous;
  int          p_load;
  int          p_nodest;
  int          p_dep;
  int          p_group_dep;
  int          dep_window;
  int          rdy_mode;
  int          src_mode;
  int          p_gate_src;
  int          p_bad_parity;
  int          p_nocredit;
  bit          rename_force_nocredit;
  int          p_filler_match;
  int          p_force_ready_blocked;
  int          free_delay_max;
  int          p_reuse_fast;
  int          group_seq [4];
  bit          group_real [4];

  // scripted group for directed checks
  bit          script_pending;
  logic [3:0]  script_mask;
  int          script_kind [4];
  int          script_src0 [4];
  int          script_src1 [4];
  bit          script_rdy0 [4];
  bit          script_rdy1 [4];
  int          script_seq  [4];
  int          script_tag0 [4];
  int          script_tag1 [4];
  int          script_dest [4];
  int          script_cycle;

  // load-store unit
  int          lsu_seq [$];
  int          lsu_due [$];
  int          lsu_latency;
  bit          lsu_hold_all;

  // branch unit
  bit          branch_enable;
  int          p_mp;
  int          p_mp_passed;
  int          p_mp_ignored;
  int          p_back_to_back;
  int          last_mp_cycle;
  bit          last_mp_active;
  int          last_mp_seq;
  int          mp_request_kind;
  int          mp_request_dist;
  int          mispredicts_sent;
  int          mispredicts_ignored_sent;
  bit          break_branch_done;

  // register master
  bit          reg_enable;
  int          p_reg;
  int          throttle_mode;
  int          master_state;
  int          master_start;
  bit          reg_queue_write [$];
  logic [7:0]  reg_queue_addr  [$];
  logic [31:0] reg_queue_data  [$];
  int          responses;
  logic [31:0] last_rdata;
  int          reg_accesses;

  // throttle windows as the bench tracks them, by grant cycle
  bit          window_on;
  int          window_check_from;
  int          window_origin;
  logic [15:0] window_throttle;
  bit          window_pending;
  logic [15:0] window_pending_value;
  int          window_pending_from;
  int          window_wake;
  int          window_grants [4];
  logic [15:0] window_ring_throttle [256];
  logic [3:0]  window_ring_phase    [256];
  logic [3:0]  window_ring_granted  [256];
  logic [3:0]  window_ring_busy     [256];
  longint      window_open_checks;
  longint      window_closed_checks;
  int          window_periods;

  // ISSUE_HOLD as the bench tracks it, by grant cycle
  int          hold_mode;
  logic [3:0]  bank_hold;
  bit          bank_hold_pending;
  logic [3:0]  bank_hold_pending_value;
  int          bank_hold_pending_from;
  logic [3:0]  window_ring_hold [256];
  logic [3:0]  grant_ring       [256];
  bit          reset_access_hold;
  int          reset_first_cycle;
  longint      hold_stop_checks;
  int          hold_writes;

  function automatic longint unsigned rnd64();
    rng_state = rng_state ^ (rng_state >> 12);
    rng_state = rng_state ^ (rng_state << 25);
    rng_state = rng_state ^ (rng_state >> 27);
    return rng_state * 64'h2545f4914f6cdd1d;
  endfunction

  function automatic int rnd(input int n);
    longint unsigned value;
    value = rnd64();
    if (n <= 1) begin
      return 0;
    end
    return int'((value >> 11) % longint'(n));
  endfunction

  function automatic bit chance(input int percent);
    return rnd(100) < percent;
  endfunction

  function automatic int rec_index(input int seq);
    return seq % RECORDS;
  endfunction

  function automatic bit parity_bad(input logic [183:0] payload);
    bit bad;
    bad = 1'b0;
    for (int j = 0; j < 8; j++) begin
      if ((^payload[22*j +: 22]) ^ payload[176 + j]) begin
        bad = 1'b1;
      end
    end
    return bad;
  endfunction

  function automatic logic [183:0] set_parity(input logic [183:0] payload, input bit bad);
    logic [183:0] p;
    int k;
    p = payload;
    for (int j = 0; j < 8; j++) begin
      p[176 + j] = ^p[22*j +: 22];
    end
    if (bad) begin
      k = rnd(8);
      p[176 + k] = ~p[176 + k];
      if (chance(30)) begin
        k = (k + 1 + rnd(7)) % 8;
        p[176 + k] = ~p[176 + k];
      end
    end
    return p;
  endfunction

  function automatic logic [183:0] make_payload(input int seq, input bit load, input bit nodest,
                                                input logic [7:0] dest, input bit bad);
    logic [183:0] p;
    p[63:0] = rnd64();
    p[127:64] = rnd64();
    p[183:128] = 56'(rnd64());
    p[31] = load;
    p[30] = nodest;
    p[95:64] = seq;
    p[167:160] = dest;
    return set_parity(p, bad);
  endfunction

  task automatic fail(input string text);
    $display("BENCH FAIL cycle %0d test %s: %s", cycle, test_name, text);
    $display("state: head %h tail %h credits %0d phase %0d throttle %h hold %h internal reset %0d (rst_n of the cycle before)",
             model.head, model.tail, model.credits, model.phase, model.throttle, model.hold, !rst_q);
    print_summary();
    $error("%s", text);
    $finish;
  endtask

  task automatic print_summary();
    $display("SUMMARY test=%s seed=%0d cycles=%0d dispatched=%0d issued=%0d mispredicts=%0d ignored=%0d passed=%0d back_to_back=%0d resets=%0d checks=%0d",
             test_name, seed, cycle, model.stat_written, model.stat_issued, model.stat_mispredicts,
             model.stat_ignored, model.stat_passed, model.stat_back_to_back, resets_done, checks);
    $display("SUMMARY lanes credited=%0d without_credit=%0d dropped_by_mispredict=%0d cancelled_issue=%0d cancelled_broadcast=%0d parity_errors=%0d protocol_errors=%0d loads_returned=%0d register_accesses=%0d",
             lanes_credited, lanes_nocredit, model.stat_mp_lane_drops, model.stat_cancel_issue,
             model.stat_cancel_bcast, model.stat_parity_errors, model.stat_proto_errors, loads_returned, reg_accesses);
    $display("SUMMARY bench mispredicts sent=%0d at_or_beyond_tail=%0d lanes_in_mispredict_shadow=%0d issues_seen=%0d groups_beyond_credit=%0d",
             mispredicts_sent + mispredicts_ignored_sent, mispredicts_ignored_sent, lanes_shadowed, issues_seen, partial_groups);
  endtask

  // output comparison
  task automatic compare(input string port, input logic [183:0] got, input logic [183:0] expected);
    checks++;
    if (got !== expected) begin
      if (port == "rp_rdata" || port == "rp_ack") begin
        fail($sformatf("%s mismatch: expected %0h, got %0h (%s of address %h, data %h, performed in the cycle before)",
                       port, expected, got, model.last_write ? "write" : "read", model.last_addr, model.last_wdata));
      end
      fail($sformatf("%s mismatch: expected %0h, got %0h", port, expected, got));
    end
  endtask

  task automatic check_outputs();
    if (model.model_error) begin
      fail($sformatf("reference model: %s", model.model_error_text));
    end
    if (!model.known) begin
      return;
    end
    compare("cr_count", 184'(dut_cr_count), 184'(ref_cr_count));
    compare("rp_ack", 184'(dut_rp_ack), 184'(ref_rp_ack));
    if (model.rdata_known) begin
      compare("rp_rdata", 184'(dut_rp_rdata), 184'(ref_rp_rdata));
    end
    for (int b = 0; b < lanes; b++) begin
      compare($sformatf("is%0d_valid", b), 184'(dut_is_valid[b]), 184'(ref_is_valid[b]));
      if (model.is_known[b]) begin
        compare($sformatf("is%0d_entry", b), 184'(dut_is_entry[b]), 184'(ref_is_entry[b]));
        compare($sformatf("is%0d_src0_tag", b), 184'(dut_is_src0_tag[b]), 184'(ref_is_src0_tag[b]));
        compare($sformatf("is%0d_src1_tag", b), 184'(dut_is_src1_tag[b]), 184'(ref_is_src1_tag[b]));
        compare($sformatf("is%0d_payload", b), dut_is_payload[b], ref_is_payload[b]);
      end
    end
  endtask

  // bench state after a reset of the core
  task automatic reset_agents();
    for (int s = next_seq - RECORDS + 1; s < next_seq; s++) begin
      if (s >= 0) begin
        rec_squashed[rec_index(s)] = 1'b1;
      end
    end
    free_tags.delete();
    for (int t = CONST_TAGS; t < 256; t++) begin
      free_tags.push_back(8'(t));
    end
    writers.delete();
    gates.delete();
    lsu_seq.delete();
    lsu_due.delete();
    rename_drop_until = -1;
    master_state = 0;
    script_pending = 1'b0;
    for (int t = 0; t < 256; t++) begin
      last_writer[t] = -1;
    end
  endtask

  // tags of completed writers go back to the free list
  task automatic free_completed();
    int kept [$];
    int s;
    int r;
    for (int i = 0; i < writers.size(); i++) begin
      s = writers[i];
      r = rec_index(s);
      if (rec_done[r] && !rec_hold[r] && cycle - rec_done_cycle[r] >= rec_free_delay[r]) begin
        if (chance(p_reuse_fast)) begin
          free_tags.push_front(rec_dest[r]);
        end else begin
          free_tags.push_back(rec_dest[r]);
        end
      end else begin
        kept.push_back(s);
      end
    end
    writers = kept;
  endtask

  // program order after a mispredicted branch is dead
  task automatic squash_after(input int branch_seq);
    int kept [$];
    int r;
    for (int s = branch_seq + 1; s < next_seq; s++) begin
      r = rec_index(s);
      if (rec_seq[r] == s) begin
        rec_squashed[r] = 1'b1;
      end
    end
    for (int i = 0; i < writers.size(); i++) begin
      r = rec_index(writers[i]);
      if (rec_squashed[r]) begin
        free_tags.push_front(rec_dest[r]);
      end else begin
        kept.push_back(writers[i]);
      end
    end
    writers = kept;
    kept.delete();
    for (int i = 0; i < gates.size(); i++) begin
      if (!rec_squashed[rec_index(gates[i])]) begin
        kept.push_back(gates[i]);
      end
    end
    gates = kept;
    for (int i = lsu_seq.size() - 1; i >= 0; i--) begin
      if (rec_squashed[rec_index(lsu_seq[i])]) begin
        if (break_mode == "lsu") begin
          // keeps the return of the squashed load, late, to show the rule check firing
          lsu_due[i] = cycle + 8;
        end else begin
          lsu_seq.delete(i);
          lsu_due.delete(i);
        end
      end
    end
  endtask

  // issue port observer: completions and load requests
  task automatic observe_issues();
    int s;
    int r;
    for (int b = 0; b < lanes; b++) begin
      if (ref_is_valid[b]) begin
        issues_seen++;
        last_progress = cycle;
        s = int'(ref_is_payload[b][95:64]);
        if (s < 0) begin
          fail($sformatf("a lane that the bench sent to be dropped was issued on bank %0d", b));
        end
        r = rec_index(s);
        if (rec_seq[r] != s) begin
          fail($sformatf("issued uop with unknown sequence number %0d on bank %0d", s, b));
        end
        if (!rec_real[r]) begin
          fail($sformatf("a lane that the bench sent as dropped (sequence %0d) was issued on bank %0d", s, b));
        end
        rec_issued[r] = 1'b1;
        if (rec_writes[r] && !rec_squashed[r]) begin
          if (rec_load[r]) begin
            lsu_seq.push_back(s);
            lsu_due.push_back(cycle + 1 + rnd(lsu_latency));
          end else begin
            rec_done[r] = 1'b1;
            rec_done_cycle[r] = cycle;
          end
        end
      end
    end
  endtask

  // load-store unit: returns load tags some cycles after issue
  task automatic lsu_step();
    int n;
    int r;
    int s;
    ld_valid = '0;
    ld_tag[0] = 8'(rnd(256));
    ld_tag[1] = 8'(rnd(256));
    if (!rst_q) begin
      return;
    end
    n = 0;
    for (int i = 0; i < lsu_seq.size() && n < 2; i++) begin
      s = lsu_seq[i];
      r = rec_index(s);
      if (lsu_due[i] <= cycle && !rec_hold[r] && !lsu_hold_all) begin
        if (rec_squashed[r] && last_writer[rec_dest[r]] != s) begin
          fail($sformatf("load-store unit stimulus: tag %h of squashed load %0d returned after rename sent a new writer of it",
                         rec_dest[r], s));
        end
        ld_valid[n] = 1'b1;
        ld_tag[n] = rec_dest[r];
        if (!rec_squashed[r]) begin
          rec_done[r] = 1'b1;
          rec_done_cycle[r] = cycle;
        end
        loads_returned++;
        lsu_seq.delete(i);
        lsu_due.delete(i);
        i--;
        n++;
      end
    end
  endtask

  function automatic bit target_ok(input int seq);
    int r;
    r = rec_index(seq);
    return seq >= 0 && rec_seq[r] == seq && rec_real[r] && !rec_squashed[r] && !rec_mispredicted[r];
  endfunction

  // choose the entry of a mispredicted branch from the queue as the model sees it in cycle 0
  task automatic pick_target(input int kind, input int want, output bit ok, output logic [7:0] id, output int seq);
    logic [7:0] h;
    logic [7:0] t;
    int occ;
    int pending;
    int d;
    int j;
    int idx;
    ok = 1'b0;
    id = '0;
    seq = -1;
    h = model.head;
    t = model.tail;
    occ = int'(8'(t - h));
    pending = $countones(model.dr_valid);
    case (kind)
      MP_INQUEUE: begin
        for (int k = 0; k < 24 && !ok && occ > 0; k++) begin
          d = (k == 0 && want >= 0) ? want % occ : rnd(occ);
          idx = int'(7'(h + 8'(d)));
          seq = int'(model.ent_payload[idx][95:64]);
          if (model.ent_valid[idx] && target_ok(seq)) begin
            ok = 1'b1;
            id = h + 8'(d);
          end
        end
      end
      MP_PASSED: begin
        for (int k = 0; k < 8 && !ok; k++) begin
          j = 1 + rnd(16);
          if (occ + pending + j + 8 <= ENTRIES) begin
            idx = int'(7'(h - 8'(j)));
            seq = int'(model.ent_payload[idx][95:64]);
            if (!model.ent_valid[idx] && target_ok(seq) && rec_issued[rec_index(seq)]) begin
              ok = 1'b1;
              id = h - 8'(j);
            end
          end
        end
      end
      MP_ENTRY: begin
        idx = want % ENTRIES;
        seq = int'(model.ent_payload[idx][95:64]);
        if (model.ent_valid[idx] && target_ok(seq)) begin
          ok = 1'b1;
          id = 8'(want);
        end
      end
      default: begin
        if (!model.mpr_valid && cycle - last_mp_cycle > 3 && occ + pending <= ENTRIES - 1) begin
          d = (want >= 0) ? want % (ENTRIES - occ - pending) : rnd(ENTRIES - occ - pending);
          id = t + 8'(pending) + 8'(d);
          ok = 1'b1;
        end
      end
    endcase
  endtask

  task automatic assert_branch_rule(input int seq, input logic [7:0] id);
    if (!target_ok(seq)) begin
      fail($sformatf("branch unit stimulus: entry %h names uop %0d that is squashed, dropped or already mispredicted", id, seq));
    end
  endtask

  task automatic send_mispredict(input int kind, input int want);
    bit ok;
    logic [7:0] id;
    int seq;
    int r;
    pick_target(kind, want, ok, id, seq);
    if (!ok) begin
      return;
    end
    mp_valid = 1'b1;
    mp_entry = id;
    last_mp_cycle = cycle;
    if (kind == MP_IGNORED) begin
      last_mp_active = 1'b0;
      mispredicts_ignored_sent++;
      return;
    end
    r = rec_index(seq);
    assert_branch_rule(seq, id);
    rec_mispredicted[r] = 1'b1;
    last_mp_active = 1'b1;
    last_mp_seq = seq;
    mispredicts_sent++;
    squash_after(seq);
    rename_drop_until = cycle + 1;
  endtask

  // branch unit
  task automatic branch_step();
    int kind;
    logic [7:0] id;
    int seq;
    mp_valid = 1'b0;
    mp_entry = 8'(rnd(256));
    if (!rst_q) begin
      return;
    end
    if (break_mode == "branch" && !break_branch_done && last_mp_active && last_mp_cycle == cycle - 1) begin
      // names an entry that the mispredict of the previous cycle squashed, to show the rule check firing
      break_branch_done = 1'b1;
      for (int d = 0; d < int'(8'(model.tail - model.head)); d++) begin
        seq = int'(model.ent_payload[7'(model.head + 8'(d))][95:64]);
        if (!mp_valid && rec_seq[rec_index(seq)] == seq && rec_squashed[rec_index(seq)]) begin
          mp_valid = 1'b1;
          mp_entry = model.head + 8'(d);
          assert_branch_rule(seq, mp_entry);
        end
      end
      return;
    end
    if (mp_request_kind >= 0) begin
      kind = mp_request_kind;
      mp_request_kind = -1;
      send_mispredict(kind, mp_request_dist);
      return;
    end
    if (!branch_enable) begin
      return;
    end
    if (last_mp_active && last_mp_cycle == cycle - 1 && chance(p_back_to_back)) begin
      send_mispredict(chance(20) ? MP_PASSED : MP_INQUEUE, -1);
      return;
    end
    if (rnd(1000) < p_mp) begin
      if (chance(p_mp_ignored)) begin
        kind = MP_IGNORED;
      end else if (chance(p_mp_passed)) begin
        kind = MP_PASSED;
      end else begin
        kind = MP_INQUEUE;
      end
      send_mispredict(kind, -1);
    end
  endtask

  // rename: sources
  task automatic pick_source(input int lane, output logic [7:0] tag, output logic ready);
    int s;
    int r;
    int older [$];
    bit found;
    tag = 8'(rnd(CONST_TAGS));
    ready = (rdy_mode == RDY_ZERO) ? 1'b0 : (rdy_mode == RDY_TRUE) ? 1'b1 : chance(50);
    if (src_mode == SRC_GATE && gates.size() > 0 && chance(p_gate_src)) begin
      s = gates[rnd(gates.size())];
      tag = rec_dest[rec_index(s)];
      ready = 1'b0;
      return;
    end
    if (src_mode == SRC_DONE) begin
      found = 1'b0;
      for (int k = 0; k < 4 && !found && writers.size() > 0 && chance(p_dep); k++) begin
        s = writers[writers.size() - 1 - rnd(dep_window < writers.size() ? dep_window : writers.size())];
        r = rec_index(s);
        if (rec_done[r] && cycle - rec_done_cycle[r] >= 1) begin
          found = 1'b1;
          tag = rec_dest[r];
          ready = (rdy_mode == RDY_ZERO) ? 1'b0 : 1'b1;
        end
      end
      return;
    end
    if (writers.size() > 0 && chance(p_dep)) begin
      for (int o = 0; o < lane; o++) begin
        if (group_real[o] && rec_writes[rec_index(group_seq[o])]) begin
          older.push_back(group_seq[o]);
        end
      end
      if (older.size() > 0 && chance(p_group_dep)) begin
        s = older[rnd(older.size())];
        tag = rec_dest[rec_index(s)];
        // rename's own bit is overruled by the older lane of the group
        ready = chance(p_force_ready_blocked);
        return;
      end
      s = writers[writers.size() - 1 - rnd(dep_window < writers.size() ? dep_window : writers.size())];
      r = rec_index(s);
      tag = rec_dest[r];
      ready = (rdy_mode == RDY_ZERO) ? 1'b0 : (rdy_mode == RDY_TRUE) ? rec_done[r] : (rec_done[r] && chance(50));
    end
  endtask

  task automatic new_record(input int seq, input bit real_uop);
    int r;
    r = rec_index(seq);
    rec_seq[r] = seq;
    rec_real[r] = real_uop;
    rec_load[r] = 1'b0;
    rec_writes[r] = 1'b0;
    rec_squashed[r] = !real_uop;
    rec_issued[r] = 1'b0;
    rec_done[r] = 1'b0;
    rec_mispredicted[r] = 1'b0;
    rec_hold[r] = 1'b0;
    rec_dest[r] = '0;
    rec_done_cycle[r] = 0;
    rec_free_delay[r] = 0;
  endtask

  // a lane that the queue drops, without credit or in the shadow of a mispredict, carries no sequence number
  task automatic send_dropped(input int lane);
    dp_valid[lane] = 1'b1;
    dp_dest_tag[lane] = 8'(rnd(256));
    dp_src0_tag[lane] = 8'(rnd(CONST_TAGS));
    dp_src1_tag[lane] = 8'(rnd(CONST_TAGS));
    dp_src0_ready[lane] = 1'b1;
    dp_src1_ready[lane] = 1'b1;
    dp_payload[lane] = make_payload(-1, 1'b0, 1'b1, dp_dest_tag[lane], chance(p_bad_parity));
  endtask

  task automatic send_real(input int lane, input bit scripted);
    int seq;
    int r;
    bit load;
    bit nodest;
    logic [7:0] dest;
    logic [7:0] tag0;
    logic [7:0] tag1;
    logic rdy0;
    logic rdy1;
    seq = next_seq;
    next_seq++;
    r = rec_index(seq);
    new_record(seq, 1'b1);
    if (scripted) begin
      load = script_kind[lane] == 1;
      nodest = script_kind[lane] == 2;
    end else begin
      load = chance(p_load);
      nodest = !load && chance(p_nodest);
    end
    if (!nodest && free_tags.size() == 0 && !(scripted && script_dest[lane] >= 0)) begin
      load = 1'b0;
      nodest = 1'b1;
    end
    if (scripted) begin
      tag0 = 8'(rnd(CONST_TAGS));
      tag1 = 8'(rnd(CONST_TAGS));
      // -2 names the lane before, -3 the lane two before
      if (script_src0[lane] < -1) begin
        tag0 = rec_dest[rec_index(group_seq[lane + script_src0[lane] + 1])];
      end else if (script_src0[lane] >= 0) begin
        tag0 = rec_dest[rec_index(script_src0[lane])];
      end
      if (script_src1[lane] < -1) begin
        tag1 = rec_dest[rec_index(group_seq[lane + script_src1[lane] + 1])];
      end else if (script_src1[lane] >= 0) begin
        tag1 = rec_dest[rec_index(script_src1[lane])];
      end
      if (script_tag0[lane] >= 0) begin
        tag0 = 8'(script_tag0[lane]);
      end
      if (script_tag1[lane] >= 0) begin
        tag1 = 8'(script_tag1[lane]);
      end
      rdy0 = script_rdy0[lane];
      rdy1 = script_rdy1[lane];
      script_seq[lane] = seq;
    end else begin
      pick_source(lane, tag0, rdy0);
      pick_source(lane, tag1, rdy1);
    end
    if (scripted && script_dest[lane] >= 0) begin
      dest = 8'(script_dest[lane]);
    end else begin
      dest = nodest ? 8'(rnd(256)) : free_tags.pop_front();
    end
    rec_load[r] = load;
    rec_writes[r] = !nodest;
    rec_dest[r] = dest;
    rec_free_delay[r] = rnd(free_delay_max + 1);
    if (!nodest) begin
      writers.push_back(seq);
      last_writer[dest] = seq;
    end
    dp_valid[lane] = 1'b1;
    dp_src0_tag[lane] = tag0;
    dp_src0_ready[lane] = rdy0;
    dp_src1_tag[lane] = tag1;
    dp_src1_ready[lane] = rdy1;
    dp_dest_tag[lane] = dest;
    dp_payload[lane] = make_payload(seq, load, nodest, dest, chance(p_bad_parity));
    group_seq[lane] = seq;
    group_real[lane] = 1'b1;
  endtask

  task automatic rename_step();
    logic [3:0] mask;
    int n;
    int credit_left;
    int credited;
    int nocredit;
    bit shadow;
    bit scripted;
    logic [183:0] p;
    for (int l = 0; l < lanes; l++) begin
      dp_valid[l] = 1'b0;
      dp_payload[l] = {rnd64(), rnd64(), rnd64()};
      dp_src0_tag[l] = 8'(rnd(256));
      dp_src1_tag[l] = 8'(rnd(256));
      dp_src0_ready[l] = rnd(2) == 1;
      dp_src1_ready[l] = rnd(2) == 1;
      dp_dest_tag[l] = 8'(rnd(256));
      group_real[l] = 1'b0;
      group_seq[l] = -1;
    end
    credited = 0;
    nocredit = 0;
    if (model.known && rst_q && rename_credits != model.credits) begin
      fail($sformatf("bench rename holds %0d credits, the reference model counts %0d", rename_credits, model.credits));
    end
    if (rst_q) begin
      free_completed();
      shadow = cycle <= rename_drop_until;
      scripted = 1'b0;
      mask = '0;
      if (shadow) begin
        if (chance(60)) begin
          mask = 4'(rnd(16));
        end
      end else if (rename_force_nocredit) begin
        mask = 4'(1 + rnd(15));
      end else if (script_pending) begin
        mask = script_mask;
        scripted = 1'b1;
        script_pending = 1'b0;
        script_cycle = cycle;
      end else if (rename_enable && chance(rename_rate)) begin
        n = rename_full ? 4 : 1 + rnd(rename_max_lanes);
        if (rename_full || rename_contiguous) begin
          mask = 4'((1 << n) - 1);
        end else begin
          while ($countones(mask) < n) begin
            mask[rnd(4)] = 1'b1;
          end
        end
      end
      credit_left = rename_credits;
      for (int l = 0; l < lanes; l++) begin
        if (mask[l]) begin
          if (credit_left == 0) begin
            if (rename_force_nocredit || chance(p_nocredit)) begin
              send_dropped(l);
              nocredit++;
            end
          end else begin
            credit_left--;
            credited++;
            if (shadow || rename_force_nocredit) begin
              send_dropped(l);
              lanes_shadowed++;
            end else begin
              send_real(l, scripted);
            end
          end
        end
      end
      // a store whose filler destination names the source of a later lane
      for (int l = 0; l < 3; l++) begin
        if (group_real[l] && !rec_writes[rec_index(group_seq[l])] && chance(p_filler_match)) begin
          for (int m = 3; m > l; m--) begin
            if (group_real[m]) begin
              dp_dest_tag[l] = dp_src0_tag[m];
            end
          end
          p = dp_payload[l];
          p[167:160] = dp_dest_tag[l];
          dp_payload[l] = set_parity(p, parity_bad(dp_payload[l]));
          rec_dest[rec_index(group_seq[l])] = dp_dest_tag[l];
          filler_matches++;
        end
      end
      if (credited > 0 && nocredit > 0) begin
        partial_groups++;
      end
      lanes_credited += credited;
      lanes_nocredit += nocredit;
      if (!shadow) begin
        measured_dispatches += credited;
      end
    end
    rename_force_nocredit = 1'b0;
    rename_credits = rst_q ? rename_credits + int'(ref_cr_count) - credited : 0;
  endtask

  // register port master
  task automatic random_request(output bit write, output logic [7:0] addr, output logic [31:0] data);
    int op;
    logic [7:0] h;
    int occ;
    write = chance(40);
    data = 32'(rnd64());
    op = rnd(16);
    if (hold_mode == 1 && chance(15)) begin
      op = 10;
    end
    if (chance(p_reg_errors)) begin
      op = 7 + rnd(3);
      write = chance(50);
    end
    h = model.head;
    occ = int'(8'(model.tail - model.head));
    case (op)
      0: addr = 8'h00;
      1: begin
        addr = 8'h01;
        if (throttle_mode == 0) begin
          write = 1'b0;
        end else if (throttle_mode == 2) begin
          data = '0;
        end else begin
          for (int b = 0; b < lanes; b++) begin
            data[4*b +: 4] = chance(50) ? 4'd0 : 4'(1 + rnd(15));
          end
        end
      end
      2: addr = 8'h02;
      3: begin
        addr = 8'h03;
        data[6:0] = chance(80) ? 7'(h + 8'(rnd(occ + 4))) : 7'(rnd(128));
      end
      4, 5, 6: begin
        addr = 8'h04;
        write = chance(10);
      end
      7: addr = 8'h05;
      8: addr = 8'h06;
      9: addr = 8'h07;
      10: begin
        addr = 8'(8 + rnd(248));
        if (hold_mode == 1 && chance(60)) begin
          addr = 8'h08;
          data[3:0] = chance(50) ? 4'd0 : 4'(rnd(16));
        end
        if (addr == 8'h08 && hold_mode == 0) begin
          write = 1'b0;
        end
      end
      11: begin
        addr = chance(50) ? 8'h00 : (chance(50) ? 8'h02 : 8'h04);
        write = 1'b1;
      end
      default: addr = 8'(rnd(8));
    endcase
    if (addr == 8'h01 && throttle_mode == 0) begin
      write = 1'b0;
    end
  endtask

  task automatic master_step();
    bit write;
    logic [7:0] addr;
    logic [31:0] data;
    if (!rst_q) begin
      rp_req = 1'b0;
      rp_write = rnd(2) == 1;
      rp_addr = 8'(rnd(256));
      rp_wdata = 32'(rnd64());
      master_state = 0;
      return;
    end
    if (master_state == 1) begin
      if (ref_rp_ack) begin
        responses++;
        last_rdata = ref_rp_rdata;
        master_state = 0;
      end else if (cycle - master_start > 4) begin
        fail("register port master: no acknowledge within four cycles");
      end
      return;
    end
    if (reg_queue_addr.size() > 0) begin
      write = reg_queue_write.pop_front();
      addr = reg_queue_addr.pop_front();
      data = reg_queue_data.pop_front();
    end else if (reg_enable && chance(p_reg)) begin
      random_request(write, addr, data);
    end else begin
      rp_req = 1'b0;
      rp_write = rnd(2) == 1;
      rp_addr = 8'(rnd(256));
      rp_wdata = 32'(rnd64());
      return;
    end
    rp_req = 1'b1;
    rp_write = write;
    rp_addr = addr;
    rp_wdata = data;
    master_state = 1;
    master_start = cycle;
    reg_accesses++;
    // performed in the next cycle, so the value governs grants from the one after
    if (write && addr == 8'h01) begin
      window_pending = 1'b1;
      window_pending_value = data[15:0];
      window_pending_from = cycle + 2;
    end
    if (write && addr == 8'h08) begin
      bank_hold_pending = 1'b1;
      bank_hold_pending_value = data[3:0];
      bank_hold_pending_from = cycle + 2;
      hold_writes++;
    end
  endtask

  // a grant of cycle g is on is<b> in cycle g+3, so the grants of cycle g are judged three cycles later
  task automatic window_step();
    int g;
    int r;
    logic [3:0] limit;
    bit open;
    bit busy;
    if (!rst_q) begin
      window_origin = cycle + 1;
      window_throttle = '0;
      window_pending = 1'b0;
      window_wake = -1;
      bank_hold = '0;
      bank_hold_pending = 1'b0;
    end else begin
      if (window_pending && cycle >= window_pending_from) begin
        window_throttle = window_pending_value;
        window_pending = 1'b0;
      end
      if (bank_hold_pending && cycle >= bank_hold_pending_from) begin
        bank_hold = bank_hold_pending_value;
        bank_hold_pending = 1'b0;
      end
    end
    r = cycle % 256;
    window_ring_throttle[r] = window_throttle;
    window_ring_phase[r] = 4'(cycle - window_origin);
    window_ring_hold[r] = bank_hold;
    g = cycle - 3;
    r = g % 256;

    // a held bank issues nothing that it granted while held, in every run
    grant_ring[r] = dut_is_valid;
    for (int b = 0; b < lanes; b++) begin
      if (g >= 0 && window_ring_hold[r][b]) begin
        hold_stop_checks++;
        if (dut_is_valid[b] !== 1'b0) begin
          fail($sformatf("bank %0d issued a uop granted in cycle %0d, while ISSUE_HOLD %h held it", b, g, window_ring_hold[r]));
        end
      end
    end

    if (!window_on || g < window_check_from) begin
      return;
    end
    for (int b = 0; b < lanes; b++) begin
      limit = window_ring_throttle[r][4*b +: 4];
      open = !window_ring_hold[r][b] && (limit == 4'd0 || 4'(window_ring_phase[r] - 4'(4 * b)) < limit);
      // a full queue holds ENTRIES/4 ready uops in each bank from the wake, and rename sends no more
      busy = window_wake >= 0 && g >= window_wake && window_grants[b] < ENTRIES / 4;
      window_ring_granted[r][b] = dut_is_valid[b] === 1'b1;
      window_ring_busy[r][b] = busy;
      checks++;
      if (dut_is_valid[b] === 1'b1 && !open) begin
        fail($sformatf("bank %0d issued a uop granted in cycle %0d at phase %0d, outside its window under THROTTLE %h",
                       b, g, window_ring_phase[r], window_ring_throttle[r]));
      end
      if (dut_is_valid[b] !== 1'b1 && open && busy) begin
        fail($sformatf("bank %0d granted nothing in cycle %0d at phase %0d, inside its window under THROTTLE %h and not held, while it held ready uops",
                       b, g, window_ring_phase[r], window_ring_throttle[r]));
      end
      if (!open) begin
        window_closed_checks++;
      end else if (busy) begin
        window_open_checks++;
      end
      if (dut_is_valid[b] === 1'b1 && window_wake >= 0 && g >= window_wake) begin
        window_grants[b]++;
      end
    end
  endtask

  // one clock of every agent, in the middle of the cycle
  task automatic clock_agents();
    window_step();
    check_outputs();
    if (!rst_q) begin
      reset_agents();
    end
    observe_issues();
    rst_n = rst_n_next;
    master_step();
    branch_step();
    lsu_step();
    rename_step();
    if (!model.known || model.tail == model.head) begin
      last_progress = cycle;
    end
    if (hold_queue) begin
      last_progress = cycle;
    end
    if (cycle - last_progress > 1500) begin
      fail("watchdog: no uop issued for 1500 cycles while the queue holds entries");
    end
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run passed %0d cycles", max_cycles));
    end
  endtask

  event agents_done;

  always @(negedge clk) begin
    clock_agents();
    -> agents_done;
  end

  // scenario code changes knobs between two agent clocks
  task automatic tick();
    @(agents_done);
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) tick();
  endtask

  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata);
    int first_count;
    first_count = responses;
    reg_queue_write.push_back(write);
    reg_queue_addr.push_back(addr);
    reg_queue_data.push_back(data);
    while (responses == first_count) begin
      tick();
    end
    rdata = last_rdata;
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    reg_access(1'b0, addr, 32'(rnd64()), value);
    checks++;
    if (value !== expected) begin
      fail($sformatf("register %h read %0h, expected %0h", addr, value, expected));
    end
  endtask

  function automatic bit queue_idle();
    bit idle;
    idle = model.tail == model.head && model.dr_valid == 0 && !model.mpr_valid && dp_valid == 0 && !mp_valid;
    for (int b = 0; b < lanes; b++) begin
      if (model.stage_grant[b].valid || model.stage_read[b].valid || model.is_valid[b]) begin
        idle = 1'b0;
      end
    end
    return idle;
  endfunction

  task automatic release_all();
    for (int i = 0; i < gates.size(); i++) begin
      rec_hold[rec_index(gates[i])] = 1'b0;
    end
    gates.delete();
    lsu_hold_all = 1'b0;
  endtask

  task automatic drain_queue();
    int start;
    rename_enable = 1'b0;
    branch_enable = 1'b0;
    release_all();
    hold_mode = 0;
    if (bank_hold != 4'd0 || (bank_hold_pending && bank_hold_pending_value != 4'd0)) begin
      hold_release_now();
    end
    start = cycle;
    while (!queue_idle() || master_state != 0 || cycle <= rename_drop_until) begin
      tick();
      if (cycle - start > 3000) begin
        fail("drain: the queue did not empty within 3000 cycles");
      end
    end
  endtask

  // held loads that later uops wait on
  task automatic make_gates(input int n);
    script_mask = 4'((1 << n) - 1);
    for (int l = 0; l < lanes; l++) begin
      script_kind[l] = 1;
      script_src0[l] = -1;
      script_src1[l] = -1;
      script_tag0[l] = -1;
      script_tag1[l] = -1;
      script_dest[l] = -1;
      script_rdy0[l] = 1'b1;
      script_rdy1[l] = 1'b1;
    end
    while (rename_credits < n) begin
      tick();
    end
    script_pending = 1'b1;
    while (script_pending) begin
      tick();
    end
    for (int l = 0; l < n; l++) begin
      rec_hold[rec_index(script_seq[l])] = 1'b1;
      gates.push_back(script_seq[l]);
    end
  endtask

  task automatic release_gate(input int i);
    rec_hold[rec_index(gates[i])] = 1'b0;
    gates.delete(i);
  endtask

  task automatic set_defaults();
    rename_enable = 1'b0;
    rename_rate = 100;
    rename_max_lanes = 4;
    rename_full = 1'b0;
    rename_contiguous = 1'b0;
    p_load = 20;
    p_nodest = 15;
    p_dep = 60;
    p_group_dep = 30;
    dep_window = 8;
    rdy_mode = RDY_MIX;
    src_mode = SRC_RANDOM;
    p_gate_src = 0;
    p_bad_parity = 0;
    p_nocredit = 0;
    rename_force_nocredit = 1'b0;
    p_filler_match = 0;
    p_force_ready_blocked = 0;
    free_delay_max = 3;
    p_reuse_fast = 0;
    lsu_latency = 6;
    lsu_hold_all = 1'b0;
    branch_enable = 1'b0;
    p_mp = 0;
    p_mp_passed = 20;
    p_mp_ignored = 10;
    p_back_to_back = 30;
    mp_request_kind = -1;
    mp_request_dist = -1;
    reg_enable = 1'b0;
    p_reg = 20;
    throttle_mode = 0;
    p_reg_errors = 0;
    hold_mode = 0;
  endtask

  task automatic randomize_knobs(input bit allow_nocredit);
    rename_enable = 1'b1;
    rename_rate = 20 + rnd(81);
    rename_max_lanes = 1 + rnd(4);
    rename_full = chance(15);
    rename_contiguous = chance(30);
    p_load = rnd(40);
    p_nodest = rnd(30);
    p_dep = 20 + rnd(75);
    p_group_dep = rnd(50);
    dep_window = 1 + rnd(16);
    rdy_mode = rnd(3);
    src_mode = SRC_RANDOM;
    p_bad_parity = chance(30) ? rnd(6) : 0;
    p_nocredit = allow_nocredit ? rnd(30) : 0;
    p_filler_match = rnd(40);
    p_force_ready_blocked = rnd(30);
    free_delay_max = rnd(5);
    p_reuse_fast = rnd(60);
    lsu_latency = 1 + rnd(12);
    branch_enable = 1'b1;
    p_mp = rnd(50);
    p_mp_passed = rnd(30);
    p_mp_ignored = rnd(25);
    p_back_to_back = rnd(50);
    reg_enable = 1'b1;
    p_reg = 10 + rnd(50);
    throttle_mode = rnd(3);
  endtask

  // scripted single groups
  task automatic send_script(input logic [3:0] mask);
    script_mask = mask;
    while (rename_credits < $countones(mask) || cycle <= rename_drop_until) begin
      tick();
    end
    script_pending = 1'b1;
    while (script_pending) begin
      tick();
    end
  endtask

  task automatic script_lane(input int lane, input int kind, input int src0, input bit rdy0,
                             input int src1, input bit rdy1);
    script_kind[lane] = kind;
    script_src0[lane] = src0;
    script_rdy0[lane] = rdy0;
    script_src1[lane] = src1;
    script_rdy1[lane] = rdy1;
    script_tag0[lane] = -1;
    script_tag1[lane] = -1;
    script_dest[lane] = -1;
  endtask

  // a scripted lane with its tags given directly
  task automatic script_tags(input int lane, input int kind, input int dest, input int tag0, input bit rdy0,
                             input int tag1, input bit rdy1);
    script_lane(lane, kind, -1, rdy0, -1, rdy1);
    script_dest[lane] = dest;
    script_tag0[lane] = tag0;
    script_tag1[lane] = tag1;
  endtask

  function automatic int bank_of_seq(input int seq);
    int found;
    found = -1;
    for (int b = 0; b < lanes; b++) begin
      if (ref_is_valid[b] && int'(ref_is_payload[b][95:64]) == seq) begin
        found = b;
      end
    end
    return found;
  endfunction

  task automatic wait_issue(input int seq, output int when, output int bank);
    int start;
    start = cycle;
    bank = -1;
    while (bank < 0) begin
      tick();
      bank = bank_of_seq(seq);
      if (cycle - start > 200) begin
        fail($sformatf("uop %0d did not issue within 200 cycles", seq));
      end
    end
    when = cycle;
  endtask

  task automatic fill_until(input int occupancy, input int limit);
    int start;
    start = cycle;
    rename_enable = 1'b1;
    while (int'(8'(model.tail - model.head)) < occupancy && cycle - start < limit) begin
      tick();
    end
    rename_enable = 1'b0;
    wait_cycles(3);
  endtask

  task automatic test_directed();
    logic [31:0] value;
    int sent;
    int when0;
    int when1;
    int bank0;
    int bank1;
    int counts [4];
    int expected [4];

    // register map after reset
    expect_read(8'h00, ID_VALUE);
    for (int a = 1; a < 8; a++) begin
      expect_read(8'(a), 32'h0);
    end
    expect_read(8'h08, 32'h0);
    expect_read(8'h80, 32'h0);
    expect_read(8'hff, 32'h0);

    // writable fields, read-only and unused addresses
    reg_access(1'b1, 8'h01, 32'hffff4321, value);
    if (value !== 32'h0) fail("THROTTLE write did not return the old value 0");
    expect_read(8'h01, 32'h00004321);
    reg_access(1'b1, 8'h03, 32'hffffff85, value);
    expect_read(8'h03, 32'h00000005);
    reg_access(1'b1, 8'h00, 32'hdeadbeef, value);
    if (value !== ID_VALUE) fail("write to ID did not return ID");
    expect_read(8'h00, ID_VALUE);
    reg_access(1'b1, 8'h02, 32'hffffffff, value);
    expect_read(8'h02, 32'h0);
    reg_access(1'b1, 8'h44, 32'h12345678, value);
    if (value !== 32'h0) fail("write to an unused address did not return 0");
    reg_access(1'b1, 8'h01, 32'h0, value);
    if (value !== 32'h4321) fail("THROTTLE write did not return the old value");
    reg_access(1'b1, 8'h03, 32'h0, value);

    // one uop on lane 2 lands in entry 0 and issues five cycles after it was sent
    script_lane(2, 0, -1, 1'b1, -1, 1'b0);
    send_script(4'b0100);
    sent = script_cycle;
    wait_issue(script_seq[2], when0, bank0);
    checks++;
    if (when0 != sent + 5 || bank0 != 0 || dut_is_entry[0] !== 8'h00) begin
      fail($sformatf("single uop sent in cycle %0d issued in cycle %0d on bank %0d, expected cycle %0d on bank 0 as entry 0",
                     sent, when0, bank0, sent + 5));
    end

    // producer and consumer in one group issue two cycles apart
    script_lane(0, 0, -1, 1'b1, -1, 1'b1);
    script_lane(1, 0, -2, 1'b0, -1, 1'b1);
    send_script(4'b0011);
    wait_issue(script_seq[0], when0, bank0);
    bank1 = -1;
    while (bank1 < 0) begin
      tick();
      bank1 = bank_of_seq(script_seq[1]);
      if (cycle - when0 > 50) fail("consumer did not issue");
    end
    when1 = cycle;
    checks++;
    if (when1 != when0 + 2) begin
      fail($sformatf("consumer issued %0d cycles after its producer, expected 2", when1 - when0));
    end

    // load and its consumer, and a store whose filler destination is the consumer's source
    script_lane(0, 1, -1, 1'b1, -1, 1'b1);
    script_lane(1, 2, -1, 1'b1, -1, 1'b1);
    script_lane(2, 0, -2, 1'b0, -1, 1'b0);
    script_lane(3, 0, -1, 1'b0, -1, 1'b0);
    script_src0[2] = -3;
    p_filler_match = 100;
    send_script(4'b1111);
    p_filler_match = 0;
    wait_cycles(30);

    // throttle against grants: 1, 2, 4 and 8 grant cycles in 16
    drain_queue();
    make_gates(1);
    src_mode = SRC_GATE;
    p_gate_src = 100;
    rdy_mode = RDY_ZERO;
    p_load = 0;
    p_nodest = 0;
    rename_full = 1'b1;
    fill_until(ENTRIES, 100);
    reg_access(1'b1, 8'h01, 32'h8421, value);
    release_gate(0);
    src_mode = SRC_RANDOM;
    wait_cycles(24);
    for (int b = 0; b < lanes; b++) begin
      counts[b] = 0;
    end
    repeat (32) begin
      tick();
      for (int b = 0; b < lanes; b++) begin
        counts[b] += int'(dut_is_valid[b]);
      end
    end
    expected[0] = 2;
    expected[1] = 4;
    expected[2] = 8;
    expected[3] = 16;
    for (int b = 0; b < lanes; b++) begin
      checks++;
      if (counts[b] != expected[b]) begin
        fail($sformatf("bank %0d issued %0d uops in 32 cycles under THROTTLE 8421, expected %0d", b, counts[b], expected[b]));
      end
    end

    // throttle rewritten while grants go on, with entry-state reads
    reg_enable = 1'b1;
    p_reg = 60;
    throttle_mode = 1;
    wait_cycles(200);
    reg_enable = 1'b0;
    wait_cycles(4);
    reg_access(1'b1, 8'h01, 32'h0, value);
    drain_queue();

    // short mixed traffic
    randomize_knobs(1'b0);
    wait_cycles(400);
  endtask

  task automatic test_random();
    for (int phase = 0; phase < 7; phase++) begin
      randomize_knobs(seed % 2 == 0);
      if (chance(30)) begin
        make_gates(1);
        src_mode = SRC_GATE;
        p_gate_src = 30 + rnd(50);
        wait_cycles(60 + rnd(60));
        release_gate(0);
        src_mode = SRC_RANDOM;
      end
      wait_cycles(250 + rnd(200));
    end
  endtask

  task automatic test_workload();
    int window;
    int issued;
    int dispatched;
    real issue_rate;
    real dispatch_rate;
    set_defaults();
    rename_enable = 1'b1;
    rename_full = 1'b1;
    rename_rate = 100;
    src_mode = SRC_DONE;
    rdy_mode = RDY_TRUE;
    p_dep = 70;
    dep_window = 24;
    p_load = 15;
    p_nodest = 15;
    lsu_latency = 4;
    free_delay_max = 2;
    reg_enable = 1'b1;
    p_reg = 30;
    throttle_mode = 0;
    wait_cycles(100);
    window = 2000;
    issued = 0;
    measured_dispatches = 0;
    repeat (window) begin
      tick();
      issued += $countones(dut_is_valid);
    end
    dispatched = int'(measured_dispatches);
    issue_rate = real'(issued) / real'(window);
    dispatch_rate = real'(dispatched) / real'(window);
    $display("FIGURE issue_per_cycle %0.2f", issue_rate);
    $display("FIGURE dispatch_per_cycle %0.2f", dispatch_rate);
    $display("FIGURE cycles %0d", window);
    expect_read(8'h08, 32'h0);
    if (issued < 4 * window || dispatched < 4 * window) begin
      fail($sformatf("sustained workload below four a cycle: %0d issues and %0d dispatches in %0d cycles",
                     issued, dispatched, window));
    end
  endtask

  task automatic test_wakeup();
    set_defaults();
    rename_enable = 1'b1;
    rdy_mode = RDY_ZERO;
    p_dep = 85;
    p_group_dep = 40;
    p_load = 25;
    p_nodest = 20;
    p_filler_match = 80;
    free_delay_max = 0;
    p_reuse_fast = 80;
    reg_enable = 1'b1;
    p_reg = 60;
    for (int phase = 0; phase < 8; phase++) begin
      rename_rate = 25 * (1 + phase % 4);
      dep_window = 1 << (phase % 4);
      lsu_latency = 1 + phase % 5;
      rename_contiguous = phase % 2 == 1;
      wait_cycles(300);
    end
  endtask

  // tag of lane b in slot j of a batch, turned by the round so that every tag passes through every bank
  function automatic int table_tag(input int round, input int batch, input int slot, input int lane);
    int index;
    index = 16 * (((batch % 16) + 16) % 16) + 4 * slot + (lane + round) % 4;
    return (index * 167 + 13) % 256;
  endfunction

  // a tag of the batch before, whose producers have all broadcast
  function automatic int done_tag(input int batch);
    return table_tag(0, batch - 1, rnd(4), rnd(4));
  endfunction

  task automatic send_table_group();
    checks++;
    if (((model.tail + 8'($countones(model.dr_valid))) & 8'd3) != 8'd0) begin
      fail("bench: a ready-table group does not start in bank 0");
    end
    send_script(4'b1111);
  endtask

  // a batch holds 16 tags outstanding behind loads, each just broadcast by an older writer in the same bank,
  // and sends consumers of them with rename's ready bit at 0 while the buses carry other tags or none; their
  // other sources name the tags of the batch before, which only the table holds ready after writers on every lane
  task automatic table_batch(input int round, input int batch);
    int first;
    int slot;
    int place;
    int tag;
    int early [$];
    int late [$];
    first = (round + batch) % 2;
    for (int step = 0; step <= 26; step++) begin
      slot = step / 6;
      place = step % 6;
      if (step == 24) begin
        for (int b = 0; b < 4; b++) begin
          script_tags(b, 0, table_tag(0, batch + 1, 0, b), done_tag(batch), 1'b0, done_tag(batch), 1'b0);
        end
        send_table_group();
      end else if (place == 0 && slot < 4) begin
        for (int b = 0; b < 4; b++) begin
          script_tags(b, 0, table_tag(round, batch, slot, b), done_tag(batch), chance(50), done_tag(batch), chance(50));
        end
        send_table_group();
      end else if (place == 5 && slot == 3 && round >= 2) begin
        // producers that wait on the loads of slot 2 instead of loads of their own
        for (int b = 0; b < 4; b++) begin
          script_tags(b, 0, table_tag(round, batch, slot, b), table_tag(round, batch, 2, b), 1'b0, done_tag(batch), 1'b0);
        end
        send_table_group();
      end else if (place == 5 && slot < 4) begin
        for (int b = 0; b < 4; b++) begin
          script_tags(b, 1, table_tag(round, batch, slot, b), done_tag(batch), chance(50), done_tag(batch), chance(50));
        end
        send_table_group();
        for (int b = 0; b < 4; b++) begin
          rec_hold[rec_index(script_seq[b])] = 1'b1;
          if (slot / 2 == first) begin
            early.push_back(script_seq[b]);
          end else begin
            late.push_back(script_seq[b]);
          end
        end
      end else if (place == 1 && slot >= 1) begin
        for (int b = 0; b < 4; b++) begin
          script_tags(b, 2, rnd(256), table_tag(round, batch, slot - 1, (b + 1) % 4), 1'b0, done_tag(batch), 1'b0);
        end
        send_table_group();
      end else if (place == 2 && slot >= 1) begin
        for (int b = 0; b < 4; b++) begin
          script_tags(b, 2, rnd(256), done_tag(batch), 1'b0, table_tag(round, batch, slot - 1, (b + 2) % 4), 1'b0);
        end
        send_table_group();
      end else begin
        tick();
      end
    end
    wait_cycles(3);

    // stores whose unused destination names an outstanding tag, granted in every bank
    for (int m = 0; m < 4; m++) begin
      for (int b = 0; b < 4; b++) begin
        script_tags(b, 2, table_tag(round, batch, m, (b + 1) % 4), done_tag(batch), 1'b0, done_tag(batch), 1'b0);
      end
      send_table_group();
    end
    wait_cycles(3);

    // consumers of every outstanding tag after broadcasts on every bank
    for (int m = 0; m < 4; m++) begin
      for (int b = 0; b < 4; b++) begin
        tag = table_tag(round, batch, m, b);
        if ((m + b) % 2 == 0) begin
          script_tags(b, 2, rnd(256), tag, 1'b0, done_tag(batch), 1'b0);
        end else begin
          script_tags(b, 2, rnd(256), done_tag(batch), 1'b0, tag, 1'b0);
        end
      end
      send_table_group();
    end

    // half of the loads return on both load buses, then the other half gets consumers
    for (int i = 0; i < early.size(); i++) begin
      rec_hold[rec_index(early[i])] = 1'b0;
    end
    wait_cycles(8);
    for (int m = 0; m < 2; m++) begin
      slot = 2 * (1 - first) + m;
      for (int b = 0; b < 4; b++) begin
        script_tags(b, 2, rnd(256), table_tag(round, batch, slot, (b + 3) % 4), 1'b0, done_tag(batch), 1'b0);
      end
      send_table_group();
    end
    wait_cycles(2);
    for (int i = 0; i < late.size(); i++) begin
      rec_hold[rec_index(late[i])] = 1'b0;
    end
    drain_queue();
  endtask

  task automatic test_ready_table();
    int rounds;
    set_defaults();
    lsu_latency = 2;
    // a single round leaves banks untried, to show the purpose check firing
    rounds = (break_mode == "table") ? 1 : 4;
    for (int round = 0; round < rounds; round++) begin
      for (int batch = 0; batch < 16; batch++) begin
        table_batch(round, batch);
      end
    end
  endtask

  task automatic wrap_round(input int target);
    int k;
    drain_queue();
    k = (target - int'(model.head[1:0]) - 2 + 8) % 4;
    if (k > 0) begin
      for (int l = 0; l < lanes; l++) begin
        script_lane(l, 0, -1, 1'b1, -1, 1'b1);
      end
      send_script(4'((1 << k) - 1));
      drain_queue();
    end
    make_gates(2);
    while (!queue_idle()) begin
      tick();
    end
    if (int'(model.head[1:0]) != target) begin
      fail($sformatf("bench: head %h is not in bank %0d", model.head, target));
    end
    src_mode = SRC_GATE;
    p_gate_src = 80;
    rdy_mode = RDY_ZERO;
    p_load = 10;
    p_nodest = 10;
    p_dep = 30;
    rename_full = 1'b1;
    rename_rate = 100;
    fill_until(ENTRIES, 100);
    if (int'(8'(model.tail - model.head)) != ENTRIES) begin
      fail("bench: the queue did not fill");
    end
    wait_cycles(2);
    release_gate(0);
    rename_enable = 1'b1;
    rename_rate = 70;
    wait_cycles(40);
    release_gate(0);
    wait_cycles(30);
    rename_enable = 1'b0;
    src_mode = SRC_RANDOM;
  endtask

  task automatic test_full_wrap();
    int banks [8];
    banks = '{1, 2, 3, 1, 2, 3, 0, 2};
    set_defaults();
    reg_enable = 1'b1;
    p_reg = 20;
    for (int i = 0; i < 8; i++) begin
      wrap_round(banks[i]);
    end
  endtask

  // a full queue whose older half waits on a held load and whose younger half is ready
  task automatic peel_fill();
    int old_gate;
    int young_gate;
    drain_queue();
    make_gates(2);
    old_gate = gates[0];
    young_gate = gates[1];
    src_mode = SRC_GATE;
    p_gate_src = 100;
    rdy_mode = RDY_ZERO;
    p_load = 15;
    p_nodest = 15;
    rename_full = 1'b1;
    rename_rate = 100;
    gates.delete();
    gates.push_back(old_gate);
    fill_until(ENTRIES / 2, 60);
    gates.delete();
    gates.push_back(young_gate);
    fill_until(ENTRIES, 60);
    gates.delete();
    gates.push_back(old_gate);
    rec_hold[rec_index(young_gate)] = 1'b0;
    wait_cycles(3);
  endtask

  task automatic test_mispredict();
    int old_gate;
    int young_gate;
    int fill;
    int sweep;
    int kind;
    int want;
    int occ;
    int bursts;
    int step;
    logic [7:0] position;
    sweep = 0;
    set_defaults();
    reg_enable = 1'b1;
    p_reg = 20;
    for (int round = 0; round < 32; round++) begin
      drain_queue();
      make_gates(2);
      old_gate = gates[0];
      young_gate = gates[1];
      fill = (round % 3 == 0) ? ENTRIES - 2 : 8 + rnd(100);
      src_mode = SRC_GATE;
      p_gate_src = 70;
      rdy_mode = RDY_ZERO;
      p_load = 15;
      p_nodest = 15;
      p_dep = 30;
      rename_full = 1'b1;
      rename_rate = 100;
      gates.delete();
      gates.push_back(old_gate);
      fill_until(fill / 2, 60);
      gates.delete();
      gates.push_back(young_gate);
      fill_until(fill, 60);
      gates.delete();
      gates.push_back(old_gate);

      // the younger half becomes ready in every bank
      rec_hold[rec_index(young_gate)] = 1'b0;
      wait_cycles(2 + rnd(6));
      rename_enable = 1'b1;
      rename_full = 1'b0;
      rename_rate = 50;
      src_mode = SRC_RANDOM;
      bursts = 1 + rnd(6);
      for (int k = 0; k < bursts; k++) begin
        occ = int'(8'(model.tail - model.head));
        case (sweep % 10)
          6: begin
            kind = MP_PASSED;
            want = -1;
          end
          7: begin
            kind = MP_IGNORED;
            want = (sweep / 10) % 3;
          end
          default: begin
            kind = MP_INQUEUE;
            want = (sweep % 2 == 0) ? sweep / 2 : occ - 1 - (sweep / 2) % (occ > 0 ? occ : 1);
          end
        endcase
        if (kind == MP_IGNORED) begin
          rename_enable = 1'b0;
          wait_cycles(4);
          rename_enable = 1'b1;
        end
        mp_request_kind = kind;
        mp_request_dist = want;
        tick();
        if (sweep % 10 == 8 || sweep % 10 == 3) begin
          mp_request_kind = chance(30) ? MP_PASSED : MP_INQUEUE;
          mp_request_dist = -1;
          tick();
        end
        sweep++;
        wait_cycles(rnd(5));
      end
      rename_enable = 1'b0;
      rec_hold[rec_index(old_gate)] = 1'b0;
      gates.delete();
      wait_cycles(10);
    end

    // back-to-back mispredicts that peel a full queue from the tail, first one entry at a time for every
    // distance from the head, then with growing steps for every distance from the tail
    step = 0;
    for (int pass = 0; pass == 0 || step < ENTRIES; pass++) begin
      peel_fill();
      position = model.tail - 8'd2;
      if (pass == 0) begin
        while (position != model.head - 8'd1 && int'(8'(position - model.head)) < ENTRIES) begin
          mp_request_kind = MP_ENTRY;
          mp_request_dist = int'(position);
          tick();
          position = position - 8'd1;
        end
      end else begin
        position = model.tail - 8'd1 - 8'(step);
        while (step < ENTRIES && int'(8'(position - model.head)) < ENTRIES) begin
          mp_request_kind = MP_ENTRY;
          mp_request_dist = int'(position);
          tick();
          step++;
          position = position - 8'(step);
        end
      end
      wait_cycles(4);
      release_all();
      wait_cycles(4);
    end

    // mispredicts in random traffic
    randomize_knobs(1'b0);
    p_mp = 80;
    p_back_to_back = 50;
    wait_cycles(800);
  endtask

  task automatic test_errors();
    logic [31:0] value;
    int left;

    // parity errors sent from rename
    randomize_knobs(1'b0);
    p_bad_parity = 50;
    rename_rate = 50 + rnd(51);
    p_mp = 10;
    reg_enable = 1'b1;
    p_reg = 70;
    p_reg_errors = 70;
    throttle_mode = 0;
    wait_cycles(700);
    drain_queue();
    reg_access(1'b0, 8'h06, 32'h0, value);
    reg_access(1'b1, 8'h06, 32'h0, value);
    reg_access(1'b1, 8'h05, 32'h3, value);
    expect_read(8'h05, 32'h0);
    expect_read(8'h06, 32'h0);

    // a group larger than the credits, then lanes without credit against a full queue
    p_bad_parity = 5;
    make_gates(1);
    src_mode = SRC_GATE;
    p_gate_src = 100;
    rdy_mode = RDY_ZERO;
    rename_full = 1'b0;
    rename_max_lanes = 1;
    rename_rate = 100;
    branch_enable = 1'b0;
    left = 1 + rnd(3);
    rename_enable = 1'b1;
    while (rename_credits > left) begin
      tick();
    end
    rename_full = 1'b1;
    p_nocredit = 100;
    tick();
    rename_full = 1'b0;
    rename_max_lanes = 4;
    rename_rate = 70;
    wait_cycles(150);
    reg_enable = 1'b0;
    wait_cycles(4);
    reg_access(1'b1, 8'h01, 32'h8421, value);
    reg_enable = 1'b1;
    release_gate(0);
    src_mode = SRC_RANDOM;
    rename_full = 1'b1;
    wait_cycles(200);
    reg_enable = 1'b0;
    wait_cycles(4);
    reg_access(1'b1, 8'h01, 32'h0, value);
    reg_enable = 1'b1;
    p_nocredit = 0;
    drain_queue();
    reg_access(1'b1, 8'h07, 32'h0, value);
    reg_access(1'b1, 8'h05, 32'h2, value);
    expect_read(8'h07, 32'h0);
  endtask

  // both error counts up to their limit of ffff
  task automatic test_saturate();
    max_cycles = 40000;
    set_defaults();
    make_gates(1);
    src_mode = SRC_GATE;
    p_gate_src = 100;
    rdy_mode = RDY_ZERO;
    rename_full = 1'b1;
    fill_until(ENTRIES, 100);
    hold_queue = 1'b1;
    p_nocredit = 100;
    rename_enable = 1'b1;
    wait_cycles(16400);
    rename_enable = 1'b0;
    hold_queue = 1'b0;
    expect_read(8'h07, 32'h0000ffff);
    p_nocredit = 0;
    drain_queue();

    src_mode = SRC_DONE;
    rdy_mode = RDY_TRUE;
    p_bad_parity = 100;
    p_load = 0;
    rename_enable = 1'b1;
    rename_rate = 100;
    wait_cycles(16400);
    expect_read(8'h06, 32'h0000ffff);
    expect_read(8'h05, 32'h00000003);
  endtask

  task automatic reset_pulse(input int low_cycles, input bit request_first);
    logic [31:0] value;
    int nocredit_before;
    int lanes;
    int first;
    bit enable;
    p_bad_parity = 0;
    p_nocredit = 0;

    // a read that first appears in the cycle in which rst_n falls is discarded by the reset, so it is
    // never acknowledged and rp_rdata keeps the value of the last acknowledge
    while (master_state != 0 || reg_queue_addr.size() > 0) begin
      tick();
    end
    reg_queue_write.push_back(1'b0);
    reg_queue_addr.push_back(last_rdata !== ID_VALUE ? 8'h00 : 8'h05);
    reg_queue_data.push_back(32'(rnd64()));
    rst_n_next = 1'b0;
    tick();
    repeat (low_cycles - 1) tick();
    rst_n_next = 1'b1;
    tick();

    // first cycle after the internal reset: a lane without credit and a register request
    rename_force_nocredit = 1'b1;
    nocredit_before = int'(lanes_nocredit);
    reg_queue_write.push_back(!request_first);
    reg_queue_addr.push_back(reset_access_hold ? 8'h08 : request_first ? 8'h00 : 8'h01);
    reg_queue_data.push_back(reset_access_hold ? 32'hffff321a : 32'h00003210);
    tick();
    first = cycle;
    reset_first_cycle = first;
    lanes = int'(lanes_nocredit) - nocredit_before;
    checks++;
    if (dut_cr_count !== 8'(ENTRIES)) begin
      fail($sformatf("cr_count in the first cycle after reset is %0d, expected %0d", dut_cr_count, ENTRIES));
    end
    if (lanes == 0 || master_start != first) begin
      fail("bench: no lane or request in the first cycle after reset");
    end
    tick();
    tick();
    checks++;
    if (dut_rp_ack !== 1'b1) begin
      fail("register request of the first cycle after reset not acknowledged two cycles later");
    end
    if (reset_access_hold && dut_rp_rdata !== 32'h0) begin
      fail($sformatf("ISSUE_HOLD %s in the first cycle after reset returned %0h, expected its reset value 0",
                     request_first ? "read" : "write", dut_rp_rdata));
    end
    if (!reset_access_hold && request_first && dut_rp_rdata !== ID_VALUE) begin
      fail("ID read in the first cycle after reset returned a wrong value");
    end
    enable = reg_enable;
    reg_enable = 1'b0;
    expect_read(8'h07, 32'(lanes));
    expect_read(8'h05, 32'h2);
    if (!request_first) begin
      expect_read(reset_access_hold ? 8'h08 : 8'h01, reset_access_hold ? 32'ha : 32'h3210);
    end
    reg_access(1'b1, 8'h05, 32'h3, value);
    reg_access(1'b1, 8'h07, 32'h0, value);
    reg_enable = enable;
    resets_done++;
  endtask

  task automatic test_reset();
    int lengths [6];
    lengths = '{1, 2, 3, 1, 5, 2};
    for (int i = 0; i < 6; i++) begin
      randomize_knobs(1'b0);
      p_reg = 40;
      throttle_mode = 2;
      wait_cycles(150 + rnd(250));
      reset_pulse(lengths[i], i % 2 == 0);
    end
    randomize_knobs(1'b0);
    wait_cycles(300);
  endtask

  function automatic logic [3:0] window_phase();
    return 4'(cycle - window_origin);
  endfunction

  // a full queue of uops that all wait on one held load
  task automatic window_fill();
    drain_queue();
    window_wake = -1;
    make_gates(1);
    src_mode = SRC_GATE;
    p_gate_src = 100;
    rdy_mode = RDY_ZERO;
    rename_full = 1'b1;
    fill_until(ENTRIES, 100);
    checks++;
    if (int'(8'(model.tail - model.head)) != ENTRIES) begin
      fail("bench: the queue did not fill");
    end
  endtask

  // the load returns at phase 14, so its waiters can be granted from phase 0 on
  task automatic window_release(output int wake);
    while (window_phase() != 4'd13) begin
      tick();
    end
    release_gate(0);
    src_mode = SRC_RANDOM;
    tick();
    if (ld_valid == 2'b00) begin
      fail("bench: the held load did not return in the cycle after its release");
    end
    wake = cycle + 2;
    for (int b = 0; b < lanes; b++) begin
      window_grants[b] = 0;
    end
    window_wake = wake;
  endtask

  // a THROTTLE write that governs grants from cycle first
  task automatic window_write(input logic [15:0] value, input int first);
    logic [31:0] old;
    logic [15:0] previous;
    while (cycle < first - 3) begin
      tick();
    end
    if (cycle != first - 3 || master_state != 0) begin
      fail($sformatf("bench: THROTTLE write for cycle %0d could not start in time", first));
    end
    previous = window_throttle;
    if (window_pending) begin
      previous = window_pending_value;
    end
    reg_access(1'b1, 8'h01, {16'(rnd64()), value}, old);
    checks++;
    if (master_start + 2 != first) begin
      fail($sformatf("bench: THROTTLE write governs grants from cycle %0d, intended %0d", master_start + 2, first));
    end
    if (old !== {16'h0, previous}) begin
      fail($sformatf("THROTTLE write returned %0h, expected the old value %0h", old, previous));
    end
  endtask

  // the 16 grant cycles from first, which has phase 0
  task automatic window_period(input int first, input logic [15:0] throttle);
    int r;
    int count;
    int start;
    int starts [4];
    int expected;
    int limit;
    bit now;
    bit earlier;
    bit equal;
    logic [3:0] held;
    while (cycle < first + 18) begin
      tick();
    end
    if (cycle - first > 200 || window_ring_phase[first % 256] != 4'd0) begin
      fail($sformatf("bench: period from cycle %0d is out of the record or not at phase 0", first));
    end
    held = window_ring_hold[first % 256];
    equal = throttle == {4{throttle[3:0]}} && held == 4'd0;
    for (int b = 0; b < lanes; b++) begin
      limit = held[b] ? -1 : int'(throttle[4*b +: 4]);
      count = 0;
      start = -1;
      for (int p = 0; p < 16; p++) begin
        r = (first + p) % 256;
        if (window_ring_throttle[r] !== throttle || window_ring_hold[r] !== held || !window_ring_busy[r][b]) begin
          fail($sformatf("bench: in cycle %0d THROTTLE is %h, not %h, ISSUE_HOLD %h, not %h, or bank %0d has no ready uop",
                         first + p, window_ring_throttle[r], throttle, window_ring_hold[r], held, b));
        end
        now = window_ring_granted[r][b];
        earlier = window_ring_granted[(first + (p + 15) % 16) % 256][b];
        count += int'(now);
        if (now && !earlier) begin
          if (start >= 0) begin
            fail($sformatf("bank %0d opened twice in the 16 cycles from %0d under THROTTLE %h", b, first, throttle));
          end
          start = p;
        end
      end
      starts[b] = start;
      expected = (limit == 0) ? 16 : (limit < 0) ? 0 : limit;
      checks++;
      if (count != expected) begin
        fail($sformatf("bank %0d granted in %0d of the 16 cycles from %0d under THROTTLE %h and ISSUE_HOLD %h, expected %0d",
                       b, count, first, throttle, held, expected));
      end
      if (start != ((limit <= 0) ? -1 : 4 * b)) begin
        fail($sformatf("bank %0d window opened at phase %0d under THROTTLE %h and ISSUE_HOLD %h, expected phase %0d",
                       b, start, throttle, held, (limit <= 0) ? -1 : 4 * b));
      end
    end
    if (equal && throttle[3:0] != 4'd0) begin
      for (int b = 1; b < lanes; b++) begin
        checks++;
        if (starts[b] - starts[b - 1] != 4) begin
          fail($sformatf("windows of banks %0d and %0d open %0d cycles apart under THROTTLE %h, expected 4",
                         b - 1, b, starts[b] - starts[b - 1], throttle));
        end
      end
    end
    if (throttle == 16'h4444) begin
      for (int p = 0; p < 16; p++) begin
        checks++;
        if (window_ring_granted[(first + p) % 256] != (4'(1 << (p / 4)) & ~held)) begin
          fail($sformatf("under THROTTLE 4444 and ISSUE_HOLD %h phase %0d granted in banks %b, expected %b",
                         held, p, window_ring_granted[(first + p) % 256], 4'(1 << (p / 4)) & ~held));
        end
      end
    end
    $display("SUMMARY THROTTLE %h ISSUE_HOLD %h from cycle %0d: windows open at phases %0d %0d %0d %0d", throttle, held,
             first, starts[0], starts[1], starts[2], starts[3]);
    window_periods++;
  endtask

  // a full queue released under throttle, one or two periods, then a second value for one more
  task automatic window_pair(input logic [15:0] first_value, input int periods, input logic [15:0] second_value);
    int wake;
    window_fill();
    window_write(first_value, cycle + 3);
    window_release(wake);
    if (second_value != first_value) begin
      window_write(second_value, wake + 16 * periods);
    end
    for (int k = 0; k < periods; k++) begin
      window_period(wake + 16 * k, first_value);
    end
    window_period(wake + 16 * periods, second_value);
    window_write(16'h0, cycle + 3);
  endtask

  task automatic test_stagger();
    int wake;
    logic [31:0] value;
    set_defaults();
    p_load = 0;
    p_nodest = 20;
    lsu_latency = 1;
    window_on = 1'b1;
    window_check_from = cycle;

    // equal throttles, then a write at the start of a period
    window_pair(16'h4444, 2, 16'hffff);
    window_pair(16'haaaa, 2, 16'h1111);

    // unequal throttles, one bank at 0 beside others
    window_pair(16'hf931, 1, 16'hf931);
    window_pair(16'h3052, 1, 16'h0d70);

    // writes inside open windows: bank 0 cut short and bank 1 stretched at phase 6, bank 2 opened for good
    // and bank 3 narrowed at phase 10, bank 3 reopened and bank 2 closed at phase 13, all open at phase 2,
    // then 4 each from phase 9, written again unchanged at phase 12
    window_fill();
    window_write(16'h8888, cycle + 3);
    window_release(wake);
    window_write(16'h88c2, wake + 6);
    window_write(16'h10c2, wake + 10);
    window_write(16'hf5c2, wake + 13);
    window_write(16'h0000, wake + 18);
    window_write(16'h4444, wake + 25);
    window_write(16'h4444, wake + 28);
    window_period(wake + 32, 16'h4444);

    // a reset at phase 9 with every window running restarts the phase
    while (window_phase() != 4'd9) begin
      tick();
    end
    reset_pulse(1, 1'b1);
    expect_read(8'h01, 32'h0);
    window_pair(16'h4444, 1, 16'h4444);

    // ID of this revision
    expect_read(8'h00, ID_VALUE);
    reg_access(1'b1, 8'h00, 32'h0, value);
    checks++;
    if (value !== ID_VALUE) begin
      fail("write to ID did not return ID");
    end
  endtask

  // grants of one bank in grant cycles first to last, as seen on its issue port three cycles later
  task automatic expect_grants(input int bank, input int first, input int last, input bit granted, input string what);
    while (cycle < last + 3) begin
      tick();
    end
    if (cycle - first > 250) begin
      fail($sformatf("bench: grant cycles from %0d are out of the record", first));
    end
    for (int g = first; g <= last; g++) begin
      checks++;
      if (grant_ring[g % 256][bank] !== granted) begin
        fail($sformatf("bank %0d %s in cycle %0d, %s", bank, granted ? "granted nothing" : "granted", g, what));
      end
    end
  endtask

  // an ISSUE_HOLD write that governs grants from cycle first
  task automatic hold_write(input logic [3:0] value, input int first);
    logic [31:0] old;
    logic [3:0] previous;
    while (cycle < first - 3) begin
      tick();
    end
    if (cycle != first - 3 || master_state != 0) begin
      fail($sformatf("bench: ISSUE_HOLD write for cycle %0d could not start in time", first));
    end
    previous = bank_hold_pending ? bank_hold_pending_value : bank_hold;
    reg_access(1'b1, 8'h08, {28'(rnd64()), value}, old);
    checks++;
    if (master_start + 2 != first) begin
      fail($sformatf("bench: ISSUE_HOLD write governs grants from cycle %0d, intended %0d", master_start + 2, first));
    end
    if (old !== {28'h0, previous}) begin
      fail($sformatf("ISSUE_HOLD write returned %0h, expected the old value %0h", old, previous));
    end
  endtask

  task automatic hold_release_now();
    logic [31:0] old;
    reg_access(1'b1, 8'h08, 32'h0, old);
  endtask

  // the four banks granting in each of eight grant cycles in a row
  task automatic wait_steady(input int limit, input string what);
    int start;
    bit steady;
    start = cycle;
    steady = 1'b0;
    while (!steady) begin
      tick();
      steady = cycle >= 12;
      for (int g = cycle - 10; g <= cycle - 3; g++) begin
        if (grant_ring[g % 256] != 4'hf) begin
          steady = 1'b0;
        end
      end
      if (cycle - start > limit) begin
        fail($sformatf("%s: the four banks did not grant together for eight cycles within %0d cycles", what, limit));
      end
    end
  endtask

  // the sustained workload's traffic, in which every uop is ready when written
  task automatic hold_traffic();
    set_defaults();
    rename_enable = 1'b1;
    rename_full = 1'b1;
    rename_rate = 100;
    src_mode = SRC_DONE;
    rdy_mode = RDY_TRUE;
    p_dep = 70;
    dep_window = 24;
    p_load = 15;
    p_nodest = 15;
    lsu_latency = 4;
    free_delay_max = 2;
  endtask

  task automatic expect_entry_state(input logic [6:0] index, input logic [3:0] flags, input string what);
    logic [31:0] value;
    reg_access(1'b1, 8'h03, {25'(rnd64()), index}, value);
    reg_access(1'b0, 8'h04, 32'(rnd64()), value);
    checks++;
    if (value[3:0] !== flags || (flags == 4'd0 && value !== 32'h0)) begin
      fail($sformatf("ENTRY_STATE of entry %0d reads %h, expected flags %b: %s", index, value, flags, what));
    end
  endtask

  // a held bank stops the head, so the queue fills and rename runs out of credits
  task automatic wait_full(input logic [3:0] mask, output logic [7:0] head);
    logic [31:0] value;
    int start;
    start = cycle;
    while (rename_credits != 0 || dp_valid != 4'd0) begin
      tick();
      if (cycle - start > 200) begin
        fail($sformatf("dispatch did not stop within 200 cycles under ISSUE_HOLD %h", mask));
      end
    end
    wait_cycles(40);
    checks++;
    if (rename_credits != 0) begin
      fail($sformatf("credits returned under ISSUE_HOLD %h after the queue filled", mask));
    end
    reg_access(1'b0, 8'h02, 32'(rnd64()), value);
    checks++;
    if (value[23:16] !== 8'(ENTRIES)) begin
      fail($sformatf("OCCUPANCY reads %h under ISSUE_HOLD %h, expected a full queue", value, mask));
    end
    head = value[7:0];
    if (!mask[head[1:0]]) begin
      fail($sformatf("the head stopped at entry %h, outside the banks of ISSUE_HOLD %h", head, mask));
    end
    expect_entry_state(head[6:0], 4'b1101, "the head entry of a held bank is valid, not issued and ready");
  endtask

  // a bank set held in mid-traffic, kept until the queue is full, then released
  task automatic hold_in_traffic(input logic [3:0] mask);
    int first;
    int resume;
    logic [7:0] head;
    wait_steady(300, "traffic before the hold");
    first = cycle + 3;
    hold_write(mask, first);
    for (int b = 0; b < lanes; b++) begin
      if (mask[b]) begin
        expect_grants(b, first - 3, first - 1, 1'b1, "made before ISSUE_HOLD took effect");
        expect_grants(b, first, first + 7, 1'b0, "after ISSUE_HOLD took effect");
      end else begin
        expect_grants(b, first, first + 7, 1'b1, "while other banks were held");
      end
    end
    wait_full(mask, head);
    resume = cycle + 3;
    hold_write(4'd0, resume);
    for (int b = 0; b < lanes; b++) begin
      if (mask[b]) begin
        expect_grants(b, resume, resume + 15, 1'b1, "after ISSUE_HOLD released it with ready entries");
      end
    end
    for (int b = 0; b < lanes; b++) begin
      expect_grants(b, resume + 8, resume + 71, 1'b1, "at four a cycle again after the release");
    end
    $display("SUMMARY ISSUE_HOLD %h from cycle %0d to %0d in mid-traffic, head stopped at entry %h", mask, first,
             resume - 1, head);
  endtask

  // register map of revision 0x04, ISSUE_HOLD and the unused addresses around it
  task automatic hold_registers();
    logic [31:0] value;
    logic [7:0] unused [14];
    unused = '{8'h09, 8'h0a, 8'h0c, 8'h0f, 8'h10, 8'h18, 8'h28, 8'h48, 8'h88, 8'hc8, 8'hf8, 8'hfe, 8'hff, 8'h80};
    expect_read(8'h00, ID_VALUE);
    expect_read(8'h08, 32'h0);
    for (int k = 0; k < 14; k++) begin
      expect_read(unused[k], 32'h0);
    end
    reg_access(1'b1, 8'h08, 32'hfffffff5, value);
    checks++;
    if (value !== 32'h0) begin
      fail($sformatf("first ISSUE_HOLD write returned %0h, expected 0", value));
    end
    expect_read(8'h08, 32'h5);
    for (int k = 0; k < 14; k++) begin
      expect_read(unused[k], 32'h0);
      reg_access(1'b1, unused[k], 32'hffffffff, value);
      checks++;
      if (value !== 32'h0) begin
        fail($sformatf("write to unused address %h returned %0h, expected 0", unused[k], value));
      end
    end
    expect_read(8'h08, 32'h5);
    reg_access(1'b1, 8'h08, 32'h0000000a, value);
    checks++;
    if (value !== 32'h5) begin
      fail($sformatf("ISSUE_HOLD write returned %0h, expected the old value 5", value));
    end

    // THROTTLE and ISSUE_HOLD written back to back keep their own values
    reg_access(1'b1, 8'h01, 32'h00001234, value);
    reg_access(1'b1, 8'h08, 32'h00000003, value);
    checks++;
    if (value !== 32'ha) begin
      fail($sformatf("ISSUE_HOLD write returned %0h, expected the old value a", value));
    end
    expect_read(8'h01, 32'h1234);
    expect_read(8'h08, 32'h3);
    reg_access(1'b1, 8'h01, 32'h0, value);
    reg_access(1'b1, 8'h08, 32'h0, value);
    expect_read(8'h08, 32'h0);
    expect_read(8'h00, ID_VALUE);
  endtask

  // a mispredict while the head waits on a held bank
  task automatic hold_mispredict(input int bank, input int distance);
    logic [7:0] head;
    logic [7:0] branch;
    int younger;
    int resume;
    int older;
    int sent;
    logic [6:0] index;
    drain_queue();
    hold_traffic();
    wait_steady(300, "traffic before the hold");
    hold_write(4'(1 << bank), cycle + 3);
    wait_full(4'(1 << bank), head);
    rename_enable = 1'b0;
    branch = head + 8'(distance);
    younger = ENTRIES - distance - 1;
    mp_request_kind = MP_ENTRY;
    mp_request_dist = int'(branch);
    tick();
    sent = cycle;
    if (mp_valid !== 1'b1 || mp_entry !== branch) begin
      fail($sformatf("bench: mispredict of entry %h was not sent", branch));
    end

    // credits of every younger entry in cycle 2 of the mispredict, and none around it
    for (int k = 1; k <= 3; k++) begin
      tick();
      checks++;
      if (dut_cr_count !== ((k == 2) ? 8'(younger) : 8'd0)) begin
        fail($sformatf("cr_count in cycle %0d of a mispredict under ISSUE_HOLD is %0d, expected %0d", k, dut_cr_count,
                       (k == 2) ? younger : 0));
      end
    end
    expect_read(8'h02, {8'h0, 8'(distance + 1), branch + 8'd1, head});
    index = 7'(branch + 8'd1);
    while (index[1:0] != 2'(bank)) begin
      index++;
    end
    expect_entry_state(index, 4'b0000, "a younger entry of the held bank is invalid after the mispredict");
    expect_entry_state(7'(branch), (branch[1:0] == 2'(bank)) ? 4'b1101 : 4'b1111, "the branch is kept");

    // the held bank issues its entries up to the branch, one a cycle, and nothing younger
    older = distance / 4 + 1;
    resume = cycle + 3;
    hold_write(4'd0, resume);
    expect_grants(bank, resume, resume + older - 1, 1'b1, "with entries older than the branch");
    expect_grants(bank, resume + older, resume + older + 20, 1'b0, "after the older entries, while the younger were invalid");
    for (int b = 0; b < lanes; b++) begin
      if (b != bank) begin
        expect_grants(b, resume, resume + older + 20, 1'b0, "with no entry left to grant");
      end
    end
    expect_read(8'h02, {8'h0, 8'h0, branch + 8'd1, branch + 8'd1});
    $display("SUMMARY ISSUE_HOLD bank %0d: mispredict of entry %h in cycle %0d freed %0d entries, %0d older issued after the release",
             bank, branch, sent, younger, older);
  endtask

  // resets during a hold, each with an ISSUE_HOLD access in the first cycle after it
  task automatic hold_reset();
    logic [7:0] head;
    int first;
    int counts [4];
    drain_queue();
    hold_traffic();
    wait_steady(300, "traffic before the hold");
    hold_write(4'hf, cycle + 3);
    wait_full(4'hf, head);
    reset_access_hold = 1'b1;
    reset_pulse(1, 1'b1);
    expect_read(8'h08, 32'h0);
    wait_steady(200, "grants after a reset under ISSUE_HOLD f");

    hold_write(4'h5, cycle + 3);
    wait_cycles(12);
    reset_pulse(2, 1'b0);
    reset_access_hold = 1'b0;
    first = reset_first_cycle + 2;
    while (cycle < first + 63) begin
      tick();
    end
    for (int b = 0; b < lanes; b++) begin
      counts[b] = 0;
      for (int g = first; g < first + 60; g++) begin
        counts[b] += int'(grant_ring[g % 256][b]);
      end
    end
    checks++;
    if (counts[0] == 0 || counts[2] == 0 || counts[1] != 0 || counts[3] != 0) begin
      fail($sformatf("after ISSUE_HOLD a was written in the first cycle after reset, banks 0 to 3 granted %0d %0d %0d %0d times",
                     counts[0], counts[1], counts[2], counts[3]));
    end
    hold_write(4'd0, cycle + 3);
    wait_steady(200, "grants after ISSUE_HOLD a was released");
  endtask

  task automatic hold_directed();
    set_defaults();
    hold_registers();
    for (int b = 0; b < lanes; b++) begin
      drain_queue();
      hold_traffic();
      hold_in_traffic(4'(1 << b));
    end
    drain_queue();
    hold_traffic();
    hold_in_traffic(4'hf);
    hold_mispredict(2, 45);
    hold_mispredict(0, 102);
    hold_reset();
  endtask

  // throttle windows with held banks, a full queue of uops that wake together
  task automatic hold_windows();
    int wake;
    logic [31:0] value;
    logic [7:0] head;
    set_defaults();
    p_load = 0;
    p_nodest = 20;
    lsu_latency = 1;
    window_on = 1'b1;
    window_check_from = cycle;

    // each bank held through a period under THROTTLE 4444 while its uops wake, then released two phases into its window
    for (int b = 0; b < lanes; b++) begin
      window_fill();
      window_write(16'h4444, cycle + 3);
      hold_write(4'(1 << b), cycle + 3);
      window_release(wake);
      reg_access(1'b0, 8'h02, 32'(rnd64()), value);
      head = value[7:0];
      expect_entry_state(7'(head + 8'(2'(2'(b) - head[1:0]))), 4'b1101, "an entry of the held bank wakes and waits");
      hold_write(4'd0, wake + 18 + 4 * b);
      window_period(wake, 16'h4444);
      window_period(wake + 32, 16'h4444);
      window_write(16'h0, cycle + 3);
    end

    // holds that start inside open windows, and a THROTTLE write while two banks are held
    window_fill();
    window_write(16'h4444, cycle + 3);
    window_release(wake);
    hold_write(4'b0110, wake + 5);
    window_write(16'h3572, wake + 16);
    hold_write(4'b0000, wake + 40);
    window_period(wake + 48, 16'h3572);
    window_write(16'h0, cycle + 3);
    drain_queue();
    window_on = 1'b0;
  endtask

  // random traffic with ISSUE_HOLD written among the other registers, and resets while writes are in flight
  task automatic hold_random();
    for (int phase = 0; phase < 6; phase++) begin
      randomize_knobs(phase % 2 == 0);
      hold_mode = 1;
      p_reg = 30 + rnd(40);
      wait_cycles(300 + rnd(200));
      if (phase % 2 == 1) begin
        reset_access_hold = phase == 3;
        reset_pulse(1 + phase % 4, phase == 5);
        reset_access_hold = 1'b0;
      end
    end
    hold_mode = 0;
  endtask

  task automatic test_hold();
    hold_directed();
    hold_windows();
    hold_random();
  endtask

  task automatic print_table_coverage();
    int set_pairs;
    int clear_pairs;
    int idle_pairs;
    set_pairs = 0;
    clear_pairs = 0;
    idle_pairs = 0;
    for (int t = 0; t < 256; t++) begin
      set_pairs += $countones(model.seen_set_buses[t]);
      clear_pairs += $countones(model.seen_clear_lanes[t]);
      idle_pairs += $countones(model.seen_idle_bus[t]);
    end
    $display("SUMMARY ready table: sources written from the table alone %0d ready and %0d not ready",
             model.stat_table_ready, model.stat_table_blocked);
    $display("SUMMARY ready table: tag and bus pairs held across a broadcast %0d of 1536, tag and lane pairs ready after a writer %0d of 1024",
             set_pairs, clear_pairs);
    $display("SUMMARY ready table: tag and bank pairs held while the bank's idle bus carried the tag %0d of 1024", idle_pairs);
  endtask

  task automatic require(input bit condition, input string text);
    if (!condition) begin
      fail($sformatf("run did not reach its purpose: %s", text));
    end
  endtask

  initial begin
    lanes = 4;
    cycle = 0;
    checks = 0;
    last_progress = 0;
    resets_done = 0;
    lanes_credited = 0;
    lanes_nocredit = 0;
    lanes_shadowed = 0;
    issues_seen = 0;
    loads_returned = 0;
    measured_dispatches = 0;
    partial_groups = 0;
    filler_matches = 0;
    next_seq = 0;
    hold_queue = 1'b0;
    rename_credits = 0;
    last_mp_cycle = -100;
    last_mp_active = 1'b0;
    last_mp_seq = -1;
    mispredicts_sent = 0;
    mispredicts_ignored_sent = 0;
    break_branch_done = 1'b0;
    master_state = 0;
    master_start = 0;
    responses = 0;
    last_rdata = '0;
    reg_accesses = 0;
    window_on = 1'b0;
    window_check_from = 0;
    window_origin = 0;
    window_throttle = '0;
    window_pending = 1'b0;
    window_pending_value = '0;
    window_pending_from = 0;
    window_wake = -1;
    for (int b = 0; b < lanes; b++) begin
      window_grants[b] = 0;
    end
    window_open_checks = 0;
    window_closed_checks = 0;
    window_periods = 0;
    hold_mode = 0;
    bank_hold = '0;
    bank_hold_pending = 1'b0;
    bank_hold_pending_value = '0;
    bank_hold_pending_from = 0;
    for (int r = 0; r < 256; r++) begin
      window_ring_hold[r] = '0;
      grant_ring[r] = '0;
    end
    reset_access_hold = 1'b0;
    reset_first_cycle = 0;
    hold_stop_checks = 0;
    hold_writes = 0;
    script_pending = 1'b0;
    script_mask = '0;
    script_cycle = 0;
    for (int l = 0; l < lanes; l++) begin
      script_lane(l, 0, -1, 1'b1, -1, 1'b1);
      script_seq[l] = -1;
      group_seq[l] = -1;
      group_real[l] = 1'b0;
    end
    for (int r = 0; r < RECORDS; r++) begin
      rec_seq[r] = -1;
      rec_real[r] = 1'b0;
      rec_load[r] = 1'b0;
      rec_writes[r] = 1'b0;
      rec_squashed[r] = 1'b1;
      rec_issued[r] = 1'b0;
      rec_done[r] = 1'b0;
        rec_mispredicted[r] = 1'b0;
      rec_hold[r] = 1'b0;
      rec_dest[r] = '0;
      rec_done_cycle[r] = 0;
      rec_free_delay[r] = 0;
    end
    set_defaults();
    reset_agents();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "directed";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("break=%s", break_mode)) begin
      break_mode = "";
    end
    rng_state = 64'h9e3779b97f4a7c15 ^ (64'(seed) * 64'hbf58476d1ce4e5b9);
    for (int i = 0; i < test_name.len(); i++) begin
      rng_state = (rng_state ^ 64'(test_name[i])) * 64'h100000001b3;
    end
    if (rng_state == 0) begin
      rng_state = 1;
    end
    max_cycles = 12000;

    rst_n = 1'b0;
    rst_n_next = 1'b0;
    rst_q = 1'b0;
    dp_valid = '0;
    dp_payload = '0;
    dp_src0_tag = '0;
    dp_src0_ready = '0;
    dp_src1_tag = '0;
    dp_src1_ready = '0;
    dp_dest_tag = '0;
    ld_valid = '0;
    ld_tag = '0;
    mp_valid = 1'b0;
    mp_entry = '0;
    rp_req = 1'b0;
    rp_write = 1'b0;
    rp_addr = '0;
    rp_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    wait_cycles(4);
    rst_n_next = 1'b1;
    wait_cycles(3);
    if (!model.known) begin
      fail("reference model left no reset");
    end

    case (test_name)
      "directed": test_directed();
      "random": begin
        if (break_mode != "") begin
          max_cycles = 40000;
          while (cycle < 30000) begin
            test_random();
          end
        end else begin
          test_random();
        end
      end
      "workload": test_workload();
      "full_wrap": test_full_wrap();
      "wakeup": test_wakeup();
      "reset": test_reset();
      "mispredict": test_mispredict();
      "errors": test_errors();
      "saturate": test_saturate();
      "ready_table": test_ready_table();
      "stagger": test_stagger();
      "hold": test_hold();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain_queue();
    wait_cycles(4);

    case (test_name)
      "wakeup": begin
        for (int k = 0; k < 6; k++) begin
          require(model.stat_write_after_bcast[k] > 0, $sformatf("no source written %0d cycles after its broadcast", k));
        end
        require(model.stat_entry_wakeups > 0, "no source woken in its entry");
        require(model.stat_group_block > 0, "no source named an older lane of its group");
        require(model.stat_clear_beats_bcast > 0, "no ready-table clear met a broadcast of its tag");
        require(filler_matches > 0, "no store filler destination matched a later source");
      end
      "full_wrap": begin
        require(model.stat_full_low_bank_grants >= 16, "too few grants below the head's bank with a full queue");
        $display("SUMMARY grants in banks below the head's bank with a full queue: %0d", model.stat_full_low_bank_grants);
      end
      "mispredict": begin
        require(model.stat_mispredicts >= 60, "fewer than 60 mispredicts");
        require(model.stat_passed > 0, "no mispredict of a passed branch");
        require(model.stat_ignored > 0, "no mispredict at or beyond the tail");
        require(model.stat_back_to_back > 0, "no back-to-back mispredicts");
        require(model.stat_cancel_issue > 0 && model.stat_cancel_bcast > 0, "no younger grant cancelled");
        require(model.stat_mp_lane_drops > 0, "no lane dropped by a mispredict");
        require($countones(model.seen_head_distance) == ENTRIES, "a distance from the head was not mispredicted");
        require($countones(model.seen_tail_distance) == ENTRIES, "a distance from the tail was not mispredicted");
      end
      "errors": begin
        require(model.stat_parity_errors > 0 && model.stat_proto_errors > 0, "no parity or protocol error");
        require(model.stat_clear_parity_with_error > 0, "no parity clear in the cycle of a parity error");
        require(model.stat_clear_proto_with_error > 0, "no protocol clear in the cycle of a protocol error");
        require(partial_groups > 0, "no group larger than the credits");
      end
      "reset": begin
        require(resets_done == 6, "fewer than six resets");
      end
      "stagger": begin
        require(window_periods == 13, "fewer than 13 periods of windows checked");
        require(window_open_checks >= 400 && window_closed_checks >= 300, "too few grant cycles checked against the windows");
        require(resets_done == 1, "no reset among the windows");
        $display("SUMMARY throttle windows: %0d open and %0d closed bank cycles checked", window_open_checks,
                 window_closed_checks);
      end
      "hold": begin
        require(resets_done == 5, "fewer than five resets");
        require(window_periods == 9, "fewer than 9 periods of windows checked");
        require(hold_writes >= 40, "fewer than 40 ISSUE_HOLD writes");
        require(model.stat_hold_blocked >= 1000, "too few bank cycles held with a ready entry");
        require(model.stat_hold_freed >= 100, "too few entries of a held bank freed by a mispredict");
        $display("SUMMARY throttle windows: %0d open and %0d closed bank cycles checked", window_open_checks,
                 window_closed_checks);
      end
      "ready_table": begin
        for (int t = 0; t < 256; t++) begin
          require(model.seen_set_buses[t] == 6'h3f, $sformatf("tag %h not held outstanding across a broadcast on every bus", 8'(t)));
          require(model.seen_clear_lanes[t] == 4'hf, $sformatf("tag %h not ready in the table alone after writers on every lane", 8'(t)));
          require(model.seen_idle_bus[t] == 4'hf, $sformatf("tag %h not held outstanding while the idle bus of every bank carried it", 8'(t)));
        end
      end
      default: ;
    endcase
    print_table_coverage();
    $display("SUMMARY issue hold: %0d writes, %0d bank cycles held with a ready entry, %0d held entries freed by mispredicts, %0d held grant cycles checked",
             hold_writes, model.stat_hold_blocked, model.stat_hold_freed, hold_stop_checks);
    $display("SUMMARY sources written 0 to 5 cycles after their broadcast: %0d %0d %0d %0d %0d %0d, woken in the entry: %0d",
             model.stat_write_after_bcast[0], model.stat_write_after_bcast[1], model.stat_write_after_bcast[2],
             model.stat_write_after_bcast[3], model.stat_write_after_bcast[4], model.stat_write_after_bcast[5],
             model.stat_entry_wakeups);
    $display("SUMMARY mispredict distances seen: %0d from the head, %0d from the tail",
             $countones(model.seen_head_distance), $countones(model.seen_tail_distance));
    print_summary();
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    wait (max_cycles > 0);
    #(period_ns * 50000.0);
    fail("watchdog: simulated time limit reached");
  end

endmodule
