`timescale 1ns/10ps
module reset_x_tb;
  logic clk;
  logic rst_n;

  logic dp0_valid, dp1_valid, dp2_valid, dp3_valid;
  logic [183:0] dp0_payload, dp1_payload, dp2_payload, dp3_payload;
  logic [7:0] dp0_src0_tag, dp1_src0_tag, dp2_src0_tag, dp3_src0_tag;
  logic [7:0] dp0_src1_tag, dp1_src1_tag, dp2_src1_tag, dp3_src1_tag;
  logic dp0_src0_ready, dp1_src0_ready, dp2_src0_ready, dp3_src0_ready;
  logic dp0_src1_ready, dp1_src1_ready, dp2_src1_ready, dp3_src1_ready;
  logic [7:0] dp0_dest_tag, dp1_dest_tag, dp2_dest_tag, dp3_dest_tag;
  wire [7:0] cr_count;

  wire is0_valid, is1_valid, is2_valid, is3_valid;
  wire [183:0] is0_payload, is1_payload, is2_payload, is3_payload;
  wire [7:0] is0_src0_tag, is1_src0_tag, is2_src0_tag, is3_src0_tag;
  wire [7:0] is0_src1_tag, is1_src1_tag, is2_src1_tag, is3_src1_tag;
  wire [7:0] is0_entry, is1_entry, is2_entry, is3_entry;

  logic ld0_valid, ld1_valid;
  logic [7:0] ld0_tag, ld1_tag;
  logic mp_valid;
  logic [7:0] mp_entry;

  logic rp_req, rp_write;
  logic [7:0] rp_addr;
  logic [31:0] rp_wdata;
  wire rp_ack;
  wire [31:0] rp_rdata;

  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  motala_iq dut (.*);

  wire [11:0] control = {cr_count, is0_valid, is1_valid, is2_valid, is3_valid};
  int errors;

  always #0.625 clk = ~clk;

  // data inputs stay unknown while their valids are low
  initial begin
    errors = 0;
    clk = 1'b0;
    rst_n = 1'b0;
    {dp0_valid, dp1_valid, dp2_valid, dp3_valid} = '0;
    {dp0_payload, dp1_payload, dp2_payload, dp3_payload} = 'x;
    {dp0_src0_tag, dp1_src0_tag, dp2_src0_tag, dp3_src0_tag} = 'x;
    {dp0_src1_tag, dp1_src1_tag, dp2_src1_tag, dp3_src1_tag} = 'x;
    {dp0_src0_ready, dp1_src0_ready, dp2_src0_ready, dp3_src0_ready} = 'x;
    {dp0_src1_ready, dp1_src1_ready, dp2_src1_ready, dp3_src1_ready} = 'x;
    {dp0_dest_tag, dp1_dest_tag, dp2_dest_tag, dp3_dest_tag} = 'x;
    {ld0_valid, ld1_valid} = '0;
    {ld0_tag, ld1_tag} = 'x;
    mp_valid = 1'b0;
    mp_entry = 'x;
    rp_req = 1'b0;
    rp_write = 1'bx;
    rp_addr = 'x;
    rp_wdata = 'x;
    scan_en = 1'b0;
    scan_in = '0;

    repeat (4) @(negedge clk);
    for (int cycle = 0; cycle < 44; cycle++) begin
      if (cycle == 4) rst_n = 1'b1;
      @(negedge clk);
      if ($isunknown(control) || $isunknown(rp_ack)) begin
        errors++;
        if (errors <= 10)
          $display("%0t: cr_count %b, is_valid %b%b%b%b, rp_ack %b", $time, cr_count,
                   is0_valid, is1_valid, is2_valid, is3_valid, rp_ack);
      end
    end
    if (errors != 0) begin
      $error("FAIL reset X: %0d cycles with an unknown control output", errors);
    end else begin
      $display("PASS reset X: control outputs known from the fifth cycle of reset to 40 cycles after it");
    end
    $finish;
  end
endmodule
