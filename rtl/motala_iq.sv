module motala_iq
  import iq_pkg::*;
#(
  parameter int ENTRIES = 128
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dp0_valid,
  input  logic [183:0] dp0_payload,
  input  logic [7:0]   dp0_src0_tag,
  input  logic         dp0_src0_ready,
  input  logic [7:0]   dp0_src1_tag,
  input  logic         dp0_src1_ready,
  input  logic [7:0]   dp0_dest_tag,
  input  logic         dp1_valid,
  input  logic [183:0] dp1_payload,
  input  logic [7:0]   dp1_src0_tag,
  input  logic         dp1_src0_ready,
  input  logic [7:0]   dp1_src1_tag,
  input  logic         dp1_src1_ready,
  input  logic [7:0]   dp1_dest_tag,
  input  logic         dp2_valid,
  input  logic [183:0] dp2_payload,
  input  logic [7:0]   dp2_src0_tag,
  input  logic         dp2_src0_ready,
  input  logic [7:0]   dp2_src1_tag,
  input  logic         dp2_src1_ready,
  input  logic [7:0]   dp2_dest_tag,
  input  logic         dp3_valid,
  input  logic [183:0] dp3_payload,
  input  logic [7:0]   dp3_src0_tag,
  input  logic         dp3_src0_ready,
  input  logic [7:0]   dp3_src1_tag,
  input  logic         dp3_src1_ready,
  input  logic [7:0]   dp3_dest_tag,
  output logic [7:0]   cr_count,
  output logic         is0_valid,
  output logic [183:0] is0_payload,
  output logic [7:0]   is0_src0_tag,
  output logic [7:0]   is0_src1_tag,
  output logic [7:0]   is0_entry,
  output logic         is1_valid,
  output logic [183:0] is1_payload,
  output logic [7:0]   is1_src0_tag,
  output logic [7:0]   is1_src1_tag,
  output logic [7:0]   is1_entry,
  output logic         is2_valid,
  output logic [183:0] is2_payload,
  output logic [7:0]   is2_src0_tag,
  output logic [7:0]   is2_src1_tag,
  output logic [7:0]   is2_entry,
  output logic         is3_valid,
  output logic [183:0] is3_payload,
  output logic [7:0]   is3_src0_tag,
  output logic [7:0]   is3_src1_tag,
  output logic [7:0]   is3_entry,
  input  logic         ld0_valid,
  input  logic [7:0]   ld0_tag,
  input  logic         ld1_valid,
  input  logic [7:0]   ld1_tag,
  input  logic         mp_valid,
  input  logic [7:0]   mp_entry,
  input  logic         rp_req,
  input  logic         rp_write,
  input  logic [7:0]   rp_addr,
  input  logic [31:0]  rp_wdata,
  output logic         rp_ack,
  output logic [31:0]  rp_rdata,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int ROWS = ENTRIES / 4;

  // internal reset, one cycle behind rst_n
  logic reset;

  always_ff @(posedge clk)
    reset <= !rst_n;

  // dispatch lanes
  logic [LANES-1:0]                   lane_valid;
  logic [LANES-1:0][PAYLOAD_BITS-1:0] lane_payload;
  logic [LANES-1:0][7:0]              lane_src0_tag;
  logic [LANES-1:0]                   lane_src0_ready;
  logic [LANES-1:0][7:0]              lane_src1_tag;
  logic [LANES-1:0]                   lane_src1_ready;
  logic [LANES-1:0][7:0]              lane_dest_tag;

  assign lane_valid = {dp3_valid, dp2_valid, dp1_valid, dp0_valid};
  assign lane_payload = {dp3_payload, dp2_payload, dp1_payload, dp0_payload};
  assign lane_src0_tag = {dp3_src0_tag, dp2_src0_tag, dp1_src0_tag, dp0_src0_tag};
  assign lane_src0_ready = {dp3_src0_ready, dp2_src0_ready, dp1_src0_ready, dp0_src0_ready};
  assign lane_src1_tag = {dp3_src1_tag, dp2_src1_tag, dp1_src1_tag, dp0_src1_tag};
  assign lane_src1_ready = {dp3_src1_ready, dp2_src1_ready, dp1_src1_ready, dp0_src1_ready};
  assign lane_dest_tag = {dp3_dest_tag, dp2_dest_tag, dp1_dest_tag, dp0_dest_tag};

  // load buses
  logic [LOAD_BUSES-1:0]      ld_valid;
  logic [LOAD_BUSES-1:0][7:0] ld_tag;

  assign ld_valid = {ld1_valid, ld0_valid};
  assign ld_tag = {ld1_tag, ld0_tag};

  // unit interconnect
  logic [7:0]                     head;
  logic [7:0]                     tail;
  logic [7:0]                     occupancy;
  logic [7:0]                     credits_held;
  logic [BANKS-1:0]               head_free;
  logic [BANKS-1:0]               head_done;
  logic                           mispredict_valid;
  logic                           mispredict_kill;
  logic                           mispredict_passed;
  logic [7:0]                     mispredict_distance;
  logic [BANKS-1:0][ROWS-1:0]     mispredict_after;
  logic [LOAD_BUSES-1:0]          load_valid;
  logic [LOAD_BUSES-1:0][7:0]     load_tag;
  logic [2:0]                     lanes_credited;
  logic [2:0]                     lanes_written;
  logic [2:0]                     lanes_refunded;
  logic [2:0]                     lanes_uncredited;
  logic [BANKS-1:0]               write_valid;
  logic [BANKS-1:0][4:0]          write_row;
  logic [BANKS-1:0]               write_wrap;
  logic [BANKS-1:0][PAYLOAD_BITS-1:0] write_payload;
  logic [BANKS-1:0][7:0]          write_src0_tag;
  logic [BANKS-1:0]               write_src0_ready;
  logic [BANKS-1:0][7:0]          write_src1_tag;
  logic [BANKS-1:0]               write_src1_ready;
  logic [BANKS-1:0][7:0]          write_dest_tag;
  logic [BANKS-1:0]               write_broadcast;
  logic [BANKS-1:0][ROWS-1:0]     entry_valid;
  logic [BANKS-1:0][ROWS-1:0]     entry_issued;
  logic [BANKS-1:0][ROWS-1:0]     entry_src0_ready;
  logic [BANKS-1:0][ROWS-1:0]     entry_src1_ready;
  logic [BANKS-1:0][ROWS-1:0][7:0] entry_src0_tag;
  logic [BANKS-1:0][ROWS-1:0][7:0] entry_src1_tag;
  logic [BANKS-1:0][ROWS-1:0][7:0] entry_dest_tag;
  logic [BANKS-1:0][ROWS-1:0]     entry_broadcast;
  logic [BANKS-1:0][ROWS-1:0]     entry_wrap;
  logic [BANKS-1:0][ROWS-1:0]     entry_younger;
  logic [BANKS-1:0][ROWS-1:0]     grant;
  logic [BANKS-1:0][ROWS-1:0]     head_row;
  logic [BANKS-1:0]               read_enable;
  logic [BANKS-1:0][4:0]          read_row;
  logic [BANKS-1:0]               read_wrap;
  logic [BANKS-1:0]               parity_error;
  logic [BANKS-1:0]               grant_allow;

  // broadcast buses, grants first
  logic [BUSES-1:0]      bus_valid;
  logic [BUSES-1:0][7:0] bus_tag;
  logic [BANKS-1:0]      grant_bus_valid;
  logic [BANKS-1:0][7:0] grant_bus_tag;

  assign bus_valid = {load_valid, grant_bus_valid};
  assign bus_tag = {load_tag, grant_bus_tag};

  iq_control #(
    .ENTRIES (ENTRIES)
  ) u_control (
    .clk                 (clk),
    .reset               (reset),
    .rst_n               (rst_n),
    .lane_valid          (lane_valid),
    .lanes_credited      (lanes_credited),
    .lanes_written       (lanes_written),
    .lanes_refunded      (lanes_refunded),
    .head_done           (head_done),
    .mp_valid            (mp_valid),
    .mp_entry            (mp_entry),
    .ld_valid            (ld_valid),
    .ld_tag              (ld_tag),
    .head                (head),
    .tail                (tail),
    .occupancy           (occupancy),
    .credits_held        (credits_held),
    .cr_count            (cr_count),
    .head_free           (head_free),
    .mispredict_valid    (mispredict_valid),
    .mispredict_kill     (mispredict_kill),
    .mispredict_passed   (mispredict_passed),
    .mispredict_distance (mispredict_distance),
    .mispredict_after    (mispredict_after),
    .load_valid          (load_valid),
    .load_tag            (load_tag)
  );

  iq_dispatch #(
    .ENTRIES (ENTRIES)
  ) u_dispatch (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .lane_valid       (lane_valid),
    .lane_payload     (lane_payload),
    .lane_src0_tag    (lane_src0_tag),
    .lane_src0_ready  (lane_src0_ready),
    .lane_src1_tag    (lane_src1_tag),
    .lane_src1_ready  (lane_src1_ready),
    .lane_dest_tag    (lane_dest_tag),
    .credits_held     (credits_held),
    .mispredict_kill  (mispredict_kill),
    .tail             (tail),
    .bus_valid        (bus_valid),
    .bus_tag          (bus_tag),
    .write_valid      (write_valid),
    .write_row        (write_row),
    .write_wrap       (write_wrap),
    .write_payload    (write_payload),
    .write_src0_tag   (write_src0_tag),
    .write_src0_ready (write_src0_ready),
    .write_src1_tag   (write_src1_tag),
    .write_src1_ready (write_src1_ready),
    .write_dest_tag   (write_dest_tag),
    .write_broadcast  (write_broadcast),
    .lanes_credited   (lanes_credited),
    .lanes_written    (lanes_written),
    .lanes_refunded   (lanes_refunded),
    .lanes_uncredited (lanes_uncredited)
  );

  iq_entry_array #(
    .ENTRIES (ENTRIES)
  ) u_entries (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .write_valid       (write_valid),
    .write_row         (write_row),
    .write_wrap        (write_wrap),
    .write_src0_tag    (write_src0_tag),
    .write_src0_ready  (write_src0_ready),
    .write_src1_tag    (write_src1_tag),
    .write_src1_ready  (write_src1_ready),
    .write_dest_tag    (write_dest_tag),
    .write_broadcast   (write_broadcast),
    .grant             (grant),
    .head_row          (head_row),
    .head_free         (head_free),
    .mispredict_valid  (mispredict_valid),
    .mispredict_kill   (mispredict_kill),
    .mispredict_passed (mispredict_passed),
    .mispredict_after  (mispredict_after),
    .bus_valid         (bus_valid),
    .bus_tag           (bus_tag),
    .valid             (entry_valid),
    .issued            (entry_issued),
    .src0_ready        (entry_src0_ready),
    .src1_ready        (entry_src1_ready),
    .src0_tag          (entry_src0_tag),
    .src1_tag          (entry_src1_tag),
    .dest_tag          (entry_dest_tag),
    .broadcast         (entry_broadcast),
    .wrap              (entry_wrap),
    .younger           (entry_younger)
  );

  iq_bank_select #(
    .ENTRIES (ENTRIES),
    .BANK    (0)
  ) u_select0 (
    .clk         (clk),
    .reset       (reset),
    .head_free   (head_free[0]),
    .valid       (entry_valid[0]),
    .issued      (entry_issued[0]),
    .src0_ready  (entry_src0_ready[0]),
    .src1_ready  (entry_src1_ready[0]),
    .dest_tag    (entry_dest_tag[0]),
    .broadcast   (entry_broadcast[0]),
    .wrap        (entry_wrap[0]),
    .younger     (entry_younger[0]),
    .grant_allow (grant_allow[0]),
    .grant       (grant[0]),
    .head_row    (head_row[0]),
    .head_done   (head_done[0]),
    .bus_valid   (grant_bus_valid[0]),
    .bus_tag     (grant_bus_tag[0]),
    .read_enable (read_enable[0]),
    .read_row    (read_row[0]),
    .read_wrap   (read_wrap[0])
  );

  iq_bank_select #(
    .ENTRIES (ENTRIES),
    .BANK    (1)
  ) u_select1 (
    .clk         (clk),
    .reset       (reset),
    .head_free   (head_free[1]),
    .valid       (entry_valid[1]),
    .issued      (entry_issued[1]),
    .src0_ready  (entry_src0_ready[1]),
    .src1_ready  (entry_src1_ready[1]),
    .dest_tag    (entry_dest_tag[1]),
    .broadcast   (entry_broadcast[1]),
    .wrap        (entry_wrap[1]),
    .younger     (entry_younger[1]),
    .grant_allow (grant_allow[1]),
    .grant       (grant[1]),
    .head_row    (head_row[1]),
    .head_done   (head_done[1]),
    .bus_valid   (grant_bus_valid[1]),
    .bus_tag     (grant_bus_tag[1]),
    .read_enable (read_enable[1]),
    .read_row    (read_row[1]),
    .read_wrap   (read_wrap[1])
  );

  iq_bank_select #(
    .ENTRIES (ENTRIES),
    .BANK    (2)
  ) u_select2 (
    .clk         (clk),
    .reset       (reset),
    .head_free   (head_free[2]),
    .valid       (entry_valid[2]),
    .issued      (entry_issued[2]),
    .src0_ready  (entry_src0_ready[2]),
    .src1_ready  (entry_src1_ready[2]),
    .dest_tag    (entry_dest_tag[2]),
    .broadcast   (entry_broadcast[2]),
    .wrap        (entry_wrap[2]),
    .younger     (entry_younger[2]),
    .grant_allow (grant_allow[2]),
    .grant       (grant[2]),
    .head_row    (head_row[2]),
    .head_done   (head_done[2]),
    .bus_valid   (grant_bus_valid[2]),
    .bus_tag     (grant_bus_tag[2]),
    .read_enable (read_enable[2]),
    .read_row    (read_row[2]),
    .read_wrap   (read_wrap[2])
  );

  iq_bank_select #(
    .ENTRIES (ENTRIES),
    .BANK    (3)
  ) u_select3 (
    .clk         (clk),
    .reset       (reset),
    .head_free   (head_free[3]),
    .valid       (entry_valid[3]),
    .issued      (entry_issued[3]),
    .src0_ready  (entry_src0_ready[3]),
    .src1_ready  (entry_src1_ready[3]),
    .dest_tag    (entry_dest_tag[3]),
    .broadcast   (entry_broadcast[3]),
    .wrap        (entry_wrap[3]),
    .younger     (entry_younger[3]),
    .grant_allow (grant_allow[3]),
    .grant       (grant[3]),
    .head_row    (head_row[3]),
    .head_done   (head_done[3]),
    .bus_valid   (grant_bus_valid[3]),
    .bus_tag     (grant_bus_tag[3]),
    .read_enable (read_enable[3]),
    .read_row    (read_row[3]),
    .read_wrap   (read_wrap[3])
  );

  iq_payload_bank #(
    .ENTRIES (ENTRIES),
    .BANK    (0)
  ) u_bank0 (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .write_enable        (write_valid[0]),
    .write_row           (write_row[0]),
    .write_payload       (write_payload[0]),
    .read_enable         (read_enable[0]),
    .read_row            (read_row[0]),
    .read_wrap           (read_wrap[0]),
    .src0_tag            (entry_src0_tag[0]),
    .src1_tag            (entry_src1_tag[0]),
    .mispredict_valid    (mispredict_valid),
    .mispredict_distance (mispredict_distance),
    .head                (head),
    .issue_valid         (is0_valid),
    .issue_payload       (is0_payload),
    .issue_src0_tag      (is0_src0_tag),
    .issue_src1_tag      (is0_src1_tag),
    .issue_entry         (is0_entry),
    .parity_error        (parity_error[0])
  );

  iq_payload_bank #(
    .ENTRIES (ENTRIES),
    .BANK    (1)
  ) u_bank1 (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .write_enable        (write_valid[1]),
    .write_row           (write_row[1]),
    .write_payload       (write_payload[1]),
    .read_enable         (read_enable[1]),
    .read_row            (read_row[1]),
    .read_wrap           (read_wrap[1]),
    .src0_tag            (entry_src0_tag[1]),
    .src1_tag            (entry_src1_tag[1]),
    .mispredict_valid    (mispredict_valid),
    .mispredict_distance (mispredict_distance),
    .head                (head),
    .issue_valid         (is1_valid),
    .issue_payload       (is1_payload),
    .issue_src0_tag      (is1_src0_tag),
    .issue_src1_tag      (is1_src1_tag),
    .issue_entry         (is1_entry),
    .parity_error        (parity_error[1])
  );

  iq_payload_bank #(
    .ENTRIES (ENTRIES),
    .BANK    (2)
  ) u_bank2 (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .write_enable        (write_valid[2]),
    .write_row           (write_row[2]),
    .write_payload       (write_payload[2]),
    .read_enable         (read_enable[2]),
    .read_row            (read_row[2]),
    .read_wrap           (read_wrap[2]),
    .src0_tag            (entry_src0_tag[2]),
    .src1_tag            (entry_src1_tag[2]),
    .mispredict_valid    (mispredict_valid),
    .mispredict_distance (mispredict_distance),
    .head                (head),
    .issue_valid         (is2_valid),
    .issue_payload       (is2_payload),
    .issue_src0_tag      (is2_src0_tag),
    .issue_src1_tag      (is2_src1_tag),
    .issue_entry         (is2_entry),
    .parity_error        (parity_error[2])
  );

  iq_payload_bank #(
    .ENTRIES (ENTRIES),
    .BANK    (3)
  ) u_bank3 (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .write_enable        (write_valid[3]),
    .write_row           (write_row[3]),
    .write_payload       (write_payload[3]),
    .read_enable         (read_enable[3]),
    .read_row            (read_row[3]),
    .read_wrap           (read_wrap[3]),
    .src0_tag            (entry_src0_tag[3]),
    .src1_tag            (entry_src1_tag[3]),
    .mispredict_valid    (mispredict_valid),
    .mispredict_distance (mispredict_distance),
    .head                (head),
    .issue_valid         (is3_valid),
    .issue_payload       (is3_payload),
    .issue_src0_tag      (is3_src0_tag),
    .issue_src1_tag      (is3_src1_tag),
    .issue_entry         (is3_entry),
    .parity_error        (parity_error[3])
  );

  iq_regs #(
    .ENTRIES (ENTRIES)
  ) u_regs (
    .clk              (clk),
    .reset            (reset),
    .rp_req           (rp_req),
    .rp_write         (rp_write),
    .rp_addr          (rp_addr),
    .rp_wdata         (rp_wdata),
    .rp_ack           (rp_ack),
    .rp_rdata         (rp_rdata),
    .head             (head),
    .tail             (tail),
    .occupancy        (occupancy),
    .entry_valid      (entry_valid),
    .entry_issued     (entry_issued),
    .entry_src0_ready (entry_src0_ready),
    .entry_src1_ready (entry_src1_ready),
    .entry_src0_tag   (entry_src0_tag),
    .entry_src1_tag   (entry_src1_tag),
    .entry_dest_tag   (entry_dest_tag),
    .parity_error     (parity_error),
    .lanes_uncredited (lanes_uncredited),
    .grant_allow      (grant_allow)
  );

  // scan chains are stitched after placement and take over these outputs
  assign scan_out = '0;

endmodule
