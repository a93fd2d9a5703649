module iq_payload_ram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [4:0]  read_row,
  output logic [45:0] read_data,
  input  logic        write_enable,
  input  logic [4:0]  write_row,
  input  logic [45:0] write_data
);

  // free-running clock, full write mask
  fakeregfile_32x46 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_row),
    .ren_in    (read_enable),
    .wdata_in  (write_data),
    .waddr_in  (write_row),
    .wen_in    (write_enable),
    .wmask_in  ({46{1'b1}}),
    .rclk      (clk),
    .wclk      (clk)
  );

endmodule
