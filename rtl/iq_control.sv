module iq_control
  import iq_pkg::*;
#(
  parameter int ENTRIES = 128,
  localparam int ROWS = ENTRIES / 4
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            rst_n,
  input  logic [LANES-1:0]                lane_valid,
  input  logic [2:0]                      lanes_credited,
  input  logic [2:0]                      lanes_written,
  input  logic [2:0]                      lanes_refunded,
  input  logic [BANKS-1:0]                head_done,
  input  logic                            mp_valid,
  input  logic [7:0]                      mp_entry,
  input  logic [LOAD_BUSES-1:0]           ld_valid,
  input  logic [LOAD_BUSES-1:0][7:0]      ld_tag,
  output logic [7:0]                      head,
  output logic [7:0]                      tail,
  output logic [7:0]                      occupancy,
  output logic [7:0]                      credits_held,
  output logic [7:0]                      cr_count,
  output logic [BANKS-1:0]                head_free,
  output logic                            mispredict_valid,
  output logic                            mispredict_kill,
  output logic                            mispredict_passed,
  output logic [7:0]                      mispredict_distance,
  output logic [BANKS-1:0][ROWS-1:0]      mispredict_after,
  output logic [LOAD_BUSES-1:0]           load_valid,
  output logic [LOAD_BUSES-1:0][7:0]      load_tag
);

  logic [7:0] head_q;
  logic [7:0] head_next;
  logic [7:0] tail_q;
  logic [7:0] occupancy_q;

  // mispredict register
  // distance and passed flag are taken in cycle 0 from the head of cycle 1, to keep arithmetic out of cycle 1
  logic       mp_valid_q;
  logic [7:0] mp_entry_q;
  logic [7:0] mp_distance_q;
  logic       mp_passed_q;
  logic [7:0] arrival_distance;

  always_ff @(posedge clk) begin
    if (reset)
      mp_valid_q <= 1'b0;
    else
      mp_valid_q <= mp_valid;
  end

  always_ff @(posedge clk) begin
    mp_entry_q <= mp_entry;
    mp_distance_q <= arrival_distance;
    mp_passed_q <= 9'(arrival_distance) >= 9'(ENTRIES);
  end

  // entries after the branch by index, flipped by its wrap bit
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++)
      for (int row = 0; row < ROWS; row++)
        mispredict_after[bank][row] <= (7'(4 * row + bank) > mp_entry[6:0]) ^ mp_entry[7];
  end

  // a branch at or beyond the tail is ignored
  assign mispredict_kill = mp_valid_q && (mp_passed_q || mp_distance_q < occupancy_q);
  assign mispredict_valid = mp_valid_q;
  assign mispredict_passed = mp_passed_q;
  assign mispredict_distance = mp_distance_q;

  // head advance over issued entries, never past the branch of a mispredict
  // The advance is late, so each sum that takes it is formed for every advance of 0 to 4 from early
  // terms and picked by the one-hot advance.
  logic [1:0] head_bank;
  logic [3:0] done_in_order;
  logic [3:0] run;
  logic [3:0] limit;
  logic [3:0] free_in_order;
  logic [4:0] advance_is;

  assign head_bank = head_q[1:0];

  always_comb begin
    for (int distance = 0; distance < 4; distance++) begin
      done_in_order[distance] = head_done[2'(head_bank + 2'(distance))];
      limit[distance] = !mispredict_kill || (!mp_passed_q && mp_distance_q >= 8'(distance));
    end
    run = {&done_in_order[3:0], &done_in_order[2:0], &done_in_order[1:0], done_in_order[0]};
    free_in_order = run & limit;
    advance_is = {free_in_order, 1'b1} & ~{1'b0, free_in_order};
    for (int bank = 0; bank < BANKS; bank++)
      head_free[bank] = free_in_order[2'(2'(bank) - head_bank)];
  end

  function automatic logic [7:0] pick_by_advance(input logic [4:0][7:0] choices, input logic [4:0] select);
    logic [7:0] picked;
    picked = '0;
    for (int count = 0; count <= 4; count++)
      picked = picked | (choices[count] & {8{select[count]}});
    return picked;
  endfunction

  logic [4:0][7:0] head_after;
  logic [4:0][7:0] distance_after;

  always_comb begin
    for (int count = 0; count <= 4; count++) begin
      head_after[count] = id_advance(head_q, 3'(count), 8'(ENTRIES));
      distance_after[count] = id_distance(mp_entry, head_after[count], 8'(ENTRIES));
    end
  end

  assign head_next = reset ? 8'd0 : pick_by_advance(head_after, advance_is);
  assign arrival_distance = reset ? id_distance(mp_entry, 8'd0, 8'(ENTRIES)) : pick_by_advance(distance_after, advance_is);

  // tail and occupancy
  logic [7:0]      tail_next;
  logic [7:0]      occupancy_next;
  logic [7:0]      occupancy_base;
  logic [7:0]      freed_base;
  logic [4:0][7:0] occupancy_after;

  // with a kill the queue keeps the entries up to the branch, and frees the rest
  always_comb begin
    if (mispredict_kill) begin
      tail_next = mp_passed_q ? head_q : id_advance(mp_entry_q, 3'd1, 8'(ENTRIES));
      occupancy_base = mp_passed_q ? 8'd0 : mp_distance_q + 8'd1;
      freed_base = occupancy_q - occupancy_base;
    end else begin
      tail_next = id_advance(tail_q, lanes_written, 8'(ENTRIES));
      occupancy_base = occupancy_q + 8'(lanes_written);
      freed_base = '0;
    end
    for (int count = 0; count <= 4; count++) begin
      occupancy_after[count] = occupancy_base - 8'(count);
    end
  end

  assign occupancy_next = pick_by_advance(occupancy_after, advance_is);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_q <= '0;
      tail_q <= '0;
      occupancy_q <= '0;
    end else begin
      head_q <= head_next;
      tail_q <= tail_next;
      occupancy_q <= occupancy_next;
    end
  end

  // rename credit model
  // credits_q trails by a cycle to match the lanes held in the dispatch register
  logic [7:0] credits_q;
  logic [7:0] returned_q;
  logic [7:0] cr_count_q;
  logic [7:0] credits_now;
  logic [7:0] returned;

  assign credits_now = credits_q + returned_q - 8'(lanes_credited);

  // lanes on the port in the first cycle of a mispredict are refunded at once
  // The lanes arrive late, so the credited count is formed as a thermometer, at least n lanes and at
  // least n credits, and the return is picked among the nine sums of the early part and both counts.
  logic [LANES:0]     arriving_at_least;
  logic [LANES:0]     credited_at_least;
  logic [LANES:0]     credited_is;
  logic [7:0]         returned_base;
  logic [8:0][7:0]    returned_after;
  logic [8:0]         returned_is;

  always_comb begin
    for (int count = 0; count <= LANES; count++) begin
      arriving_at_least[count] = $countones(lane_valid) >= count;
      credited_at_least[count] = arriving_at_least[count] && credits_now >= 8'(count);
    end
    credited_is = credited_at_least & ~{1'b0, credited_at_least[LANES:1]};
    if (!mispredict_kill) begin
      credited_is = '0;
      credited_is[0] = 1'b1;
    end
  end

  always_comb begin
    returned_base = mispredict_kill ? freed_base + 8'(lanes_refunded) : 8'd0;
    for (int count = 0; count <= 8; count++)
      returned_after[count] = returned_base + 8'(count);
    returned_is = '0;
    for (int lanes = 0; lanes <= LANES; lanes++)
      for (int count = 0; count <= 4; count++)
        returned_is[lanes + count] = returned_is[lanes + count] | (credited_is[lanes] && advance_is[count]);
    returned = '0;
    for (int count = 0; count <= 8; count++)
      returned = returned | (returned_after[count] & {8{returned_is[count]}});
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_q <= '0;
      returned_q <= '0;
    end else begin
      credits_q <= credits_now;
      returned_q <= cr_count_q;
    end
  end

  // rename leaves reset with rst_n, so no credit reaches it before the full return
  always_ff @(posedge clk) begin
    if (!rst_n)
      cr_count_q <= '0;
    else if (reset)
      cr_count_q <= 8'(ENTRIES);
    else
      cr_count_q <= returned;
  end

  // load result register
  always_ff @(posedge clk) begin
    if (reset)
      load_valid <= '0;
    else
      load_valid <= ld_valid;
  end

  always_ff @(posedge clk)
    load_tag <= ld_tag;

  assign head = head_q;
  assign tail = tail_q;
  assign occupancy = occupancy_q;
  assign credits_held = credits_q;
  assign cr_count = cr_count_q;

`ifndef SYNTHESIS
  // assertions wait for the first reset, because flops power up random
  // (ASSERT_FROM_POWER_UP drops the wait, to see one fire)
`ifdef ASSERT_FROM_POWER_UP
  bit reset_seen = 1'b1;
`else
  bit reset_seen = 1'b0;
`endif

  always_ff @(posedge clk)
    if (reset)
      reset_seen <= 1'b1;

  // pointer invariants
  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (occupancy_q <= 8'(ENTRIES));
      assert (id_distance(tail_q, head_q, 8'(ENTRIES)) == occupancy_q);
      assert (credits_q <= 8'(ENTRIES));
    end
  end
`endif

endmodule
