module iq_dispatch
  import iq_pkg::*;
#(
  parameter int ENTRIES = 128,
  localparam int ROWS = ENTRIES / 4
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,
  input  logic [LANES-1:0]                    lane_valid,
  input  logic [LANES-1:0][PAYLOAD_BITS-1:0]  lane_payload,
  input  logic [LANES-1:0][7:0]               lane_src0_tag,
  input  logic [LANES-1:0]                    lane_src0_ready,
  input  logic [LANES-1:0][7:0]               lane_src1_tag,
  input  logic [LANES-1:0]                    lane_src1_ready,
  input  logic [LANES-1:0][7:0]               lane_dest_tag,
  input  logic [7:0]                          credits_held,
  input  logic                                mispredict_kill,
  input  logic [7:0]                          tail,
  input  logic [BUSES-1:0]                    bus_valid,
  input  logic [BUSES-1:0][7:0]               bus_tag,
  output logic [BANKS-1:0]                    write_valid,
  output logic [BANKS-1:0][4:0]               write_row,
  output logic [BANKS-1:0]                    write_wrap,
  output logic [BANKS-1:0][PAYLOAD_BITS-1:0]  write_payload,
  output logic [BANKS-1:0][7:0]               write_src0_tag,
  output logic [BANKS-1:0]                    write_src0_ready,
  output logic [BANKS-1:0][7:0]               write_src1_tag,
  output logic [BANKS-1:0]                    write_src1_ready,
  output logic [BANKS-1:0][7:0]               write_dest_tag,
  output logic [BANKS-1:0]                    write_broadcast,
  output logic [2:0]                          lanes_credited,
  output logic [2:0]                          lanes_written,
  output logic [2:0]                          lanes_refunded,
  output logic [2:0]                          lanes_uncredited
);

  localparam int LANE_BITS = PAYLOAD_BITS + 26;

  // dispatch register
  logic [LANES-1:0][LANE_BITS-1:0] lane_data;
  logic [LANES-1:0][LANE_BITS-1:0] lane_stored;
  logic [LANES-1:0]                valid_q;
  logic                            squash_q;

  always_ff @(posedge clk) begin
    if (reset)
      valid_q <= '0;
    else
      valid_q <= lane_valid;
  end

  // lanes that arrive in the first cycle of a mispredict were refunded on arrival
  always_ff @(posedge clk)
    squash_q <= mispredict_kill;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_data[lane] = {lane_dest_tag[lane], lane_src1_ready[lane], lane_src1_tag[lane], lane_src0_ready[lane], lane_src0_tag[lane], lane_payload[lane]};

    for (genvar group = 0; group < GATE_GROUPS; group++) begin : g_group
      localparam int LOW = group * GROUP_BITS;
      localparam int HIGH = (LOW + GROUP_BITS > LANE_BITS) ? LANE_BITS - 1 : LOW + GROUP_BITS - 1;

      logic                gated_clk;
      logic [HIGH:LOW]     stored;

      iq_clock_gate u_gate (
        .clk       (clk),
        .enable    (lane_valid[lane]),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk)
        stored <= lane_data[lane][HIGH:LOW];

      assign lane_stored[lane][HIGH:LOW] = stored;
    end
  end

  // lane fields
  logic [LANES-1:0][PAYLOAD_BITS-1:0] payload;
  logic [LANES-1:0][7:0]              src0_tag;
  logic [LANES-1:0]                   src0_ready;
  logic [LANES-1:0][7:0]              src1_tag;
  logic [LANES-1:0]                   src1_ready;
  logic [LANES-1:0][7:0]              dest_tag;
  logic [LANES-1:0]                   writes_register;
  logic [LANES-1:0]                   broadcasts;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      {dest_tag[lane], src1_ready[lane], src1_tag[lane], src0_ready[lane], src0_tag[lane], payload[lane]} = lane_stored[lane];
      writes_register[lane] = !payload[lane][NO_DEST_BIT];
      broadcasts[lane] = writes_register[lane] && !payload[lane][LOAD_BIT];
    end
  end

  // credit check and compaction
  logic [LANES-1:0][1:0] slot;
  logic [LANES-1:0]      credited;
  logic [LANES-1:0]      accepted;
  logic                  blocked;

  always_comb begin
    slot[0] = 2'd0;
    slot[1] = 2'(valid_q[0]);
    slot[2] = 2'(valid_q[0]) + 2'(valid_q[1]);
    slot[3] = 2'(valid_q[0]) + 2'(valid_q[1]) + 2'(valid_q[2]);
    for (int lane = 0; lane < LANES; lane++)
      credited[lane] = valid_q[lane] && (8'(slot[lane]) < credits_held);
  end

  assign blocked = squash_q || mispredict_kill;
  assign accepted = blocked ? '0 : credited;

  always_comb begin
    lanes_credited = '0;
    lanes_uncredited = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lanes_credited = lanes_credited + 3'(credited[lane]);
      lanes_uncredited = lanes_uncredited + 3'(valid_q[lane] && !credited[lane]);
    end
  end

  assign lanes_written = blocked ? 3'd0 : lanes_credited;
  assign lanes_refunded = (mispredict_kill && !squash_q) ? lanes_credited : 3'd0;

  // lane ready bits
  logic [255:0] table_q;
  logic [LANES-1:0] lane_ready0;
  logic [LANES-1:0] lane_ready1;

  function automatic logic broadcast_hit(input logic [7:0] tag, input logic [BUSES-1:0] valid, input logic [BUSES-1:0][7:0] tags);
    logic hit;
    hit = 1'b0;
    for (int bus = 0; bus < BUSES; bus++)
      hit = hit | (valid[bus] && tags[bus] == tag);
    return hit;
  endfunction

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic conflict0;
      logic conflict1;
      conflict0 = 1'b0;
      conflict1 = 1'b0;
      for (int older = 0; older < lane; older++) begin
        conflict0 = conflict0 | (valid_q[older] && writes_register[older] && dest_tag[older] == src0_tag[lane]);
        conflict1 = conflict1 | (valid_q[older] && writes_register[older] && dest_tag[older] == src1_tag[lane]);
      end
      lane_ready0[lane] = (src0_ready[lane] || table_q[src0_tag[lane]] || broadcast_hit(src0_tag[lane], bus_valid, bus_tag)) && !conflict0;
      lane_ready1[lane] = (src1_ready[lane] || table_q[src1_tag[lane]] || broadcast_hit(src1_tag[lane], bus_valid, bus_tag)) && !conflict1;
    end
  end

  // ready table, a clear wins over a set
  logic [255:0] table_set;
  logic [255:0] table_clear;

  always_comb begin
    for (int tag = 0; tag < 256; tag++) begin
      table_set[tag] = broadcast_hit(8'(tag), bus_valid, bus_tag);
      table_clear[tag] = 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        table_clear[tag] = table_clear[tag] | (accepted[lane] && writes_register[lane] && dest_tag[lane] == 8'(tag));
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      table_q <= '1;
    else
      table_q <= (table_q | table_set) & ~table_clear;
  end

  // rotation by the tail
  // bank b takes the slot at distance (b - tail) mod 4 and a fixed row for the whole group
  logic [1:0] tail_bank;
  logic [4:0] tail_row;

  assign tail_bank = tail[1:0];
  assign tail_row = tail[6:2];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    localparam logic [3:0] LATER_BANKS = 4'(5'b11110 << bank);

    logic [1:0]       distance;
    logic [LANES-1:0] pick;
    logic             second_row;
    logic             row_wraps;

    assign distance = 2'(bank) - tail_bank;
    assign write_valid[bank] = 3'(distance) < lanes_written;
    assign second_row = LATER_BANKS[tail_bank];
    assign row_wraps = second_row && (tail_row == 5'(ROWS - 1));
    assign write_row[bank] = row_wraps ? 5'd0 : tail_row + 5'(second_row);
    assign write_wrap[bank] = tail[7] ^ row_wraps;

    always_comb begin
      for (int lane = 0; lane < LANES; lane++)
        pick[lane] = valid_q[lane] && slot[lane] == distance;
    end

    always_comb begin
      write_payload[bank] = '0;
      write_src0_tag[bank] = '0;
      write_src0_ready[bank] = 1'b0;
      write_src1_tag[bank] = '0;
      write_src1_ready[bank] = 1'b0;
      write_dest_tag[bank] = '0;
      write_broadcast[bank] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        write_payload[bank] = write_payload[bank] | (payload[lane] & {PAYLOAD_BITS{pick[lane]}});
        write_src0_tag[bank] = write_src0_tag[bank] | (src0_tag[lane] & {8{pick[lane]}});
        write_src0_ready[bank] = write_src0_ready[bank] | (lane_ready0[lane] && pick[lane]);
        write_src1_tag[bank] = write_src1_tag[bank] | (src1_tag[lane] & {8{pick[lane]}});
        write_src1_ready[bank] = write_src1_ready[bank] | (lane_ready1[lane] && pick[lane]);
        write_dest_tag[bank] = write_dest_tag[bank] | (dest_tag[lane] & {8{pick[lane]}});
        write_broadcast[bank] = write_broadcast[bank] | (broadcasts[lane] && pick[lane]);
      end
    end
  end

endmodule
