module iq_payload_bank
  import iq_pkg::*;
#(
  parameter int ENTRIES = 128,
  parameter int BANK = 0,
  localparam int ROWS = ENTRIES / 4
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    write_enable,
  input  logic [4:0]              write_row,
  input  logic [PAYLOAD_BITS-1:0] write_payload,
  input  logic                    read_enable,
  input  logic [4:0]              read_row,
  input  logic                    read_wrap,
  input  logic [ROWS-1:0][7:0]    src0_tag,
  input  logic [ROWS-1:0][7:0]    src1_tag,
  input  logic                    mispredict_valid,
  input  logic [7:0]              mispredict_distance,
  input  logic [7:0]              head,
  output logic                    issue_valid,
  output logic [PAYLOAD_BITS-1:0] issue_payload,
  output logic [7:0]              issue_src0_tag,
  output logic [7:0]              issue_src1_tag,
  output logic [7:0]              issue_entry,
  output logic                    parity_error
);

  localparam int ISSUE_BITS = PAYLOAD_BITS + 24;

  // payload macros, slice k in macro k
  logic [PAYLOAD_BITS-1:0] read_data;

  iq_payload_ram u_ram0 (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_row     (read_row),
    .read_data    (read_data[0*SLICE_BITS +: SLICE_BITS]),
    .write_enable (write_enable),
    .write_row    (write_row),
    .write_data   (write_payload[0*SLICE_BITS +: SLICE_BITS])
  );

  iq_payload_ram u_ram1 (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_row     (read_row),
    .read_data    (read_data[1*SLICE_BITS +: SLICE_BITS]),
    .write_enable (write_enable),
    .write_row    (write_row),
    .write_data   (write_payload[1*SLICE_BITS +: SLICE_BITS])
  );

  iq_payload_ram u_ram2 (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_row     (read_row),
    .read_data    (read_data[2*SLICE_BITS +: SLICE_BITS]),
    .write_enable (write_enable),
    .write_row    (write_row),
    .write_data   (write_payload[2*SLICE_BITS +: SLICE_BITS])
  );

  iq_payload_ram u_ram3 (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_row     (read_row),
    .read_data    (read_data[3*SLICE_BITS +: SLICE_BITS]),
    .write_enable (write_enable),
    .write_row    (write_row),
    .write_data   (write_payload[3*SLICE_BITS +: SLICE_BITS])
  );

  // read stage
  logic       stage_valid_q;
  logic [4:0] stage_row_q;
  logic       stage_wrap_q;
  logic [7:0] stage_entry;
  logic       stage_younger;
  logic       issue_load;

  always_ff @(posedge clk) begin
    if (reset)
      stage_valid_q <= 1'b0;
    else
      stage_valid_q <= read_enable;
  end

  always_ff @(posedge clk) begin
    stage_row_q <= read_row;
    stage_wrap_q <= read_wrap;
  end

  assign stage_entry = {stage_wrap_q, stage_row_q, 2'(BANK)};

  // the head may have passed this entry already, so compare distances rather than positions
  assign stage_younger = distance_signed(id_distance(stage_entry, head, 8'(ENTRIES)), 8'(ENTRIES)) > distance_signed(mispredict_distance, 8'(ENTRIES));
  assign issue_load = stage_valid_q && !(mispredict_valid && stage_younger);

  // parity check
  logic parity_bad;

  iq_parity_check u_parity (
    .payload (read_data),
    .bad     (parity_bad)
  );

  // issue register
  logic [ISSUE_BITS-1:0] issue_data;
  logic [ISSUE_BITS-1:0] issue_stored;

  assign issue_data = {stage_entry, src1_tag[stage_row_q], src0_tag[stage_row_q], read_data};

  for (genvar group = 0; group < GATE_GROUPS; group++) begin : g_group
    localparam int LOW = group * ISSUE_BITS / GATE_GROUPS;
    localparam int HIGH = (group + 1) * ISSUE_BITS / GATE_GROUPS - 1;

    logic            gated_clk;
    logic [HIGH:LOW] stored;

    iq_clock_gate u_gate (
      .clk       (clk),
      .enable    (issue_load),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk)
      stored <= issue_data[HIGH:LOW];

    assign issue_stored[HIGH:LOW] = stored;
  end

  assign {issue_entry, issue_src1_tag, issue_src0_tag, issue_payload} = issue_stored;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      parity_error <= 1'b0;
    end else begin
      issue_valid <= issue_load;
      parity_error <= issue_load && parity_bad;
    end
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

  // a macro row is never read and written at the same edge
  always_ff @(posedge clk) begin
    if (reset_seen && !reset)
      assert (!(read_enable && write_enable && read_row == write_row));
  end
`endif

endmodule
