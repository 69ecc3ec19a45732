// Scan shift and capture of the ssv_top or ssv_head netlist under the test protocol
`timescale 1ns/1ps

module scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 80;
`else
  localparam int CHAINS = 20;
`endif
  localparam int MAX_SHIFTS = 4096;
  localparam real PERIOD = 50.0;
  localparam real INPUT_DELAY = 10.0;
  localparam real OUTPUT_DELAY = 10.0;

  logic              tck = 1'b0;
  logic              test_mode = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic              core_rst_n = 1'b0;

  logic [CHAINS-1:0] stimulus [0:3*MAX_SHIFTS-1];
  int                shifts;
  int                unload;
  string             file_name;

  // Design
`ifdef SCAN_TOP
  logic reg_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b0;

  ssv_top dut (
    .core_clk   (1'b0),
    .core_rst_n (core_rst_n),
    .reg_clk    (1'b0),
    .reg_rst_n  (reg_rst_n),
    .dl_valid   (1'b0),
    .dl_data    (64'd0),
    .dl_last    (1'b0),
    .dl_ready   (),
    .tap0_valid (1'b0),
    .tap0_rgb   (24'd0),
    .tap0_sof   (1'b0),
    .tap0_eol   (1'b0),
    .tap1_valid (1'b0),
    .tap1_rgb   (24'd0),
    .tap1_sof   (1'b0),
    .tap1_eol   (1'b0),
    .tap2_valid (1'b0),
    .tap2_rgb   (24'd0),
    .tap2_sof   (1'b0),
    .tap2_eol   (1'b0),
    .tap3_valid (1'b0),
    .tap3_rgb   (24'd0),
    .tap3_sof   (1'b0),
    .tap3_eol   (1'b0),
    .alarm_valid(),
    .alarm_kind (),
    .alarm_info (),
    .alarm_irq  (),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (11'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (),
    .reg_rdata  (),
    .tck        (tck),
    .tms        (tms),
    .tdi        (1'b0),
    .tdo        (),
    .trst_n     (trst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  ssv_head dut (
    .clk          (tck),
    .rst_n        (core_rst_n),
    .band_req     (),
    .band_index   (),
    .band_hold    (),
    .band_restart (1'b0),
    .prim_valid   (1'b0),
    .prim_data    (64'd0),
    .prim_end     (1'b0),
    .prim_ready   (),
    .cfg_req      (1'b0),
    .cfg_write    (1'b0),
    .cfg_addr     (8'd0),
    .cfg_wdata    (32'd0),
    .cfg_ack      (),
    .cfg_rdata    (),
    .tap_valid    (1'b0),
    .tap_rgb      (24'd0),
    .tap_sof      (1'b0),
    .tap_eol      (1'b0),
    .alarm_valid  (),
    .alarm_kind   (),
    .alarm_info   (),
    .bist_hold    (1'b0),
    .bist_idle    (),
    .bist_mode    (1'b0),
    .bist_req     (1'b0),
    .bist_write   (1'b0),
    .bist_addr    (9'd0),
    .bist_data    (1'b0),
    .bist_check   (1'b0),
    .bist_clear   (1'b0),
    .bist_fail    (),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  // Delays
  initial begin
    if ($value$plusargs("sdf=%s", file_name))
      $sdf_annotate(file_name, dut);
`ifdef SCAN_TOP
    if ($value$plusargs("sdf_head=%s", file_name)) begin
      $sdf_annotate(file_name, dut.u_head0);
      $sdf_annotate(file_name, dut.u_head1);
      $sdf_annotate(file_name, dut.u_head2);
      $sdf_annotate(file_name, dut.u_head3);
    end
`endif
  end

  task automatic tck_pulse();
    tck = 1'b1;
    #(PERIOD / 2);
    tck = 1'b0;
    #(PERIOD / 2);
  endtask

  // One burst of shifts. scan_out is sampled OUTPUT_DELAY ahead of each
  // rising edge and scan_in changes INPUT_DELAY after it, the first bit as
  // long ahead of the first edge as the others.
  task automatic shift_burst(input int burst);
    scan_in = stimulus[burst * shifts];
    #(PERIOD - INPUT_DELAY - OUTPUT_DELAY);
    for (int shift = 0; shift < shifts; shift++) begin
      $fdisplay(unload, "%b", scan_out);
      #(OUTPUT_DELAY);
      tck = 1'b1;
      #(INPUT_DELAY);
      if (shift + 1 < shifts)
        scan_in = stimulus[burst * shifts + shift + 1];
      #(PERIOD / 2 - INPUT_DELAY);
      tck = 1'b0;
      #(PERIOD / 2 - OUTPUT_DELAY);
    end
  endtask

  // tck stays low for a full period before and after every change of
  // scan_en or test_mode, because the staggered copies of tck are never low
  // together while it runs.
  task automatic quiet_period();
    #(PERIOD);
  endtask

  initial begin
    if (!$value$plusargs("shifts=%d", shifts) || shifts > MAX_SHIFTS) begin
      $display("ERROR: +shifts missing or over %0d", MAX_SHIFTS);
      $finish;
    end
    if (!$value$plusargs("stimulus=%s", file_name)) begin
      $display("ERROR: +stimulus missing");
      $finish;
    end
    $readmemb(file_name, stimulus, 0, 3 * shifts - 1);
    if (!$value$plusargs("unload=%s", file_name)) begin
      $display("ERROR: +unload missing");
      $finish;
    end
    unload = $fopen(file_name, "w");

    // Resets in the functional mode, with the core and register clocks held
    // low. The TAP leaves Test-Logic-Reset for Run-Test/Idle and stays there.
    #(PERIOD);
`ifdef SCAN_TOP
    repeat (5) tck_pulse();
    trst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (5) tck_pulse();
`endif
    core_rst_n = 1'b1;
    quiet_period();

    // Shift
    test_mode = 1'b1;
    quiet_period();
    scan_en = 1'b1;
    quiet_period();
    shift_burst(0);
    $display("%0d ns: first pattern loaded", $time);
    shift_burst(1);
    $display("%0d ns: first pattern flushed, second loaded", $time);

    // Capture
    quiet_period();
    scan_en = 1'b0;
    quiet_period();
    tck_pulse();
    quiet_period();
    scan_en = 1'b1;
    quiet_period();
    shift_burst(2);
    $display("%0d ns: capture unloaded", $time);

    quiet_period();
    scan_en = 1'b0;
    quiet_period();
    test_mode = 1'b0;
    $fclose(unload);
    $display("SCAN DONE");
    $finish;
  end

endmodule
