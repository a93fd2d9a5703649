package iq_pkg;

  localparam int LANES = 4;
  localparam int BANKS = 4;
  localparam int BUSES = 6;
  localparam int LOAD_BUSES = 2;
  localparam int PAYLOAD_BITS = 184;
  localparam int SLICE_BITS = 46;
  localparam int GATE_GROUPS = 8;
  localparam int GROUP_BITS = 27;

  // payload fields read by the queue
  localparam int LOAD_BIT = 31;
  localparam int NO_DEST_BIT = 30;
  localparam int PARITY_LOW = 176;
  localparam int PARITY_GROUP_BITS = 22;

  // identifier arithmetic, wrap bit over index
  function automatic logic [8:0] id_position(input logic [7:0] id, input logic [7:0] entries);
    return id[7] ? 9'(entries) + 9'(id[6:0]) : 9'(id[6:0]);
  endfunction

  function automatic logic [7:0] id_distance(input logic [7:0] later, input logic [7:0] earlier, input logic [7:0] entries);
    logic [8:0] difference;
    difference = id_position(later, entries) - id_position(earlier, entries);
    if (difference[8])
      difference = difference + {entries, 1'b0};
    return difference[7:0];
  endfunction

  function automatic logic [7:0] id_advance(input logic [7:0] id, input logic [2:0] count, input logic [7:0] entries);
    logic [7:0] index;
    logic wrap;
    index = 8'(id[6:0]) + 8'(count);
    wrap = id[7];
    if (index >= entries) begin
      index = index - entries;
      wrap = !wrap;
    end
    return {wrap, index[6:0]};
  endfunction

  // distances of ENTRIES or more lie behind the head
  function automatic logic signed [8:0] distance_signed(input logic [7:0] distance, input logic [7:0] entries);
    logic [8:0] value;
    value = 9'(distance);
    if (value >= 9'(entries))
      value = value - {entries, 1'b0};
    return signed'(value);
  endfunction

endpackage
