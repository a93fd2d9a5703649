// A queue whose credit count has no reset, for the four-state reset check to fail on.
module motala_iq (
  input logic clk,
  input logic rst_n,
  input logic dp0_valid, dp1_valid, dp2_valid, dp3_valid,
  input logic [183:0] dp0_payload, dp1_payload, dp2_payload, dp3_payload,
  input logic [7:0] dp0_src0_tag, dp1_src0_tag, dp2_src0_tag, dp3_src0_tag,
  input logic [7:0] dp0_src1_tag, dp1_src1_tag, dp2_src1_tag, dp3_src1_tag,
  input logic dp0_src0_ready, dp1_src0_ready, dp2_src0_ready, dp3_src0_ready,
  input logic dp0_src1_ready, dp1_src1_ready, dp2_src1_ready, dp3_src1_ready,
  input logic [7:0] dp0_dest_tag, dp1_dest_tag, dp2_dest_tag, dp3_dest_tag,
  output logic [7:0] cr_count,
  output logic is0_valid, is1_valid, is2_valid, is3_valid,
  output logic [183:0] is0_payload, is1_payload, is2_payload, is3_payload,
  output logic [7:0] is0_src0_tag, is1_src0_tag, is2_src0_tag, is3_src0_tag,
  output logic [7:0] is0_src1_tag, is1_src1_tag, is2_src1_tag, is3_src1_tag,
  output logic [7:0] is0_entry, is1_entry, is2_entry, is3_entry,
  input logic ld0_valid, ld1_valid,
  input logic [7:0] ld0_tag, ld1_tag,
  input logic mp_valid,
  input logic [7:0] mp_entry,
  input logic rp_req, rp_write,
  input logic [7:0] rp_addr,
  input logic [31:0] rp_wdata,
  output logic rp_ack,
  output logic [31:0] rp_rdata,
  input logic scan_en,
  input logic [7:0] scan_in,
  output logic [7:0] scan_out
);
  always_ff @(posedge clk) begin
    cr_count <= cr_count + {7'd0, dp0_valid};
    rp_ack <= rst_n & rp_req;
  end
  assign {is0_valid, is1_valid, is2_valid, is3_valid} = '0;
  assign {is0_payload, is1_payload, is2_payload, is3_payload} = '0;
  assign {is0_src0_tag, is1_src0_tag, is2_src0_tag, is3_src0_tag} = '0;
  assign {is0_src1_tag, is1_src1_tag, is2_src1_tag, is3_src1_tag} = '0;
  assign {is0_entry, is1_entry, is2_entry, is3_entry} = '0;
  assign rp_rdata = '0;
  assign scan_out = '0;
endmodule
