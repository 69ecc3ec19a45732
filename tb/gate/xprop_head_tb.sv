// Four-state reset check of the head partition netlist with idle inputs
`timescale 1ns/1ps

module xprop_head_tb;

  localparam real PERIOD = 8.51;

  // unknown samples printed in full
  localparam int PRINT_LIMIT = 20;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;

  wire         band_req;
  wire  [6:0]  band_index;
  wire         band_hold;
  wire         prim_ready;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  wire         alarm_valid;
  wire  [1:0]  alarm_kind;
  wire  [11:0] alarm_info;
  wire         bist_idle;
  wire  [2:0]  bist_fail;
  wire  [19:0] scan_out;

  ssv_head u_head (
    .clk          (clk),
    .rst_n        (rst_n),
    .band_req     (band_req),
    .band_index   (band_index),
    .band_hold    (band_hold),
    .band_restart (1'b0),
    .prim_valid   (1'b0),
    .prim_data    (64'd0),
    .prim_end     (1'b0),
    .prim_ready   (prim_ready),
    .cfg_req      (1'b0),
    .cfg_write    (1'b0),
    .cfg_addr     (8'd0),
    .cfg_wdata    (32'd0),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .tap_valid    (1'b0),
    .tap_rgb      (24'd0),
    .tap_sof      (1'b0),
    .tap_eol      (1'b0),
    .alarm_valid  (alarm_valid),
    .alarm_kind   (alarm_kind),
    .alarm_info   (alarm_info),
    .bist_hold    (1'b0),
    .bist_idle    (bist_idle),
    .bist_mode    (1'b0),
    .bist_req     (1'b0),
    .bist_write   (1'b0),
    .bist_addr    (9'd0),
    .bist_data    (1'b0),
    .bist_check   (1'b0),
    .bist_clear   (1'b0),
    .bist_fail    (bist_fail),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out)
  );

  // Control outputs
  // band_index, alarm_kind, alarm_info and cfg_rdata are only read with
  // their valid, request or acknowledge, and scan_out carries chain data,
  // so they are reported but not counted.
  localparam int PORTS = 7;

  string      port_name [PORTS] = '{"band_req", "band_hold", "prim_ready", "cfg_ack", "alarm_valid",
                                    "bist_idle", "bist_fail"};
  int         port_width [PORTS] = '{1, 1, 1, 1, 1, 1, 3};
  logic [2:0] port_value [PORTS];

  always_comb begin
    port_value[0] = 3'(band_req);
    port_value[1] = 3'(band_hold);
    port_value[2] = 3'(prim_ready);
    port_value[3] = 3'(cfg_ack);
    port_value[4] = 3'(alarm_valid);
    port_value[5] = 3'(bist_idle);
    port_value[6] = bist_fail;
  end

  function automatic string bit_text(input logic [2:0] value, input int width);
    string text = "";
    for (int i = width - 1; i >= 0; i--) begin
      text = {text, $sformatf("%b", value[i])};
    end
    return text;
  endfunction

  function automatic int unknown_bits(input logic [63:0] value);
    int count = 0;
    for (int i = 0; i < 64; i++) begin
      if ($isunknown(value[i])) begin
        count++;
      end
    end
    return count;
  endfunction

  // Clock
  bit clock_on = 1'b0;

  initial begin
    wait (clock_on);
    #1.0;
    forever begin
      clk = 1'b1;
      #(PERIOD / 2.0);
      clk = 1'b0;
      #(PERIOD / 2.0);
    end
  end

  // Sampling
  // Every port is sampled in the middle of each cycle from the reset
  // onwards. Samples count as errors from the first cycle after the release.
  int     cycles = 600;
  real    assert_time;
  real    settle_time = 1.0e12;
  int     samples = 0;
  int     errors = 0;
  int     port_errors [PORTS];
  real    first_error [PORTS];
  real    last_unknown = -1.0;
  real    last_sample = 0.0;
  bit     sampling = 1'b0;

  always @(negedge clk) begin
    if (sampling) begin : sample
      bit any_unknown;
      any_unknown = 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        if (unknown_bits(64'(port_value[port])) != 0) begin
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
  real release_time;
  int  before_reset = 0;
  int  total_bits = 0;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    for (int port = 0; port < PORTS; port++) begin
      port_errors[port] = 0;
    end

    // Power-up state, before the reset or the clock
    #1.0;
    for (int port = 0; port < PORTS; port++) begin
      before_reset += unknown_bits(64'(port_value[port]));
      total_bits += port_width[port];
    end
    $display("RESULT unknown_before_reset=%0d control_bits=%0d", before_reset, total_bits);

    // rst_n comes from the top's synchronizer, so it is released just after
    // a rising edge, after the core reset's minimum of 4 cycles.
    #1.0;
    assert_time = $realtime;
    rst_n = 1'b0;
    clock_on = 1'b1;
    sampling = 1'b1;
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    release_time = $realtime;
    settle_time = release_time;
    $display("RESULT release_ns=%0.2f settle_ns=%0.2f", release_time - assert_time,
             settle_time - assert_time);

    repeat (cycles) @(posedge clk);
    @(negedge clk);
    #1.0;

    // Summary
    $display("RESULT samples=%0d cycles_after_release=%0d", samples, cycles);
    if (last_unknown < 0.0) begin
      $display("RESULT known_from_ns=0.00");
    end else if (last_unknown >= last_sample) begin
      $display("RESULT known_from_ns=never");
    end else begin
      $display("RESULT known_from_ns=%0.2f", last_unknown - assert_time + PERIOD);
    end
    for (int port = 0; port < PORTS; port++) begin
      if (port_errors[port] != 0) begin
        $display("PORT %s unknown_samples=%0d first_ns=%0.2f", port_name[port], port_errors[port],
                 first_error[port] - assert_time);
      end else begin
        $display("PORT %s unknown_samples=0", port_name[port]);
      end
    end
    $display("INFO band_index unknown_bits=%0d", unknown_bits(64'(band_index)));
    $display("INFO alarm_kind unknown_bits=%0d", unknown_bits(64'(alarm_kind)));
    $display("INFO alarm_info unknown_bits=%0d", unknown_bits(64'(alarm_info)));
    $display("INFO cfg_rdata unknown_bits=%0d", unknown_bits(64'(cfg_rdata)));
    $display("INFO scan_out unknown_bits=%0d value=%b", unknown_bits(64'(scan_out)), scan_out);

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
