module iq_entry_array
  import iq_pkg::*;
#(
  parameter int ENTRIES = 128,
  localparam int ROWS = ENTRIES / 4
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,
  input  logic [BANKS-1:0]                 write_valid,
  input  logic [BANKS-1:0][4:0]            write_row,
  input  logic [BANKS-1:0]                 write_wrap,
  input  logic [BANKS-1:0][7:0]            write_src0_tag,
  input  logic [BANKS-1:0]                 write_src0_ready,
  input  logic [BANKS-1:0][7:0]            write_src1_tag,
  input  logic [BANKS-1:0]                 write_src1_ready,
  input  logic [BANKS-1:0][7:0]            write_dest_tag,
  input  logic [BANKS-1:0]                 write_broadcast,
  input  logic [BANKS-1:0][ROWS-1:0]       grant,
  input  logic [BANKS-1:0][ROWS-1:0]       head_row,
  input  logic [BANKS-1:0]                 head_free,
  input  logic                             mispredict_valid,
  input  logic                             mispredict_kill,
  input  logic                             mispredict_passed,
  input  logic [BANKS-1:0][ROWS-1:0]       mispredict_after,
  input  logic [BUSES-1:0]                 bus_valid,
  input  logic [BUSES-1:0][7:0]            bus_tag,
  output logic [BANKS-1:0][ROWS-1:0]       valid,
  output logic [BANKS-1:0][ROWS-1:0]       issued,
  output logic [BANKS-1:0][ROWS-1:0]       src0_ready,
  output logic [BANKS-1:0][ROWS-1:0]       src1_ready,
  output logic [BANKS-1:0][ROWS-1:0][7:0]  src0_tag,
  output logic [BANKS-1:0][ROWS-1:0][7:0]  src1_tag,
  output logic [BANKS-1:0][ROWS-1:0][7:0]  dest_tag,
  output logic [BANKS-1:0][ROWS-1:0]       broadcast,
  output logic [BANKS-1:0][ROWS-1:0]       wrap,
  output logic [BANKS-1:0][ROWS-1:0]       younger
);

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar row = 0; row < ROWS; row++) begin : g_row
      logic       write;
      logic       after_branch;
      logic       kill;
      logic       free;
      logic       wake0;
      logic       wake1;
      logic       gated_clk;
      logic       valid_q;
      logic       issued_q;
      logic       ready0_q;
      logic       ready1_q;
      logic [7:0] src0_q;
      logic [7:0] src1_q;
      logic [7:0] dest_q;
      logic       broadcast_q;
      logic       wrap_q;

      assign write = write_valid[bank] && write_row[bank] == 5'(row);

      // later than the branch within ENTRIES, exact for every entry in the queue
      assign after_branch = mispredict_after[bank][row] ^ wrap_q;
      assign kill = mispredict_kill && (mispredict_passed || after_branch);
      assign free = head_free[bank] && head_row[bank][row];

      always_comb begin
        wake0 = 1'b0;
        wake1 = 1'b0;
        for (int bus = 0; bus < BUSES; bus++) begin
          wake0 = wake0 | (bus_valid[bus] && bus_tag[bus] == src0_q);
          wake1 = wake1 | (bus_valid[bus] && bus_tag[bus] == src1_q);
        end
      end

      // valid and issued
      always_ff @(posedge clk) begin
        if (reset) begin
          valid_q <= 1'b0;
          issued_q <= 1'b0;
        end else if (write) begin
          valid_q <= 1'b1;
          issued_q <= 1'b0;
        end else begin
          valid_q <= valid_q && !kill && !free;
          issued_q <= issued_q || grant[bank][row];
        end
      end

      // ready bits
      always_ff @(posedge clk) begin
        if (write) begin
          ready0_q <= write_src0_ready[bank];
          ready1_q <= write_src1_ready[bank];
        end else begin
          ready0_q <= ready0_q || wake0;
          ready1_q <= ready1_q || wake1;
        end
      end

      // tags, loaded only on the dispatch write
      iq_clock_gate u_gate (
        .clk       (clk),
        .enable    (write),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        src0_q <= write_src0_tag[bank];
        src1_q <= write_src1_tag[bank];
        dest_q <= write_dest_tag[bank];
        broadcast_q <= write_broadcast[bank];
        wrap_q <= write_wrap[bank];
      end

      assign valid[bank][row] = valid_q;
      assign issued[bank][row] = issued_q;
      assign src0_ready[bank][row] = ready0_q;
      assign src1_ready[bank][row] = ready1_q;
      assign src0_tag[bank][row] = src0_q;
      assign src1_tag[bank][row] = src1_q;
      assign dest_tag[bank][row] = dest_q;
      assign broadcast[bank][row] = broadcast_q;
      assign wrap[bank][row] = wrap_q;
      assign younger[bank][row] = mispredict_valid && (mispredict_passed || after_branch);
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

  // a refill never lands on a live entry
  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      for (int bank = 0; bank < BANKS; bank++)
        for (int row = 0; row < ROWS; row++)
          if (write_valid[bank] && write_row[bank] == 5'(row))
            assert (!valid[bank][row]);
    end
  end
`endif

endmodule
