// Chain of kit delay cells for the shift stagger
module ssv_delay_chain #(
  // Number of sg13g2_dlygate4sd3_1 cells in series. Each step of the shift
  // stagger sets its own length (ssv_test_clocks). On the routed top of run
  // top-11 a cell took about 0.26 ns at the fast corner and 0.61 ns at the
  // slow one.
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
