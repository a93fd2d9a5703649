module iq_regs
  import iq_pkg::*;
#(
  parameter int ENTRIES = 128,
  localparam int ROWS = ENTRIES / 4
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            rp_req,
  input  logic                            rp_write,
  input  logic [7:0]                      rp_addr,
  input  logic [31:0]                     rp_wdata,
  output logic                            rp_ack,
  output logic [31:0]                     rp_rdata,
  input  logic [7:0]                      head,
  input  logic [7:0]                      tail,
  input  logic [7:0]                      occupancy,
  input  logic [BANKS-1:0][ROWS-1:0]      entry_valid,
  input  logic [BANKS-1:0][ROWS-1:0]      entry_issued,
  input  logic [BANKS-1:0][ROWS-1:0]      entry_src0_ready,
  input  logic [BANKS-1:0][ROWS-1:0]      entry_src1_ready,
  input  logic [BANKS-1:0][ROWS-1:0][7:0] entry_src0_tag,
  input  logic [BANKS-1:0][ROWS-1:0][7:0] entry_src1_tag,
  input  logic [BANKS-1:0][ROWS-1:0][7:0] entry_dest_tag,
  input  logic [BANKS-1:0]                parity_error,
  input  logic [2:0]                      lanes_uncredited,
  output logic [BANKS-1:0]                grant_allow
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_THROTTLE = 8'h01;
  localparam logic [7:0] ADDR_OCCUPANCY = 8'h02;
  localparam logic [7:0] ADDR_ENTRY_SEL = 8'h03;
  localparam logic [7:0] ADDR_ENTRY_STATE = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h05;
  localparam logic [7:0] ADDR_PARITY_ERR = 8'h06;
  localparam logic [7:0] ADDR_PROTO_ERR = 8'h07;
  localparam logic [7:0] ADDR_ISSUE_HOLD = 8'h08;

  // revision bits, each tied in layout by a pair of tie cells so that metal alone can change it
  localparam logic [7:0] REVISION = 8'h04;
  logic [7:0] id_revision;

  iq_revision #(.VALUE(REVISION)) u_revision (.value(id_revision));

  // request register
  logic        req_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [15:0] wdata_q;
  logic        ack_q;
  logic        ack_done_q;
  logic        perform;

  always_ff @(posedge clk) begin
    if (reset)
      req_q <= 1'b0;
    else
      req_q <= rp_req;
  end

  always_ff @(posedge clk) begin
    write_q <= rp_write;
    addr_q <= rp_addr;
    wdata_q <= rp_wdata[15:0];
  end

  // a request is held through its acknowledge, so its two later copies are ignored
  assign perform = req_q && !ack_q && !ack_done_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      ack_q <= 1'b0;
      ack_done_q <= 1'b0;
    end else begin
      ack_q <= perform;
      ack_done_q <= ack_q;
    end
  end

  // registers
  logic [15:0] throttle_q;
  logic [6:0]  entry_sel_q;
  logic [1:0]  status_q;
  logic [15:0] parity_count_q;
  logic [15:0] proto_count_q;
  logic [3:0]  phase_q;
  logic [BANKS-1:0] hold_q;

  // entry state
  logic [1:0]  sel_bank;
  logic [4:0]  sel_row;
  logic [31:0] entry_state;

  assign sel_bank = entry_sel_q[1:0];
  assign sel_row = entry_sel_q[6:2];

  always_comb begin
    entry_state = '0;
    if (8'(entry_sel_q) < 8'(ENTRIES) && entry_valid[sel_bank][sel_row]) begin
      entry_state[0] = 1'b1;
      entry_state[1] = entry_issued[sel_bank][sel_row];
      entry_state[2] = entry_src0_ready[sel_bank][sel_row];
      entry_state[3] = entry_src1_ready[sel_bank][sel_row];
      entry_state[15:8] = entry_src0_tag[sel_bank][sel_row];
      entry_state[23:16] = entry_src1_tag[sel_bank][sel_row];
      entry_state[31:24] = entry_dest_tag[sel_bank][sel_row];
    end
  end

  // read value before any write of this cycle
  logic [31:0] read_value;

  always_comb begin
    case (addr_q)
      ADDR_ID:          read_value = {16'h4D51, id_revision, 8'(ENTRIES)};
      ADDR_THROTTLE:    read_value = {16'd0, throttle_q};
      ADDR_OCCUPANCY:   read_value = {8'd0, occupancy, tail, head};
      ADDR_ENTRY_SEL:   read_value = {25'd0, entry_sel_q};
      ADDR_ENTRY_STATE: read_value = entry_state;
      ADDR_STATUS:      read_value = {30'd0, status_q};
      ADDR_PARITY_ERR:  read_value = {16'd0, parity_count_q};
      ADDR_PROTO_ERR:   read_value = {16'd0, proto_count_q};
      ADDR_ISSUE_HOLD:  read_value = {28'd0, hold_q};
      default:          read_value = '0;
    endcase
  end

  // a request taken in the cycle before the internal reset is discarded by it, so rp_rdata keeps the
  // value of the last acknowledge
  always_ff @(posedge clk) begin
    if (perform && !reset)
      rp_rdata <= read_value;
  end

  // writes
  logic       write_throttle;
  logic       write_entry_sel;
  logic       write_status;
  logic       clear_parity;
  logic       clear_proto;
  logic       write_hold;
  logic [2:0] parity_errors;
  logic [2:0] proto_errors;
  logic [1:0] status_set;

  assign write_throttle = perform && write_q && addr_q == ADDR_THROTTLE;
  assign write_entry_sel = perform && write_q && addr_q == ADDR_ENTRY_SEL;
  assign write_status = perform && write_q && addr_q == ADDR_STATUS;
  assign clear_parity = perform && write_q && addr_q == ADDR_PARITY_ERR;
  assign clear_proto = perform && write_q && addr_q == ADDR_PROTO_ERR;
  assign write_hold = perform && write_q && addr_q == ADDR_ISSUE_HOLD;

  always_comb begin
    parity_errors = '0;
    for (int bank = 0; bank < BANKS; bank++)
      parity_errors = parity_errors + 3'(parity_error[bank]);
  end

  assign proto_errors = lanes_uncredited;
  assign status_set = {proto_errors != 3'd0, parity_errors != 3'd0};

  function automatic logic [15:0] count_up(input logic [15:0] count, input logic [2:0] errors);
    logic [16:0] sum;
    sum = 17'(count) + 17'(errors);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // throttle and hold, decided a cycle ahead from the next phase and the next register values
  // each bank's window starts four cycles after the one before, so that equal throttles do not stop
  // every bank in the same cycles.
  logic [15:0] throttle_next;
  logic [3:0]  phase_next;
  logic [BANKS-1:0][3:0] bank_phase;
  logic [BANKS-1:0] allow_q;
  logic [BANKS-1:0] hold_next;

  assign throttle_next = write_throttle ? wdata_q : throttle_q;
  assign hold_next = write_hold ? wdata_q[BANKS-1:0] : hold_q;
  assign phase_next = phase_q + 4'd1;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++)
      bank_phase[bank] = phase_next - 4'(4 * bank);
  end

  always_ff @(posedge clk) begin
    if (reset)
      allow_q <= '1;
    else
      for (int bank = 0; bank < BANKS; bank++)
        allow_q[bank] <= !hold_next[bank]
                         && (throttle_next[4*bank +: 4] == 4'd0 || bank_phase[bank] < throttle_next[4*bank +: 4]);
  end

  assign grant_allow = allow_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      throttle_q <= '0;
      entry_sel_q <= '0;
      status_q <= '0;
      parity_count_q <= '0;
      proto_count_q <= '0;
      phase_q <= '0;
      hold_q <= '0;
    end else begin
      throttle_q <= throttle_next;
      if (write_entry_sel)
        entry_sel_q <= wdata_q[6:0];
      if (write_status)
        status_q <= (status_q & ~wdata_q[1:0]) | status_set;
      else
        status_q <= status_q | status_set;
      parity_count_q <= clear_parity ? 16'(parity_errors) : count_up(parity_count_q, parity_errors);
      proto_count_q <= clear_proto ? 16'(proto_errors) : count_up(proto_count_q, proto_errors);
      phase_q <= phase_next;
      hold_q <= hold_next;
    end
  end

  assign rp_ack = ack_q;

endmodule
