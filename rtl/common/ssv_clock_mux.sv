// Clock selector on a kit multiplexer cell
module ssv_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  // The cell is not glitch free. Its select changes only while both clocks
  // are low, which the test protocol provides by holding tck low.
  sg13g2_mux2_2 u_mux (
    .A0 (clk0),
    .A1 (clk1),
    .S  (select),
    .X  (clk_out)
  );

endmodule
