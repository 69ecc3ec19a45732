// Okra-SSV head partition testbench, driving the partition interface directly
`timescale 1ns/1ps

module ssv_head_tb;

  // head registers
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] TOLERANCE = 8'h01;
  localparam logic [7:0] BACKGROUND = 8'h02;
  localparam logic [7:0] WATCHDOG = 8'h08;
  localparam logic [7:0] FRAME_LINES = 8'h09;
  localparam logic [7:0] STATUS = 8'h0A;
  localparam logic [7:0] COLOR = 8'h40;
  localparam logic [7:0] COUNT = 8'h80;

  localparam int SWEEP_CYCLES = 512;
  localparam int REGISTER_LATENCY = 3;
  localparam int TABLE_LATENCY = 6;

  // The partition interface gives no latency from a compare to bist_fail,
  // so the bench allows this many cycles for it to settle.
  localparam int FAIL_SETTLE = 8;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  wire         band_req;
  wire  [6:0]  band_index;
  wire         band_hold;
  logic        band_restart = 1'b0;
  logic        prim_valid = 1'b0;
  logic [63:0] prim_data = '0;
  logic        prim_end = 1'b0;
  wire         prim_ready;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  logic        tap_valid = 1'b0;
  logic [23:0] tap_rgb = '0;
  logic        tap_sof = 1'b0;
  logic        tap_eol = 1'b0;
  wire         alarm_valid;
  wire  [1:0]  alarm_kind;
  wire  [11:0] alarm_info;
  logic        bist_hold = 1'b0;
  wire         bist_idle;
  logic        bist_mode = 1'b0;
  logic        bist_req = 1'b0;
  logic        bist_write = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic        bist_data = 1'b0;
  logic        bist_check = 1'b0;
  logic        bist_clear = 1'b0;
  wire  [2:0]  bist_fail;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  wire  [19:0] scan_out;

  ssv_head dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .band_req     (band_req),
    .band_index   (band_index),
    .band_hold    (band_hold),
    .band_restart (band_restart),
    .prim_valid   (prim_valid),
    .prim_data    (prim_data),
    .prim_end     (prim_end),
    .prim_ready   (prim_ready),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .tap_valid    (tap_valid),
    .tap_rgb      (tap_rgb),
    .tap_sof      (tap_sof),
    .tap_eol      (tap_eol),
    .alarm_valid  (alarm_valid),
    .alarm_kind   (alarm_kind),
    .alarm_info   (alarm_info),
    .bist_hold    (bist_hold),
    .bist_idle    (bist_idle),
    .bist_mode    (bist_mode),
    .bist_req     (bist_req),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run control
  string  test_name = "partition";
  real    period = 8.51;
  int     watchdog_us = 200;
  longint cycle = 0;
  int     errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 25)
      $display("BENCH FAIL t=%0t cycle %0d: %s", $time, cycle, message);
  endfunction

  function automatic void note(input string message);
    $display("bench: cycle %0d: %s", cycle, message);
  endfunction

  // Port checks
  // The bench drives and samples just after each falling edge, so an access
  // driven in cycle c is acknowledged in cycle c + 3, or c + 6 for a table
  // or counter read.
  bit          reset_seen = 1'b0;
  bit          head_enabled = 1'b0;
  longint      ack_due = -1;
  int          ack_latency = 0;
  logic [31:0] ack_expected = '0;
  bit          ack_compare = 1'b1;
  logic [31:0] ack_data = '0;
  string       ack_name = "";
  bit          ack_taken = 1'b0;

  function automatic void check_ports();
    if (!reset_seen)
      return;
    if (cfg_ack && cycle != ack_due)
      fail($sformatf("cfg_ack with no access due in this cycle (due at %0d)", ack_due));
    if (cfg_ack && cycle == ack_due) begin
      if (ack_compare && cfg_rdata != ack_expected)
        fail($sformatf("%s reads 0x%08h, expected 0x%08h", ack_name, cfg_rdata, ack_expected));
      ack_data = cfg_rdata;
      ack_taken = 1'b1;
    end
    if (!cfg_ack && cycle == ack_due)
      fail($sformatf("%s not acknowledged %0d cycles after its request", ack_name, ack_latency));
    if (alarm_valid && !head_enabled)
      fail("alarm event from a head that was never enabled");
    if (band_req && !head_enabled)
      fail("band request from a head that was never enabled");
    if (!rst_n && (prim_ready || band_hold))
      fail("prim_ready or band_hold high while the head is in reset");
  endfunction

  task automatic tick();
    @(negedge clk);
    cycle++;
    check_ports();
    serve_bands();
    watch_band_zero();
    watch_alarms();
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) tick();
  endtask

  // Reset
  task automatic reset_start();
    rst_n = 1'b0;
    reset_seen = 1'b1;
    ack_due = -1;
    cfg_req = 1'b0;
  endtask

  task automatic reset_end();
    rst_n = 1'b1;
  endtask

  // Register access
  task automatic cfg_start(input bit write, input logic [7:0] address, input logic [31:0] data,
                           input logic [31:0] expected, input string name);
    bit table_read;
    table_read = !write && address[7:6] != 2'd0 && address[5:0] != 6'd0;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    ack_latency = table_read ? TABLE_LATENCY : REGISTER_LATENCY;
    ack_due = cycle + longint'(ack_latency);
    ack_expected = write ? 32'd0 : expected;
    ack_compare = 1'b1;
    ack_name = name;
    ack_taken = 1'b0;
  endtask

  task automatic cfg_wait();
    tick();
    cfg_req = 1'b0;
    while (cycle < ack_due)
      tick();
    tick();
  endtask

  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            input logic [31:0] expected, input string name);
    cfg_start(write, address, data, expected, name);
    cfg_wait();
  endtask

  task automatic cfg_read(input logic [7:0] address, input string name, output logic [31:0] data);
    cfg_start(1'b0, address, '0, '0, name);
    ack_compare = 1'b0;
    cfg_wait();
    data = ack_data;
  endtask

  task automatic cfg_expect(input logic [7:0] address, input logic [31:0] expected, input string name);
    cfg_access(1'b0, address, '0, expected, name);
  endtask

  // Memory BIST
  task automatic bist_enter();
    int idle;
    int waited;
    bist_hold = 1'b1;
    idle = 0;
    waited = 0;
    while (idle < 4) begin
      tick();
      idle = bist_idle ? idle + 1 : 0;
      waited++;
      if (waited > 200) begin
        fail("bist_idle not high within 200 cycles of bist_hold");
        break;
      end
    end
    bist_mode = 1'b1;
    wait_cycles(3);
  endtask

  task automatic bist_leave();
    wait_cycles(3);
    bist_mode = 1'b0;
    wait_cycles(3);
    bist_hold = 1'b0;
  endtask

  task automatic bist_access(input bit write, input logic [8:0] address, input bit background);
    bist_req = 1'b1;
    bist_write = write;
    bist_addr = address;
    bist_data = background;
    tick();
    bist_req = 1'b0;
    bist_write = 1'b0;
  endtask

  // read, then its compare two cycles later
  task automatic bist_read_compare(input logic [8:0] address, input bit background);
    bist_access(1'b0, address, background);
    tick();
    bist_check = 1'b1;
    bist_data = background;
    tick();
    bist_check = 1'b0;
  endtask

  task automatic bist_expect(input logic [2:0] expected, input string name);
    wait_cycles(FAIL_SETTLE);
    if (bist_fail != expected)
      fail($sformatf("%s: bist_fail %03b, expected %03b", name, bist_fail, expected));
  endtask

  task automatic bist_clear_flags();
    bist_clear = 1'b1;
    tick();
    bist_clear = 1'b0;
  endtask

  //--------------------------------------------------------------------------
  // Distributor, tap and frame checks
  //--------------------------------------------------------------------------

  localparam int TEST_LINES = 16;
  localparam int LAST_BAND = TEST_LINES / 8 - 1;
  localparam int ANSWER_DELAY = 3;
  localparam int EVENT_WAIT = 8;

  // A band 0 request made in the blanking can reach band_req up to this many
  // cycles after the next start of frame at the tap pins, because both the
  // tap and the request pass port registers. It still counts for the blanking.
  localparam int START_LAG = 4;

  // display list
  logic [63:0] record_header[$];

  function automatic void add_record(input int symbol, input int x_min, input int x_max,
                                     input int y_min, input int y_max);
    logic [63:0] header;
    header = '0;
    header[3:0] = 4'b0001;
    header[9:4] = 6'(symbol);
    header[19:10] = 10'(x_min);
    header[29:20] = 10'(x_max);
    header[39:30] = 10'(y_min);
    header[49:40] = 10'(y_max);
    record_header.push_back(header);
  endfunction

  // Band streams
  // Edge words of zero give E = 0 at every pixel, so the box alone decides
  // coverage. A word is offered only in a cycle with prim_ready high and
  // never in two cycles running, which keeps to 0.5 words a cycle.
  logic [63:0] stream_word[$];
  bit          stream_end[$];
  int          stream_band = -1;
  longint      stream_due = 0;

  function automatic void serve_bands();
    int first_line;
    if (prim_valid) begin
      void'(stream_word.pop_front());
      void'(stream_end.pop_front());
      prim_valid = 1'b0;
      prim_end = 1'b0;
      prim_data = '0;
    end else if (stream_word.size() != 0 && cycle >= stream_due && prim_ready) begin
      prim_valid = 1'b1;
      prim_data = stream_word[0];
      prim_end = stream_end[0];
    end

    if (band_req) begin
      if (stream_word.size() != 0)
        fail($sformatf("band_req for band %0d while the stream of band %0d is still open", band_index, stream_band));
      note($sformatf("band_req for band %0d, tap %s", band_index, tap_place()));
      stream_band = int'(band_index);
      first_line = 8 * stream_band;
      foreach (record_header[i])
        if (int'(record_header[i][39:30]) <= first_line + 7 && int'(record_header[i][49:40]) >= first_line) begin
          stream_word.push_back(record_header[i]);
          stream_end.push_back(1'b0);
          repeat (3) begin
            stream_word.push_back('0);
            stream_end.push_back(1'b0);
          end
        end
      stream_word.push_back('0);
      stream_end.push_back(1'b1);
      stream_due = cycle + longint'(ANSWER_DELAY);
    end
  endfunction

  function automatic void expect_open_stream(input string when);
    if (stream_word.size() == 0 || stream_band != 1)
      fail($sformatf("band 1's stream is not open %s, so band 0 is not cut off before its request", when));
  endfunction

  // Band 0 requests
  // A window runs from the first pixel of the frame's last band to the next
  // start of frame. It is counted only when no restart cuts it.
  int     tap_line = -1;
  bit     zero_check = 1'b0;
  bit     zero_open = 1'b0;
  bit     zero_whole = 1'b0;
  int     zero_requests = 0;
  longint start_cycle = -1;
  int     windows_checked = 0;

  function automatic string tap_place();
    if (tap_line < 0)
      return "in the blanking";
    return $sformatf("at line %0d (band %0d)", tap_line, tap_line / 8);
  endfunction

  function automatic void watch_band_zero();
    if (!(band_req && band_index == 7'd0 && zero_check))
      return;
    if (zero_open || cycle <= start_cycle + longint'(START_LAG)) begin
      zero_requests++;
      if (zero_requests > 1)
        fail("band 0 of the next frame asked for twice in one frame");
    end else begin
      fail($sformatf("band 0 of the next frame asked for with the tap %s, %0d cycles after the start of frame, before the last band %0d",
                     tap_place(), cycle - start_cycle, LAST_BAND));
    end
  endfunction

  function automatic void open_window();
    zero_open = 1'b1;
    zero_whole = zero_check;
    zero_requests = 0;
  endfunction

  function automatic void close_window();
    if (zero_whole) begin
      windows_checked++;
      if (zero_requests != 1)
        fail($sformatf("band 0 of the next frame asked for %0d times in the last band and blanking of a frame", zero_requests));
    end
    zero_whole = 1'b0;
  endfunction

  function automatic void restart_seen();
    zero_check = 1'b0;
    zero_open = 1'b0;
    zero_whole = 1'b0;
  endfunction

  // Alarm lane
  bit overrun_expected = 1'b0;
  int overruns_seen = 0;
  bit sync_expected = 1'b0;
  int syncs_seen = 0;

  function automatic void watch_alarms();
    if (!(alarm_valid && head_enabled))
      return;
    if (alarm_kind == 2'd2 && alarm_info == 12'd0 && overrun_expected) begin
      overruns_seen++;
      note("overrun event for band 0");
    end else if (alarm_kind == 2'd3 && alarm_info == 12'd1 && sync_expected) begin
      syncs_seen++;
      note("sync event, misplaced end of line");
    end else begin
      fail($sformatf("unexpected alarm event, kind %0d info 0x%03h, tap %s", alarm_kind, alarm_info, tap_place()));
    end
  endfunction

  // Frames
  // A frame can end with tap_eol low at its last pixel, or stop after a few
  // lines when only its start of frame is needed.
  task automatic drive_frame(input bit overrun_due, input bit bad_end, input int lines);
    for (int line = 0; line < lines; line++)
      for (int x = 0; x < 1024; x++) begin
        tap_valid = 1'b1;
        tap_sof = line == 0 && x == 0;
        tap_eol = x == 1023 && !(bad_end && line == TEST_LINES - 1);
        tap_line = line;

        if (tap_sof) begin
          start_cycle = cycle;
          zero_open = 1'b0;
          zero_check = 1'b1;
          overrun_expected = overrun_due;
          overruns_seen = 0;
          if (overrun_due)
            expect_open_stream("at the start of frame");
        end
        if (line == 0 && x == START_LAG + 1)
          close_window();
        if (line == 0 && x == EVENT_WAIT) begin
          if (overrun_due && overruns_seen != 1)
            fail($sformatf("%0d overrun events for band 0 after the start of frame, expected one", overruns_seen));
          overrun_expected = 1'b0;
        end
        if (line == LAST_BAND * 8 && x == 0)
          open_window();
        if (!tap_eol && x == 1023) begin
          expect_open_stream("at the last pixel");
          restart_seen();
          sync_expected = 1'b1;
          syncs_seen = 0;
        end

        tick();
      end
    tap_valid = 1'b0;
    tap_sof = 1'b0;
    tap_eol = 1'b0;
    tap_line = -1;
  endtask

  task automatic wait_until_waiting(input string when);
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      cfg_read(STATUS, "STATUS", status);
      reads++;
    end while (status[1:0] != 2'd2 && reads < 200);
    if (status[1:0] != 2'd2)
      fail($sformatf("head not waiting for a start of frame %0d cycles %s", reads * (REGISTER_LATENCY + 2), when));
  endtask

  //--------------------------------------------------------------------------
  // Run
  //--------------------------------------------------------------------------

  task automatic registers_after_reset(input string when);
    cfg_expect(CTRL, 32'd0, {"CTRL ", when});
    cfg_expect(WATCHDOG, 32'h0004_0000, {"WATCHDOG ", when});
    cfg_expect(FRAME_LINES, 32'd768, {"FRAME_LINES ", when});
    cfg_expect(TOLERANCE, 32'd0, {"TOLERANCE ", when});
    cfg_expect(COLOR + 8'd17, 32'd0, {"staged COLOR[17] ", when});
  endtask

  task automatic test_partition();
    logic [7:0] address;
    bit write;

    // reset, sweep and reset values
    wait_cycles(6);
    reset_end();
    cfg_expect(STATUS, 32'd1, "STATUS in the sweep after the reset");
    registers_after_reset("after the reset");
    cfg_access(1'b1, TOLERANCE, 32'h0000_005A, '0, "TOLERANCE write");
    cfg_expect(TOLERANCE, 32'h0000_005A, "TOLERANCE");
    cfg_access(1'b1, BACKGROUND, 32'hFF12_3456, '0, "BACKGROUND write");
    cfg_expect(BACKGROUND, 32'h0012_3456, "BACKGROUND");
    cfg_access(1'b1, COLOR + 8'd17, 32'hFFAB_CDEF, '0, "staged COLOR[17] write");
    cfg_expect(COLOR + 8'd17, 32'h03AB_CDEF, "staged COLOR[17]");
    cfg_expect(COUNT + 8'd17, 32'd0, "COUNT[17]");
    cfg_expect(8'h20, 32'd0, "unused offset 0x20");
    wait_cycles(SWEEP_CYCLES);
    cfg_expect(STATUS, 32'd0, "STATUS after the sweep");

    // resets in each cycle of an access, each with an access right after
    note("resets in the cycles of an access");
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 1; offset <= (kind == 2 ? TABLE_LATENCY : REGISTER_LATENCY); offset++) begin
        write = kind == 1;
        address = kind == 2 ? COLOR + 8'(offset) : TOLERANCE;
        cfg_start(write, address, 32'h0000_0033, '0, "access cut by a reset");
        tick();
        cfg_req = 1'b0;
        wait_cycles(offset - 1);
        reset_start();
        wait_cycles(4);
        reset_end();
        cfg_start(1'b0, address, '0, '0,
                  $sformatf("access in the first cycle after a reset %0d cycles into an access", offset));
        tick();
        cfg_req = 1'b0;
        while (cycle < ack_due)
          tick();
        tick();
        if (!ack_taken)
          fail("no acknowledge for the access after the reset");
        wait_cycles(8);
      end
    registers_after_reset("after resets in an access");

    // fail flags of the three band SRAMs
    note("fail flags");
    bist_enter();
    bist_access(1'b1, 9'd5, 1'b0);
    bist_access(1'b1, 9'd300, 1'b1);
    tick();
    bist_read_compare(9'd5, 1'b0);
    bist_read_compare(9'd300, 1'b1);
    bist_expect(3'b000, "compares with the backgrounds written");
    bist_read_compare(9'd5, 1'b1);
    bist_expect(3'b111, "a word of zeros compared with ones");
    bist_clear_flags();
    bist_expect(3'b000, "after bist_clear");
    bist_read_compare(9'd300, 1'b0);
    bist_expect(3'b111, "a word of ones compared with zeros");
    bist_clear_flags();
    bist_expect(3'b000, "after the second bist_clear");
    bist_leave();
    wait_cycles(SWEEP_CYCLES + 100);
    bist_expect(3'b000, "after the hold and the sweep");

    // reset after a failing compare, with a compare held through it
    // The port takes nothing in reset, so the held compare is never made, and
    // it falls in the first cycle after the reset.
    note("reset after a failing compare");
    bist_enter();
    bist_access(1'b1, 9'd77, 1'b0);
    tick();
    bist_read_compare(9'd77, 1'b1);
    bist_check = 1'b1;
    reset_start();
    bist_hold = 1'b0;
    bist_mode = 1'b0;
    wait_cycles(4);
    reset_end();
    bist_check = 1'b0;
    for (int i = 0; i < 40; i++) begin
      tick();
      if (bist_fail != 3'b000) begin
        fail($sformatf("bist_fail %03b %0d cycles after a reset, with no compare since", bist_fail, i + 1));
        break;
      end
    end
    bist_data = 1'b0;
    wait_cycles(SWEEP_CYCLES + 100);
    bist_expect(3'b000, "after the sweep that follows the reset");
    registers_after_reset("after a reset in a march");
  endtask

  task automatic test_restart_overrun();
    // list with a long band 1
    for (int i = 0; i < 6; i++)
      add_record(i + 1, 64 * i, 64 * i + 47, 0, 7);
    for (int i = 0; i < 122; i++)
      add_record(i % 63 + 1, 8 * i, 8 * i + 7, 8 + i % 8, 8 + i % 8);
    record_header[$][63] = 1'b1;

    // reset, configuration and enable
    wait_cycles(6);
    reset_end();
    wait_cycles(SWEEP_CYCLES + 16);
    cfg_expect(STATUS, 32'd0, "STATUS after the sweep");
    cfg_access(1'b1, FRAME_LINES, TEST_LINES, '0, "FRAME_LINES write");
    head_enabled = 1'b1;
    cfg_access(1'b1, CTRL, 32'd1, '0, "CTRL enable");
    wait_until_waiting("after the enable");
    wait_cycles(1500);

    // disable and enable in the blanking, band 1's stream still open
    note("frame before the disable and enable");
    drive_frame(1'b0, 1'b0, TEST_LINES);
    wait_cycles(20);
    expect_open_stream("at the disable");
    restart_seen();
    cfg_access(1'b1, CTRL, 32'd0, '0, "CTRL disable");
    cfg_access(1'b1, CTRL, 32'd1, '0, "CTRL enable");
    wait_until_waiting("after the disable and enable");

    note("start of frame right after the sweep");
    drive_frame(1'b1, 1'b0, TEST_LINES);
    drive_frame(1'b0, 1'b0, TEST_LINES);

    // sync alarm at the last pixel, band 1's stream still open
    note("frame whose last pixel has tap_eol low");
    drive_frame(1'b0, 1'b1, TEST_LINES);
    if (windows_checked != 2)
      fail($sformatf("%0d frames after the disable and enable checked, expected 2", windows_checked));
    wait_cycles(EVENT_WAIT);
    if (syncs_seen != 1)
      fail($sformatf("%0d sync events after the misplaced end of line, expected one", syncs_seen));
    sync_expected = 1'b0;
    wait_until_waiting("after the sync alarm");

    note("start of frame right after the sync restart");
    drive_frame(1'b1, 1'b0, TEST_LINES);
    drive_frame(1'b0, 1'b0, TEST_LINES);
    drive_frame(1'b0, 1'b0, 1);
    if (windows_checked != 4)
      fail($sformatf("%0d frames checked in all, expected 4", windows_checked));
  endtask

  //--------------------------------------------------------------------------
  // Main
  //--------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period));

    // The reset falls before the first clock edge. Flops on gated clocks
    // take an asynchronous reset only from its falling edge, so the reset
    // starts high.
    #0.5;
    reset_start();
    fork
      forever begin
        #(period / 2.0);
        clk = !clk;
      end
    join_none

    // The restart case drives six frames of 16 lines, about 0.9 ms.
    watchdog_us = test_name == "restart_overrun" ? 1500 : 200;
    fork
      begin
        #(real'(watchdog_us) * 1000.0);
        fail($sformatf("bench watchdog: run %s did not end within %0d us", test_name, watchdog_us));
        finish_run();
      end
    join_none

    if (test_name == "partition")
      test_partition();
    else if (test_name == "restart_overrun")
      test_restart_overrun();
    else
      fail($sformatf("unknown test %s", test_name));
    finish_run();
  end

  task automatic finish_run();
    $display("bench: run %s ended at cycle %0d", test_name, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

endmodule
