module iq_bank_select
  import iq_pkg::*;
#(
  parameter int ENTRIES = 128,
  parameter int BANK = 0,
  localparam int ROWS = ENTRIES / 4
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic [6:0]           head_next,
  input  logic [ROWS-1:0]      valid,
  input  logic [ROWS-1:0]      issued,
  input  logic [ROWS-1:0]      src0_ready,
  input  logic [ROWS-1:0]      src1_ready,
  input  logic [ROWS-1:0][7:0] dest_tag,
  input  logic [ROWS-1:0]      broadcast,
  input  logic [ROWS-1:0]      wrap,
  input  logic [ROWS-1:0]      younger,
  input  logic                 grant_allow,
  output logic [ROWS-1:0]      grant,
  output logic [ROWS-1:0]      head_row,
  output logic                 head_done,
  output logic                 bus_valid,
  output logic [7:0]           bus_tag,
  output logic                 read_enable,
  output logic [4:0]           read_row,
  output logic                 read_wrap
);

  localparam logic [3:0] LATER_BANKS = 4'(5'b11110 << BANK);

  // start row mask for the next cycle
  logic [4:0]      next_head_row;
  logic [1:0]      next_head_bank;
  logic [4:0]      next_start;
  logic [ROWS-1:0] start_mask_q;

  assign next_head_row = head_next[6:2];
  assign next_head_bank = head_next[1:0];

  always_comb begin
    next_start = next_head_row;
    if (LATER_BANKS[next_head_bank])
      next_start = (next_head_row == 5'(ROWS - 1)) ? 5'd0 : next_head_row + 5'd1;
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++)
      start_mask_q[row] <= 5'(row) >= next_start;
  end

  assign head_row = start_mask_q & ~{start_mask_q[ROWS-2:0], 1'b0};
  assign head_done = |(head_row & valid & issued);

  // circular oldest-first pick
  logic [ROWS-1:0] request;
  logic [ROWS-1:0] upper;

  function automatic logic [ROWS-1:0] first_one(input logic [ROWS-1:0] bits);
    logic [ROWS-1:0] seen;
    seen = bits;
    for (int step = 1; step < ROWS; step = step * 2)
      seen = seen | (seen << step);
    return bits & ~(seen << 1);
  endfunction

  assign request = valid & ~issued & src0_ready & src1_ready & {ROWS{grant_allow}};
  assign upper = request & start_mask_q;
  assign grant = (|upper) ? first_one(upper) : first_one(request);

  // grant register with the fields of the granted entry
  logic            grant_valid_q;
  logic [ROWS-1:0] grant_row_q;
  logic [7:0]      grant_tag_q;
  logic            grant_broadcast_q;
  logic            grant_wrap_q;
  logic [7:0]      granted_tag;
  logic            granted_broadcast;
  logic            granted_wrap;

  always_comb begin
    granted_tag = '0;
    granted_broadcast = 1'b0;
    granted_wrap = 1'b0;
    for (int row = 0; row < ROWS; row++) begin
      granted_tag = granted_tag | (dest_tag[row] & {8{grant[row]}});
      granted_broadcast = granted_broadcast | (broadcast[row] && grant[row]);
      granted_wrap = granted_wrap | (wrap[row] && grant[row]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      grant_valid_q <= 1'b0;
    else
      grant_valid_q <= |request;
  end

  always_ff @(posedge clk) begin
    grant_row_q <= grant;
    grant_tag_q <= granted_tag;
    grant_broadcast_q <= granted_broadcast;
    grant_wrap_q <= granted_wrap;
  end

  // a grant whose entry was killed at the last edge, or that is younger than a new mispredict, is cancelled here
  logic cancel;
  logic live;

  assign cancel = |(grant_row_q & (~valid | younger));
  assign live = grant_valid_q && !cancel;
  assign bus_valid = live && grant_broadcast_q;
  assign bus_tag = grant_tag_q;
  assign read_enable = live;
  assign read_wrap = grant_wrap_q;

  always_comb begin
    read_row = '0;
    for (int row = 0; row < ROWS; row++)
      read_row = read_row | (5'(row) & {5{grant_row_q[row]}});
  end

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

  always_ff @(posedge clk) begin
    if (reset_seen && !reset)
      assert ((grant & (grant - 1'b1)) == '0);
  end
`endif

endmodule
