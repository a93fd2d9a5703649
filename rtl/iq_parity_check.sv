module iq_parity_check
  import iq_pkg::*;
(
  input  logic [PAYLOAD_BITS-1:0] payload,
  output logic                    bad
);

  logic [7:0] group_bad;

  // group j covers bits 22j+21 to 22j and parity bit j
  always_comb begin
    for (int group = 0; group < 8; group++)
      group_bad[group] = ^{payload[PARITY_LOW + group], payload[group * PARITY_GROUP_BITS +: PARITY_GROUP_BITS]};
  end

  assign bad = |group_bad;

endmodule
