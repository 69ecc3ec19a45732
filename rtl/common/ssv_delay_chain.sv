// Chain of kit delay cells for the shift stagger
module ssv_delay_chain #(
  // A step must be at least 2.5 ns at the fast corner. The fastest arc of
  // sg13g2_dlygate4sd3_1 in the fast 1.32 V, -40 C library is 0.240 ns
  // (rise, 18.6 ps input slew, 1 fF load), and a cell in the chain drives a
  // larger load, so it is slower. Ten cells give 2.40 ns, so we use eleven:
  // 11 x 0.240 = 2.64 ns, or 2.51 ns after a 5% early derate. At the slow
  // corner the same cell takes at least 0.538 ns, about 5.9 ns a step.
  parameter int CELLS = 11
) (
  input  logic clk_in,
  output logic clk_out
);

  logic [CELLS:0] stage;

  assign stage[0] = clk_in;

  for (genvar i = 0; i < CELLS; i++) begin : g_cell
    (* keep, dont_touch = "true" *)
    sg13g2_dlygate4sd3_1 u_delay (
      .A (stage[i]),
      .X (stage[i+1])
    );
  end

  assign clk_out = stage[CELLS];

endmodule
