`timescale 1ns/1ps

module iq_ref_model (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [3:0]             dp_valid,
  input  logic [3:0][183:0]      dp_payload,
  input  logic [3:0][7:0]        dp_src0_tag,
  input  logic [3:0]             dp_src0_ready,
  input  logic [3:0][7:0]        dp_src1_tag,
  input  logic [3:0]             dp_src1_ready,
  input  logic [3:0][7:0]        dp_dest_tag,
  input  logic [1:0]             ld_valid,
  input  logic [1:0][7:0]        ld_tag,
  input  logic                   mp_valid,
  input  logic [7:0]             mp_entry,
  input  logic                   rp_req,
  input  logic                   rp_write,
  input  logic [7:0]             rp_addr,
  input  logic [31:0]            rp_wdata,
  output logic [7:0]             cr_count,
  output logic [3:0]             is_valid,
  output logic [3:0][183:0]      is_payload,
  output logic [3:0][7:0]        is_src0_tag,
  output logic [3:0][7:0]        is_src1_tag,
  output logic [3:0][7:0]        is_entry,
  output logic                   rp_ack,
  output logic [31:0]            rp_rdata
);

  localparam int ENTRIES = 128;
  localparam int ROWS = ENTRIES / 4;

  typedef struct packed {
    logic         valid;
    logic         cancel;
    logic         bcast;
    logic [7:0]   id;
    logic [7:0]   dest;
    logic [7:0]   src0;
    logic [7:0]   src1;
    logic [183:0] payload;
  } grant_t;

  // output qualifiers for the checker
  logic       known;
  logic [3:0] is_known;
  logic       rdata_known;

  // reset and phase
  logic       rst_q;
  logic [3:0] phase;
  int         edges;

  // queue state
  logic [7:0]   head;
  logic [7:0]   tail;
  logic         ent_valid   [ENTRIES];
  logic         ent_issued  [ENTRIES];
  logic         ent_ready0  [ENTRIES];
  logic         ent_ready1  [ENTRIES];
  logic [7:0]   ent_src0    [ENTRIES];
  logic [7:0]   ent_src1    [ENTRIES];
  logic [7:0]   ent_dest    [ENTRIES];
  logic [7:0]   ent_id      [ENTRIES];
  logic [183:0] ent_payload [ENTRIES];
  logic [255:0] ready_table;
  int           credits;

  // dispatch, load and mispredict registers
  logic [3:0]        dr_valid;
  logic [3:0][183:0] dr_payload;
  logic [3:0][7:0]   dr_src0;
  logic [3:0][7:0]   dr_src1;
  logic [3:0]        dr_ready0;
  logic [3:0]        dr_ready1;
  logic [3:0][7:0]   dr_dest;
  logic [1:0]        ldr_valid;
  logic [1:0][7:0]   ldr_tag;
  logic              mpr_valid;
  logic [7:0]        mpr_entry;

  // grant pipeline: grants of the previous cycle and of the one before
  grant_t stage_grant [4];
  grant_t stage_read  [4];

  // registers
  logic [15:0] throttle;
  logic [3:0]  hold;
  logic [6:0]  entry_sel;
  logic [1:0]  status;
  logic [15:0] parity_count;
  logic [15:0] proto_count;
  logic [1:0]  rp_state;
  logic        last_write;
  logic [7:0]  last_addr;
  logic [31:0] last_wdata;

  // statistics for the bench
  longint stat_written;
  longint stat_issued;
  longint stat_mispredicts;
  longint stat_ignored;
  longint stat_passed;
  longint stat_cancel_issue;
  longint stat_cancel_bcast;
  longint stat_parity_errors;
  longint stat_proto_errors;
  longint stat_clear_parity_with_error;
  longint stat_clear_proto_with_error;
  longint stat_mp_lane_drops;
  longint stat_clear_beats_bcast;
  longint stat_group_block;
  longint stat_write_after_bcast [6];
  longint stat_entry_wakeups;
  int     last_bcast [256];
  longint stat_back_to_back;
  longint stat_full_low_bank_grants;
  longint stat_hold_blocked;
  longint stat_hold_freed;
  logic   mp_active_last;
  logic [127:0] seen_head_distance;
  logic [127:0] seen_tail_distance;

  // ready-table exposure: what a wrong table bit would have changed at a lane's write, by tag
  logic [5:0] expose_set_buses   [256];
  logic [3:0] expose_clear_lanes [256];
  logic [3:0] expose_idle_bus    [256];
  logic [5:0] seen_set_buses     [256];
  logic [3:0] seen_clear_lanes   [256];
  logic [3:0] seen_idle_bus      [256];
  logic       idle_known;
  logic       idle_wakes;
  longint stat_table_ready;
  longint stat_table_blocked;
  logic   model_error;
  string  model_error_text;

  // loop bounds held in variables keep the simulator from unrolling the model's loops
  int banks;
  int lanes;
  int loads;
  int buses;
  int groups;
  int rows;
  int entries;

  // working variables of one step
  logic [7:0]   h0;
  logic [7:0]   t0;
  logic [7:0]   occ0;
  logic         mp_active;
  logic         mp_passed;
  logic [7:0]   mp_head;
  logic [7:0]   mp_dist;
  logic [7:0]   new_tail;
  logic [7:0]   tail_limit;
  logic [5:0]   bc_valid;
  logic [5:0][7:0] bc_tag;
  grant_t       new_grant [4];
  int           head_adv;
  int           n_written;
  int           dr_dropped;
  int           port_credited;
  int           port_dropped;
  int           proto_errs;
  int           proto_errs_sent;
  int           proto_errs_late;
  int           parity_errs;
  logic [3:0]   lane_credited;
  logic [31:0]  read_value;
  logic         valid0  [ENTRIES];
  logic         issued0 [ENTRIES];
  logic [255:0] rt_next;
  logic         rdy0;
  logic         rdy1;
  int           idx;
  int           row;
  int           start_row;
  logic [6:0]   hr;
  logic [1:0]   hb;
  logic [8:0]   cr_sum;
  logic         clear_parity;
  logic         clear_proto;
  logic [3:0]   writer_lanes;
  logic [3:0]   blocked0;
  logic [3:0]   blocked1;
  logic [255:0] table_cleared;
  logic [5:0]   other_buses;
  logic [3:0]   idle_buses;
  int           tables;

  function automatic logic parity_bad(input logic [183:0] p);
    logic bad;
    bad = 1'b0;
    for (int j = 0; j < groups; j++) begin
      if ((^p[22*j +: 22]) ^ p[176 + j]) begin
        bad = 1'b1;
      end
    end
    return bad;
  endfunction

  // a grant of cycle -1 can already be behind the head, so age is a signed distance from the head of cycle 1
  function automatic logic younger(input logic [7:0] id);
    logic [7:0] rel;
    rel = id - mp_head;
    return $signed(rel) > $signed(mp_dist);
  endfunction

  function automatic logic broadcast_hit(input logic [7:0] tag);
    logic hit;
    hit = 1'b0;
    for (int k = 0; k < buses; k++) begin
      if (bc_valid[k] && bc_tag[k] == tag) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  function automatic logic [15:0] saturate(input logic [15:0] count, input int add);
    int sum;
    sum = int'(count) + add;
    if (sum > 16'hffff) begin
      sum = 16'hffff;
    end
    return 16'(sum);
  endfunction

  function automatic logic [31:0] entry_state(input logic [6:0] sel);
    logic [31:0] value;
    value = '0;
    if (int'(sel) < ENTRIES && ent_valid[sel]) begin
      value[0] = 1'b1;
      value[1] = ent_issued[sel];
      value[2] = ent_ready0[sel];
      value[3] = ent_ready1[sel];
      value[15:8] = ent_src0[sel];
      value[23:16] = ent_src1[sel];
      value[31:24] = ent_dest[sel];
    end
    return value;
  endfunction

  function automatic logic [31:0] register_value(input logic [7:0] addr);
    case (addr)
      8'h00: return {16'h4d51, 8'h04, 8'(ENTRIES)};
      8'h01: return {16'h0, throttle};
      8'h02: return {8'h0, 8'(tail - head), tail, head};
      8'h03: return {25'h0, entry_sel};
      8'h04: return entry_state(entry_sel);
      8'h05: return {30'h0, status};
      8'h06: return {16'h0, parity_count};
      8'h07: return {16'h0, proto_count};
      8'h08: return {28'h0, hold};
      default: return 32'h0;
    endcase
  endfunction

  // a source written from the table alone takes what the bench has exposed its tag to
  task automatic note_table_source(input logic [7:0] tag);
    if (ready_table[tag]) begin
      seen_clear_lanes[tag] |= expose_clear_lanes[tag];
      stat_table_ready++;
    end else begin
      seen_set_buses[tag] |= expose_set_buses[tag];
      seen_idle_bus[tag] |= expose_idle_bus[tag];
      stat_table_blocked++;
    end
  endtask

  // buses, lanes and banks of this cycle that a wrong set or clear could have turned into a wrong bit
  task automatic expose_table();
    for (int t = 0; t < tables; t++) begin
      other_buses = '0;
      for (int k = 0; k < buses; k++) begin
        other_buses[k] = bc_valid[k] && bc_tag[k] != 8'(t);
      end
      for (int b = 0; b < banks; b++) begin
        idle_buses[b] = idle_known && !bc_valid[b] && bc_tag[b] == 8'(t);
      end
      if (table_cleared[t]) begin
        expose_set_buses[t] = '0;
        expose_idle_bus[t] = '0;
        expose_clear_lanes[t] = '0;
      end else begin
        if (!ready_table[t]) begin
          expose_set_buses[t] |= other_buses;
          expose_idle_bus[t] |= idle_buses;
        end
        if (broadcast_hit(8'(t))) begin
          expose_clear_lanes[t] = writer_lanes;
        end else begin
          expose_clear_lanes[t] |= writer_lanes;
        end
      end
    end
  endtask

  task automatic fail_model(input string text);
    if (!model_error) begin
      model_error = 1'b1;
      model_error_text = text;
    end
  endtask

  initial begin
    banks = 4;
    lanes = 4;
    loads = 2;
    buses = 6;
    groups = 8;
    rows = ROWS;
    entries = ENTRIES;
    known = 1'b0;
    is_known = '0;
    rdata_known = 1'b0;
    rst_q = 1'b0;
    edges = 0;
    phase = '0;
    head = '0;
    tail = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      ent_valid[i] = 1'b0;
      ent_issued[i] = 1'b0;
      ent_ready0[i] = 1'b0;
      ent_ready1[i] = 1'b0;
      ent_src0[i] = '0;
      ent_src1[i] = '0;
      ent_dest[i] = '0;
      ent_id[i] = '0;
      ent_payload[i] = '0;
    end
    ready_table = '1;
    credits = 0;
    proto_errs_sent = 0;
    dr_valid = '0;
    dr_payload = '0;
    dr_src0 = '0;
    dr_src1 = '0;
    dr_ready0 = '0;
    dr_ready1 = '0;
    dr_dest = '0;
    ldr_valid = '0;
    ldr_tag = '0;
    mpr_valid = 1'b0;
    mpr_entry = '0;
    for (int b = 0; b < 4; b++) begin
      stage_grant[b] = '0;
      stage_read[b] = '0;
    end
    throttle = '0;
    hold = '0;
    entry_sel = '0;
    status = '0;
    parity_count = '0;
    proto_count = '0;
    rp_state = '0;
    last_write = 1'b0;
    last_addr = '0;
    last_wdata = '0;
    cr_count = '0;
    is_valid = '0;
    is_payload = '0;
    is_src0_tag = '0;
    is_src1_tag = '0;
    is_entry = '0;
    rp_ack = 1'b0;
    rp_rdata = '0;
    stat_written = 0;
    stat_issued = 0;
    stat_mispredicts = 0;
    stat_ignored = 0;
    stat_passed = 0;
    stat_cancel_issue = 0;
    stat_cancel_bcast = 0;
    stat_parity_errors = 0;
    stat_proto_errors = 0;
    stat_clear_parity_with_error = 0;
    stat_clear_proto_with_error = 0;
    stat_mp_lane_drops = 0;
    stat_clear_beats_bcast = 0;
    stat_group_block = 0;
    stat_entry_wakeups = 0;
    for (int k = 0; k < 6; k++) begin
      stat_write_after_bcast[k] = 0;
    end
    for (int t = 0; t < 256; t++) begin
      last_bcast[t] = -100;
    end
    stat_back_to_back = 0;
    stat_full_low_bank_grants = 0;
    stat_hold_blocked = 0;
    stat_hold_freed = 0;
    mp_active_last = 1'b0;
    seen_head_distance = '0;
    seen_tail_distance = '0;
    tables = 256;
    for (int t = 0; t < 256; t++) begin
      expose_set_buses[t] = '0;
      expose_clear_lanes[t] = '0;
      expose_idle_bus[t] = '0;
      seen_set_buses[t] = '0;
      seen_clear_lanes[t] = '0;
      seen_idle_bus[t] = '0;
    end
    idle_known = 1'b0;
    // +break=idle lets idle bank buses wake their tags, a wrong expectation that the bench must catch
    idle_wakes = $test$plusargs("break=idle");
    stat_table_ready = 0;
    stat_table_blocked = 0;
    model_error = 1'b0;
    model_error_text = "";
  end

  // internal reset cycle
  task automatic reset_step();
    head = '0;
    tail = '0;
    for (int i = 0; i < entries; i++) begin
      ent_valid[i] = 1'b0;
      ent_issued[i] = 1'b0;
    end
    ready_table = '1;
    for (int t = 0; t < tables; t++) begin
      expose_set_buses[t] = '0;
      expose_clear_lanes[t] = '0;
      expose_idle_bus[t] = '0;
    end
    idle_known = 1'b0;
    credits = 0;
    proto_errs_sent = 0;
    dr_valid = '0;
    ldr_valid = '0;
    mpr_valid = 1'b0;
    mp_active_last = 1'b0;
    for (int b = 0; b < banks; b++) begin
      stage_grant[b].valid = 1'b0;
      stage_read[b].valid = 1'b0;
    end
    throttle = '0;
    hold = '0;
    entry_sel = '0;
    status = '0;
    parity_count = '0;
    proto_count = '0;
    rp_state = '0;
    phase = '0;
    is_valid = '0;
    rp_ack = 1'b0;
    cr_count = rst_n ? 8'(ENTRIES) : 8'd0;
    is_known = '0;
    if (edges >= 2) begin
      known = 1'b1;
    end
  endtask

  task automatic normal_step();
    h0 = head;
    t0 = tail;
    occ0 = t0 - h0;
    for (int i = 0; i < entries; i++) begin
      valid0[i] = ent_valid[i];
      issued0[i] = ent_issued[i];
    end
    if (int'(occ0) > ENTRIES) begin
      fail_model($sformatf("occupancy %0d above %0d", occ0, ENTRIES));
    end

    // register read sees the state at the start of the cycle
    read_value = register_value(rp_addr);

    // parity of the uops on the issue ports in this cycle
    parity_errs = 0;
    for (int b = 0; b < banks; b++) begin
      if (is_valid[b] && parity_bad(is_payload[b])) begin
        parity_errs++;
      end
    end

    // mispredict in its cycle 1
    mp_active = 1'b0;
    mp_passed = 1'b0;
    mp_head = h0;
    mp_dist = '0;
    new_tail = t0;
    if (mpr_valid) begin
      mp_dist = mpr_entry - h0;
      if (int'(mp_dist) >= ENTRIES) begin
        mp_active = 1'b1;
        mp_passed = 1'b1;
        new_tail = h0;
        stat_passed++;
      end else if (mp_dist >= occ0) begin
        stat_ignored++;
      end else begin
        mp_active = 1'b1;
        new_tail = mpr_entry + 8'd1;
        seen_head_distance[mp_dist[6:0]] = 1'b1;
        seen_tail_distance[7'(occ0 - 8'd1 - mp_dist)] = 1'b1;
      end
      if (mp_active) begin
        stat_mispredicts++;
        if (mp_active_last) begin
          stat_back_to_back++;
        end
      end
    end
    mp_active_last = mp_active;

    // cancel younger grants of cycles -1 and 0
    if (mp_active) begin
      for (int b = 0; b < banks; b++) begin
        if (stage_read[b].valid && !stage_read[b].cancel && younger(stage_read[b].id)) begin
          stage_read[b].cancel = 1'b1;
          stat_cancel_issue++;
        end
        if (stage_grant[b].valid && !stage_grant[b].cancel && younger(stage_grant[b].id)) begin
          stage_grant[b].cancel = 1'b1;
          stat_cancel_issue++;
          if (stage_grant[b].bcast) begin
            stat_cancel_bcast++;
          end
        end
      end
    end

    // broadcasts of this cycle
    // a bank that does not broadcast carries the tag of its grant of the cycle before, or 0 without one
    for (int b = 0; b < banks; b++) begin
      bc_valid[b] = stage_grant[b].valid && !stage_grant[b].cancel && stage_grant[b].bcast;
      bc_tag[b] = stage_grant[b].valid ? stage_grant[b].dest : 8'h00;
      if (idle_wakes) begin
        bc_valid[b] = 1'b1;
      end
    end
    for (int n = 0; n < loads; n++) begin
      bc_valid[4 + n] = ldr_valid[n];
      bc_tag[4 + n] = ldr_tag[n];
    end

    // select, with the throttle windows of the banks four phases apart
    hr = h0[6:2];
    hb = h0[1:0];
    for (int b = 0; b < banks; b++) begin
      new_grant[b] = '0;
      if (throttle[4*b +: 4] == 4'd0 || 4'(phase - 4'(4 * b)) < throttle[4*b +: 4]) begin
        start_row = (b >= int'(hb)) ? int'(hr) : (int'(hr) + 1) % ROWS;
        for (int k = 0; k < rows; k++) begin
          row = (start_row + k) % ROWS;
          idx = 4 * row + b;
          if (!new_grant[b].valid && valid0[idx] && !issued0[idx] && ent_ready0[idx] && ent_ready1[idx]) begin
            new_grant[b].valid = 1'b1;
            new_grant[b].id = ent_id[idx];
            new_grant[b].dest = ent_dest[idx];
            new_grant[b].src0 = ent_src0[idx];
            new_grant[b].src1 = ent_src1[idx];
            new_grant[b].payload = ent_payload[idx];
            new_grant[b].bcast = !ent_payload[idx][31] && !ent_payload[idx][30];
          end
        end
      end
      if (new_grant[b].valid && hold[b]) begin
        new_grant[b] = '0;
        stat_hold_blocked++;
      end
      if (new_grant[b].valid && 8'(new_grant[b].id - h0) >= occ0) begin
        fail_model($sformatf("bank %0d granted entry %h outside the queue", b, new_grant[b].id));
      end
      if (new_grant[b].valid && b < int'(hb) && int'(occ0) >= ENTRIES - 3) begin
        stat_full_low_bank_grants++;
      end
      if (new_grant[b].valid && mp_active && younger(new_grant[b].id)) begin
        new_grant[b].cancel = 1'b1;
        stat_cancel_issue++;
        if (new_grant[b].bcast) begin
          stat_cancel_bcast++;
        end
      end
    end

    // head advance
    tail_limit = mp_active ? new_tail : t0;
    head_adv = 0;
    for (int k = 0; k < lanes; k++) begin
      idx = int'(7'(h0 + 8'(k)));
      if (head_adv == k && 8'(h0 + 8'(k)) != tail_limit && valid0[idx] && issued0[idx]) begin
        head_adv = k + 1;
      end
    end

    // wakeup of the entries already in the queue
    for (int i = 0; i < entries; i++) begin
      if (valid0[i]) begin
        if (!ent_ready0[i] && broadcast_hit(ent_src0[i])) begin
          ent_ready0[i] = 1'b1;
          stat_entry_wakeups++;
        end
        if (!ent_ready1[i] && broadcast_hit(ent_src1[i])) begin
          ent_ready1[i] = 1'b1;
          stat_entry_wakeups++;
        end
      end
    end

    // dispatch register into the entries
    n_written = 0;
    dr_dropped = 0;
    writer_lanes = '0;
    blocked0 = '0;
    blocked1 = '0;
    table_cleared = '0;
    rt_next = ready_table;
    for (int k = 0; k < buses; k++) begin
      if (bc_valid[k]) begin
        rt_next[bc_tag[k]] = 1'b1;
      end
    end
    if (mp_active) begin
      dr_dropped = $countones(dr_valid);
    end else begin
      for (int l = 0; l < lanes; l++) begin
        if (dr_valid[l]) begin
          idx = int'(7'(t0 + 8'(n_written)));
          if (ent_valid[idx]) begin
            fail_model($sformatf("write to valid entry %0d", idx));
          end
          rdy0 = dr_ready0[l] || ready_table[dr_src0[l]] || broadcast_hit(dr_src0[l]);
          rdy1 = dr_ready1[l] || ready_table[dr_src1[l]] || broadcast_hit(dr_src1[l]);
          if (!dr_ready0[l] && broadcast_hit(dr_src0[l])) begin
            stat_write_after_bcast[0]++;
          end else if (!dr_ready0[l] && edges - last_bcast[dr_src0[l]] < 6) begin
            stat_write_after_bcast[edges - last_bcast[dr_src0[l]]]++;
          end
          for (int o = 0; o < l; o++) begin
            if (dr_valid[o] && !dr_payload[o][30]) begin
              if (dr_dest[o] == dr_src0[l]) begin
                rdy0 = 1'b0;
                blocked0[l] = 1'b1;
                stat_group_block++;
              end
              if (dr_dest[o] == dr_src1[l]) begin
                rdy1 = 1'b0;
                blocked1[l] = 1'b1;
                stat_group_block++;
              end
            end
          end
          if (!dr_ready0[l] && !broadcast_hit(dr_src0[l]) && !blocked0[l]) begin
            note_table_source(dr_src0[l]);
          end
          if (!dr_ready1[l] && !broadcast_hit(dr_src1[l]) && !blocked1[l]) begin
            note_table_source(dr_src1[l]);
          end
          ent_valid[idx] = 1'b1;
          ent_issued[idx] = 1'b0;
          ent_ready0[idx] = rdy0;
          ent_ready1[idx] = rdy1;
          ent_src0[idx] = dr_src0[l];
          ent_src1[idx] = dr_src1[l];
          ent_dest[idx] = dr_dest[l];
          ent_id[idx] = t0 + 8'(n_written);
          ent_payload[idx] = dr_payload[l];
          if (!dr_payload[l][30]) begin
            if (broadcast_hit(dr_dest[l])) begin
              stat_clear_beats_bcast++;
            end
            rt_next[dr_dest[l]] = 1'b0;
            table_cleared[dr_dest[l]] = 1'b1;
            writer_lanes[l] = 1'b1;
          end
          n_written++;
          stat_written++;
        end
      end
    end
    expose_table();
    idle_known = 1'b1;
    ready_table = rt_next;
    for (int k = 0; k < buses; k++) begin
      if (bc_valid[k]) begin
        last_bcast[bc_tag[k]] = edges;
      end
    end

    // lanes on the port: credit check
    port_credited = 0;
    proto_errs = 0;
    lane_credited = '0;
    for (int l = 0; l < lanes; l++) begin
      if (dp_valid[l]) begin
        if (port_credited < credits) begin
          lane_credited[l] = 1'b1;
          port_credited++;
        end else begin
          proto_errs++;
        end
      end
    end
    // a lane dropped without credit is counted with the dispatch register, one cycle after it was sent
    proto_errs_late = proto_errs_sent;
    proto_errs_sent = proto_errs;
    proto_errs = proto_errs_late;
    port_dropped = mp_active ? port_credited : 0;
    if (mp_active) begin
      stat_mp_lane_drops += dr_dropped + port_dropped;
    end
    credits = credits + int'(cr_count) - port_credited;
    if (credits < 0 || credits > ENTRIES) begin
      fail_model($sformatf("credit count of rename out of range: %0d", credits));
    end

    // issued marks of this cycle's grants
    for (int b = 0; b < banks; b++) begin
      if (new_grant[b].valid) begin
        ent_issued[new_grant[b].id[6:0]] = 1'b1;
      end
    end

    // invalidation by the head and by the mispredict
    for (int k = 0; k < head_adv; k++) begin
      ent_valid[7'(h0 + 8'(k))] = 1'b0;
    end
    if (mp_active) begin
      for (int k = 0; k < int'(8'(t0 - new_tail)); k++) begin
        idx = int'(7'(new_tail + 8'(k)));
        if (hold[idx % 4] && ent_valid[idx] && !ent_issued[idx]) begin
          stat_hold_freed++;
        end
        ent_valid[idx] = 1'b0;
      end
    end

    // pointers and credits
    cr_sum = 9'(head_adv);
    if (mp_active) begin
      cr_sum = cr_sum + 9'(8'(t0 - new_tail)) + 9'(dr_dropped) + 9'(port_dropped);
      tail = new_tail;
    end else begin
      tail = t0 + 8'(n_written);
    end
    head = h0 + 8'(head_adv);
    if (cr_sum > 9'd255) begin
      fail_model("credit return above 255");
    end

    // issue ports
    for (int b = 0; b < banks; b++) begin
      if (stage_read[b].valid && !stage_read[b].cancel) begin
        is_valid[b] = 1'b1;
        is_payload[b] = stage_read[b].payload;
        is_src0_tag[b] = stage_read[b].src0;
        is_src1_tag[b] = stage_read[b].src1;
        is_entry[b] = stage_read[b].id;
        is_known[b] = 1'b1;
        stat_issued++;
      end else begin
        is_valid[b] = 1'b0;
      end
      stage_read[b] = stage_grant[b];
      stage_grant[b] = new_grant[b];
    end
    cr_count = cr_sum[7:0];

    // dispatch, load and mispredict registers
    for (int l = 0; l < lanes; l++) begin
      dr_valid[l] = lane_credited[l] && !mp_active;
      dr_payload[l] = dp_payload[l];
      dr_src0[l] = dp_src0_tag[l];
      dr_src1[l] = dp_src1_tag[l];
      dr_ready0[l] = dp_src0_ready[l];
      dr_ready1[l] = dp_src1_ready[l];
      dr_dest[l] = dp_dest_tag[l];
    end
    ldr_valid = ld_valid;
    ldr_tag = ld_tag;
    mpr_valid = mp_valid;
    mpr_entry = mp_entry;

    // register port and the error counts
    clear_parity = 1'b0;
    clear_proto = 1'b0;
    rp_ack = 1'b0;
    case (rp_state)
      2'd0: begin
        if (rp_req) begin
          rp_state = 2'd1;
        end
      end
      2'd1: begin
        rp_ack = 1'b1;
        rp_rdata = read_value;
        rdata_known = 1'b1;
        last_write = rp_write;
        last_addr = rp_addr;
        last_wdata = rp_wdata;
        rp_state = 2'd2;
        if (rp_write) begin
          case (rp_addr)
            8'h01: throttle = rp_wdata[15:0];
            8'h03: entry_sel = rp_wdata[6:0];
            8'h05: status = status & ~rp_wdata[1:0];
            8'h06: clear_parity = 1'b1;
            8'h07: clear_proto = 1'b1;
            8'h08: hold = rp_wdata[3:0];
            default: ;
          endcase
          if (((rp_addr == 8'h05 && rp_wdata[0]) || rp_addr == 8'h06) && parity_errs > 0) begin
            stat_clear_parity_with_error++;
          end
          if (((rp_addr == 8'h05 && rp_wdata[1]) || rp_addr == 8'h07) && proto_errs > 0) begin
            stat_clear_proto_with_error++;
          end
        end
      end
      default: begin
        rp_state = 2'd0;
      end
    endcase
    parity_count = clear_parity ? saturate(16'h0, parity_errs) : saturate(parity_count, parity_errs);
    proto_count = clear_proto ? saturate(16'h0, proto_errs) : saturate(proto_count, proto_errs);
    if (parity_errs > 0) begin
      status[0] = 1'b1;
    end
    if (proto_errs > 0) begin
      status[1] = 1'b1;
    end
    stat_parity_errors += parity_errs;
    stat_proto_errors += proto_errs;

    phase = phase + 4'd1;
  endtask

  always @(posedge clk) begin
    edges++;
    if (!rst_q) begin
      reset_step();
    end else begin
      normal_step();
      // credits stop as soon as rst_n is sampled low, a cycle ahead of the other outputs
      if (!rst_n) begin
        cr_count = 8'd0;
      end
    end
    rst_q = rst_n;
  end

endmodule
