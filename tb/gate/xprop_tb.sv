// Four-state reset check of the chip netlist with idle inputs
`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_PERIOD = 8.51;
  localparam real REG_PERIOD = 40.0;
  localparam real TCK_PERIOD = 50.0;

  // unknown samples printed in full
  localparam int PRINT_LIMIT = 20;

  // Ports
  logic        core_clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        tck = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic        trst_n = 1'b1;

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
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    (11'd0),
    .reg_wdata   (32'd0),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (1'b0),
    .tdi         (1'b0),
    .tdo         (tdo),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (80'd0),
    .scan_out    (scan_out)
  );

  // Control outputs
  // alarm_kind and alarm_info count too, since they must be zero while
  // their lane is idle. reg_rdata is only valid with reg_ack, and scan_out
  // carries chain data, so both are reported but not counted.
  localparam int PORTS = 7;

  string       port_name [PORTS] = '{"dl_ready", "reg_ack", "tdo", "alarm_irq", "alarm_valid",
                                     "alarm_kind", "alarm_info"};
  int          port_width [PORTS] = '{1, 1, 1, 1, 4, 8, 48};
  logic [47:0] port_value [PORTS];

  always_comb begin
    port_value[0] = 48'(dl_ready);
    port_value[1] = 48'(reg_ack);
    port_value[2] = 48'(tdo);
    port_value[3] = 48'(alarm_irq);
    port_value[4] = 48'(alarm_valid);
    port_value[5] = 48'(alarm_kind);
    port_value[6] = alarm_info;
  end

  function automatic string bit_text(input logic [47:0] value, input int width);
    string text = "";
    for (int i = width - 1; i >= 0; i--) begin
      text = {text, $sformatf("%b", value[i])};
    end
    return text;
  endfunction

  function automatic int unknown_bits(input logic [79:0] value);
    int count = 0;
    for (int i = 0; i < 80; i++) begin
      if ($isunknown(value[i])) begin
        count++;
      end
    end
    return count;
  endfunction

  // Clocks
  // They start with the resets, and the offsets keep their edges apart.
  bit clocks_on = 1'b0;

  initial begin
    wait (clocks_on);
    #1.0;
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    wait (clocks_on);
    #5.3;
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  end

  initial begin
    wait (clocks_on);
    #9.9;
    forever begin
      tck = 1'b1;
      #(TCK_PERIOD / 2.0);
      tck = 1'b0;
      #(TCK_PERIOD / 2.0);
    end
  end

  // Sampling
  // Every port is sampled in the middle of each core_clk cycle from the
  // reset onwards. Samples count as errors only from the settle time on.
  int     cycles = 700;
  real    assert_time;
  real    settle_time = 1.0e12;
  int     samples = 0;
  int     errors = 0;
  int     port_errors [PORTS];
  real    first_error [PORTS];
  real    last_unknown = -1.0;
  real    last_sample = 0.0;
  bit     sampling = 1'b0;

  always @(negedge core_clk) begin
    if (sampling) begin : sample
      bit any_unknown;
      any_unknown = 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        if (unknown_bits(port_value[port]) != 0) begin
          any_unknown = 1'b1;
          if ($realtime >= settle_time) begin
            if (port_errors[port] == 0) begin
              first_error[port] = $realtime;
            end
            port_errors[port]++;
            errors++;
            if (errors <= PRINT_LIMIT) begin
              $display("ERROR %0.2f ns after the reset edge: %s = %s", $realtime - assert_time,
                       port_name[port], bit_text(port_value[port], port_width[port]));
            end
          end
        end
      end
      if (any_unknown) begin
        last_unknown = $realtime;
      end
      if ($realtime >= settle_time) begin
        samples++;
      end
      last_sample = $realtime;
    end
  end

  // Sequence
  real core_release;
  real reg_release;
  real tap_release;
  int  before_reset = 0;
  int  total_bits = 0;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    for (int port = 0; port < PORTS; port++) begin
      port_errors[port] = 0;
    end

    // Power-up state, before any reset or clock
    #1.0;
    for (int port = 0; port < PORTS; port++) begin
      before_reset += unknown_bits(port_value[port]);
    end
    for (int port = 0; port < PORTS; port++) begin
      total_bits += port_width[port];
    end
    $display("RESULT unknown_before_reset=%0d control_bits=%0d", before_reset, total_bits);

    // Resets at their minimum lengths, released a quarter period after the
    // last edge
    #1.0;
    assert_time = $realtime;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    clocks_on = 1'b1;
    sampling = 1'b1;
    fork
      begin
        repeat (4) @(posedge core_clk);
        #(CORE_PERIOD / 4.0);
        core_rst_n = 1'b1;
        core_release = $realtime;
      end
      begin
        repeat (4) @(posedge reg_clk);
        #(REG_PERIOD / 4.0);
        reg_rst_n = 1'b1;
        reg_release = $realtime;
      end
      begin
        repeat (4) @(posedge tck);
        #(TCK_PERIOD / 4.0);
        trst_n = 1'b1;
        tap_release = $realtime;
      end
    join

    // Settling: two synchronizer stages in each domain, and for the heads
    // two more on their own clocks. The register port's side also leaves
    // the core reset through its own synchronizer on reg_clk.
    settle_time = core_release + 4.0 * CORE_PERIOD;
    if (reg_release + 2.0 * REG_PERIOD > settle_time) begin
      settle_time = reg_release + 2.0 * REG_PERIOD;
    end
    if (core_release + 2.0 * REG_PERIOD > settle_time) begin
      settle_time = core_release + 2.0 * REG_PERIOD;
    end
    if (tap_release + 2.0 * TCK_PERIOD > settle_time) begin
      settle_time = tap_release + 2.0 * TCK_PERIOD;
    end
    $display("RESULT core_release_ns=%0.2f reg_release_ns=%0.2f tap_release_ns=%0.2f settle_ns=%0.2f",
             core_release - assert_time, reg_release - assert_time, tap_release - assert_time,
             settle_time - assert_time);

    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    #1.0;

    // Summary
    $display("RESULT samples=%0d cycles_after_release=%0d", samples, cycles);
    if (last_unknown < 0.0) begin
      $display("RESULT known_from_ns=0.00");
    end else if (last_unknown >= last_sample) begin
      $display("RESULT known_from_ns=never");
    end else begin
      $display("RESULT known_from_ns=%0.2f", last_unknown - assert_time + CORE_PERIOD);
    end
    for (int port = 0; port < PORTS; port++) begin
      if (port_errors[port] != 0) begin
        $display("PORT %s unknown_samples=%0d first_ns=%0.2f", port_name[port], port_errors[port],
                 first_error[port] - assert_time);
      end else begin
        $display("PORT %s unknown_samples=0", port_name[port]);
      end
    end
    $display("INFO scan_out unknown_bits=%0d value=%b", unknown_bits(scan_out), scan_out);
    $display("INFO reg_rdata unknown_bits=%0d", unknown_bits(48'(reg_rdata)));

    if (before_reset == 0) begin
      $display("VERDICT FAIL no control output was unknown before reset, so nothing started unknown");
    end else if (errors != 0) begin
      $display("VERDICT FAIL %0d unknown port samples after settling", errors);
    end else begin
      $display("VERDICT PASS");
    end
    $finish;
  end

endmodule
