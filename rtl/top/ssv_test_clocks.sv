// Clock selection for the five scan domains and the register port. Each
// domain runs on core_clk in the functional modes, on tck in capture and on
// a staggered copy of tck in shift, where the copies are taken along four
// delay chains in series so that launches of neighboring domains are one
// step apart. The selects change only while tck is held low by the test
// protocol, so the test side of each plain multiplexer cell is quiet when it
// switches.
module ssv_test_clocks (
  input  logic       core_clk,
  input  logic       reg_clk,
  input  logic       tck,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic       top_clk,
  output logic [3:0] head_clk,
  output logic       reg_clk_sel
);

  // Shift stagger
  // Domains by step: head0, head1, top, head2, head3. Neighbouring domains
  // must launch at least 2 ns apart at their flops at the fast corner, and
  // at the slow corner the two-step crossings between the top and head0 or
  // head3 must stay within the half period that their lockup latches allow.
  // Each step is the fewest cells that leave 2.3 ns between neighbours at
  // the fast corner, from the gaps of run top-17 with its heads' windows
  // replaced by those of run head-22 (1.05 to 1.47 ns behind the clock pin)
  // and of the 20-chain head at its tree stage (run head-24, about 1.2 to
  // 2.0 ns once routed), whichever needs more. A cell is about 0.26 ns at
  // fast and 0.68 ns at slow.
  localparam int STEP_CELLS [1:4] = '{12, 16, 9, 12};

  logic [4:0] shift_clk;

  assign shift_clk[0] = tck;

  for (genvar step = 1; step < 5; step++) begin : g_step
    ssv_delay_chain #(
      .CELLS (STEP_CELLS[step])
    ) u_chain (
      .clk_in  (shift_clk[step-1]),
      .clk_out (shift_clk[step])
    );
  end

  // Domain selectors
  // Step 0 also passes a multiplexer between two copies of tck so that every
  // domain sees the same cells on its capture clock.
  logic [4:0] test_clk;
  logic [4:0] domain_clk;

  for (genvar step = 0; step < 5; step++) begin : g_domain
    ssv_clock_mux u_test_select (
      .clk0    (tck),
      .clk1    (shift_clk[step]),
      .select  (scan_en),
      .clk_out (test_clk[step])
    );

    ssv_clock_mux u_mode_select (
      .clk0    (core_clk),
      .clk1    (test_clk[step]),
      .select  (test_mode),
      .clk_out (domain_clk[step])
    );
  end

  assign head_clk[0] = domain_clk[0];
  assign head_clk[1] = domain_clk[1];
  assign top_clk = domain_clk[2];
  assign head_clk[2] = domain_clk[3];
  assign head_clk[3] = domain_clk[4];

  // Register port clock
  ssv_clock_mux u_reg_select (
    .clk0    (reg_clk),
    .clk1    (test_clk[2]),
    .select  (test_mode),
    .clk_out (reg_clk_sel)
  );

endmodule
