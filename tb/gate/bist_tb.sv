// Memory BIST of the chip netlist, started and read through the TAP
`timescale 1ns/1ps

module bist_tb;

  localparam real CORE_PERIOD = 8.51;
  localparam real REG_PERIOD = 40.0;
  localparam real TCK_PERIOD = 50.0;

  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [31:0] IDCODE_VALUE = 32'h1055_D001;
  localparam logic [10:0] REG_BIST_STATUS = 11'h004;

  // limits in core_clk cycles, about twice what the interface gives
  localparam int READY_LIMIT = 1100;
  localparam int MARCH_LIMIT = 21000;

  // limit of one register port handshake phase, in reg_clk cycles
  localparam int ACK_LIMIT = 100;

  // Ports
  logic        core_clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        tck = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic        trst_n = 1'b1;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [10:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  wire         dl_ready;
  wire  [3:0]  alarm_valid;
  wire  [7:0]  alarm_kind;
  wire  [47:0] alarm_info;
  wire         alarm_irq;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         tdo;
  wire  [79:0] scan_out;

  ssv_top u_top (
    .dl_valid    (1'b0),
    .dl_data     (64'd0),
    .dl_last     (1'b0),
    .dl_ready    (dl_ready),
    .tap0_valid  (1'b0),
    .tap0_rgb    (24'd0),
    .tap0_sof    (1'b0),
    .tap0_eol    (1'b0),
    .tap1_valid  (1'b0),
    .tap1_rgb    (24'd0),
    .tap1_sof    (1'b0),
    .tap1_eol    (1'b0),
    .tap2_valid  (1'b0),
    .tap2_rgb    (24'd0),
    .tap2_sof    (1'b0),
    .tap2_eol    (1'b0),
    .tap3_valid  (1'b0),
    .tap3_rgb    (24'd0),
    .tap3_sof    (1'b0),
    .tap3_eol    (1'b0),
    .alarm_valid (alarm_valid),
    .alarm_kind  (alarm_kind),
    .alarm_info  (alarm_info),
    .alarm_irq   (alarm_irq),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (80'd0),
    .scan_out    (scan_out)
  );

  // Clocks
  // The start offsets keep the three clocks from sharing edges.
  initial begin
    #3.0;
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    #7.3;
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  end

  initial begin
    #11.9;
    forever begin
      tck = 1'b1;
      #(TCK_PERIOD / 2.0);
      tck = 1'b0;
      #(TCK_PERIOD / 2.0);
    end
  end

  longint core_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle++;
  end

  int errors = 0;
  longint release_cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
  endtask

  // Resets
  // Each reset is held for its minimum length in its own clock and released
  // a quarter period after the last of those edges.
  task automatic reset_chip();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    fork
      begin
        repeat (4) @(posedge core_clk);
        #(CORE_PERIOD / 4.0);
        core_rst_n = 1'b1;
        release_cycle = core_cycle;
      end
      begin
        repeat (4) @(posedge reg_clk);
        #(REG_PERIOD / 4.0);
        reg_rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge tck);
        #(TCK_PERIOD / 4.0);
        trst_n = 1'b1;
      end
    join
  endtask

  // TAP
  // tms and tdi change on the falling edge of tck, and tdo, which the TAP
  // changes on the falling edge, is read on the rising edge.
  task automatic tap_clock(input logic mode, input logic data_in, output logic data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_idle(input int count);
    logic unused;
    repeat (count) tap_clock(1'b0, 1'b0, unused);
  endtask

  // Run-Test/Idle, Shift-IR, Update-IR and back
  // The captured bits go through a plain variable, because Icarus does not
  // write an output argument back into a bit-select with a variable index.
  task automatic tap_instruction(input logic [3:0] code, output logic [3:0] captured);
    logic unused;
    logic bit_out;
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_clock(i == 3, code[i], bit_out);
      captured[i] = bit_out;
    end
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
  endtask

  // Run-Test/Idle, Capture-DR, Shift-DR, Update-DR and back
  task automatic tap_data(input int length, output logic [31:0] captured);
    logic unused;
    logic bit_out;
    captured = '0;
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, 1'b0, bit_out);
      captured[i] = bit_out;
    end
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
  endtask

  // Register port read, four-phase
  task automatic reg_read(input logic [10:0] address, output logic [31:0] data);
    int waited;

    @(negedge reg_clk);
    reg_write = 1'b0;
    reg_addr = address;
    reg_wdata = '0;
    reg_req = 1'b1;

    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_LIMIT) begin
      @(posedge reg_clk);
      waited++;
    end
    data = reg_rdata;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for a read of 0x%03h", address));
      data = 'x;
    end

    @(negedge reg_clk);
    reg_req = 1'b0;

    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_LIMIT) begin
      @(posedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack stays high after a read of 0x%03h", address));
    end
  endtask

  // Sequence
  logic        tdo_seen;
  logic [3:0]  captured_ir;
  logic [31:0] idcode;
  logic [31:0] tap_status;
  logic [31:0] reg_status;
  logic [31:0] polled;
  longint      ready_cycle;
  longint      start_cycle;
  longint      running_cycle;
  longint      done_cycle;
  bit          running_seen;
  bit          done_seen;

  initial begin
    #2.0;
    reset_chip();

    // Test-Logic-Reset, then Run-Test/Idle
    // The TAP ignores tms for two tck cycles after trst_n rises.
    repeat (5) tap_clock(1'b1, 1'b0, tdo_seen);
    tap_idle(1);

    // dl_ready rises when the heads' band sweep is over
    while (dl_ready !== 1'b1 && core_cycle - release_cycle < READY_LIMIT) begin
      @(posedge core_clk);
    end
    ready_cycle = core_cycle;
    if (dl_ready !== 1'b1) begin
      fail($sformatf("dl_ready not high %0d core_clk cycles after the core reset", READY_LIMIT));
    end
    $display("RESULT dl_ready_cycles=%0d", ready_cycle - release_cycle);

    // IDCODE is selected after Test-Logic-Reset
    tap_data(32, idcode);
    $display("RESULT idcode=0x%08h", idcode);
    if (idcode !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE 0x%08h, expected 0x%08h", idcode, IDCODE_VALUE));
    end

    // MBIST
    tap_instruction(IR_MBIST, captured_ir);
    start_cycle = core_cycle;
    if (captured_ir !== 4'b0001) begin
      fail($sformatf("Capture-IR gave %b, expected 0001", captured_ir));
    end

    // Poll the register port until the march is done
    running_seen = 1'b0;
    done_seen = 1'b0;
    while (!done_seen && core_cycle - start_cycle < MARCH_LIMIT) begin
      reg_read(REG_BIST_STATUS, polled);
      if (!running_seen && polled[15] === 1'b1) begin
        running_seen = 1'b1;
        running_cycle = core_cycle;
      end
      if (running_seen && polled[14] === 1'b1 && polled[15] === 1'b0) begin
        done_seen = 1'b1;
        done_cycle = core_cycle;
      end
    end

    if (!running_seen) begin
      fail("BIST_STATUS never showed running");
    end
    if (!done_seen) begin
      fail($sformatf("march not done %0d core_clk cycles after Update-IR", MARCH_LIMIT));
    end else begin
      $display("RESULT running_after_cycles=%0d", running_cycle - start_cycle);
      $display("RESULT done_after_cycles=%0d", done_cycle - start_cycle);
      $display("RESULT running_to_done_cycles=%0d", done_cycle - running_cycle);
    end

    // Result through the MBIST data register and the register port
    tap_data(16, tap_status);
    reg_read(REG_BIST_STATUS, reg_status);
    $display("RESULT tap_status=0x%04h", tap_status[15:0]);
    $display("RESULT reg_status=0x%08h", reg_status);

    if ($isunknown(tap_status[15:0])) begin
      fail($sformatf("MBIST data register has unknown bits: %b", tap_status[15:0]));
    end
    if (tap_status[15] !== 1'b0 || tap_status[14] !== 1'b1) begin
      fail($sformatf("MBIST data register running %b done %b, expected 0 and 1",
                     tap_status[15], tap_status[14]));
    end
    if (reg_status !== {16'd0, tap_status[15:0]}) begin
      fail("BIST_STATUS and the MBIST data register disagree");
    end

    for (int sram = 0; sram < 14; sram++) begin
      $display("MACRO %0d fail=%b", sram, tap_status[sram]);
      if (tap_status[sram] !== 1'b0) begin
        fail($sformatf("SRAM %0d reports a fail", sram));
      end
    end

    if (errors == 0) begin
      $display("VERDICT PASS");
    end else begin
      $display("VERDICT FAIL %0d errors", errors);
    end
    $finish;
  end

  // Hang guard
  initial begin
    #(CORE_PERIOD * real'(READY_LIMIT + MARCH_LIMIT + 20000));
    $display("VERDICT FAIL simulation limit reached");
    $finish;
  end

endmodule
