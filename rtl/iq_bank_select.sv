module iq_bank_select
  import iq_pkg::*;
#(
  parameter int ENTRIES = 128,
  parameter int BANK = 0,
  localparam int ROWS = ENTRIES / 4
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 head_free,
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

  // head row and start mask
  // The bank's oldest row moves on by one exactly when its head entry is freed, so both registers
  // step on head_free alone and the head pointer's arithmetic stays out of this loop.
  logic [ROWS-1:0] start_mask_q;
  logic [ROWS-1:0] head_row_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_mask_q <= '1;
      head_row_q <= ROWS'(1);
    end else if (head_free) begin
      start_mask_q <= head_row_q[ROWS-1] ? '1 : start_mask_q & ~head_row_q;
      head_row_q <= {head_row_q[ROWS-2:0], head_row_q[ROWS-1]};
    end
  end

  assign head_row = head_row_q;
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
  // The fields are picked by a tree of two-way choices over the requests themselves, in parallel with
  // the one-hot grant, rather than through it.
  localparam int FIELD_BITS = 10;

  logic            grant_valid_q;
  logic [ROWS-1:0] grant_row_q;
  logic [7:0]      grant_tag_q;
  logic            grant_broadcast_q;
  logic            grant_wrap_q;
  logic [7:0]      granted_tag;
  logic            granted_broadcast;
  logic            granted_wrap;

  function automatic logic [FIELD_BITS-1:0] first_fields(input logic [ROWS-1:0] bits,
                                                         input logic [ROWS-1:0][FIELD_BITS-1:0] fields);
    logic [ROWS-1:0]                 any;
    logic [ROWS-1:0][FIELD_BITS-1:0] value;
    any = bits;
    value = fields;
    for (int width = 1; width < ROWS; width = width * 2)
      for (int node = 0; node < ROWS; node = node + 2 * width) begin
        value[node] = any[node] ? value[node] : value[node + width];
        any[node] = any[node] | any[node + width];
      end
    return value[0];
  endfunction

  logic [ROWS-1:0][FIELD_BITS-1:0] row_fields;
  logic [FIELD_BITS-1:0]           upper_fields;
  logic [FIELD_BITS-1:0]           request_fields;

  always_comb begin
    for (int row = 0; row < ROWS; row++)
      row_fields[row] = {dest_tag[row], broadcast[row], wrap[row]};
    upper_fields = first_fields(upper, row_fields);
    request_fields = first_fields(request, row_fields);
    {granted_tag, granted_broadcast, granted_wrap} = ((|upper) ? upper_fields : request_fields) & {FIELD_BITS{|request}};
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
