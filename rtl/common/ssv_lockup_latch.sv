// Lockup latch on a kit latch cell, transparent while clk is low
module ssv_lockup_latch (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  sg13g2_dllrq_1 u_latch (
    .D       (data_in),
    .GATE_N  (clk),
    .RESET_B (1'b1),
    .Q       (data_out)
  );

endmodule
