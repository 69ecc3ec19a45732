// Okra-SSV top-level testbench
`timescale 1ns/1ps

module ssv_tb;

  // sizes
  localparam int LINE = 1024;
  localparam int MAX_LINES = 768;
  localparam int MAX_BANDS = 96;
  localparam int SLOTS = 5;
  localparam int MAX_WORDS = 1024;
  localparam int BANK_WORDS = 512;
  localparam int RING = 1024;
  localparam int LAG = 256;
  localparam int MAX_EVENTS = 4096;
  localparam int MAX_ERRORS = 4096;
  localparam int MAX_CONTROL = 128;
  localparam int MAX_RUNS = 32768;
  localparam int SWEEP_CYCLES = 512;
  localparam int REG_TIMEOUT = 3000;

  // one tap pixel as the reference checker sees it
  typedef struct packed {
    longint      cycle;
    int          frame;
    logic [9:0]  y;
    logic [9:0]  x;
    logic [23:0] rgb;
    logic [5:0]  id;
    logic [1:0]  table_index;
    logic        checked;
    logic        first;
  } pixel_t;

  localparam logic [31:0] ID_VALUE = 32'h55D1_0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1055_D001;

  // top registers
  localparam logic [10:0] REG_ID = 11'h000;
  localparam logic [10:0] REG_LIST_STATUS = 11'h001;
  localparam logic [10:0] REG_ALARM_STATUS = 11'h002;
  localparam logic [10:0] REG_ALARM_MASK = 11'h003;
  localparam logic [10:0] REG_BIST_STATUS = 11'h004;
  localparam logic [10:0] REG_HEAD_STATUS = 11'h005;

  // head registers
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] TOLERANCE = 8'h01;
  localparam logic [7:0] BACKGROUND = 8'h02;
  localparam logic [7:0] TILE_THRESHOLD = 8'h03;
  localparam logic [7:0] CLASS_THRESHOLD = 8'h04;
  localparam logic [7:0] WATCHDOG = 8'h08;
  localparam logic [7:0] FRAME_LINES = 8'h09;
  localparam logic [7:0] STATUS = 8'h0A;
  localparam logic [7:0] SPAN_COUNT = 8'h0B;
  localparam logic [7:0] SPAN_CYCLES = 8'h0C;
  localparam logic [7:0] COLOR = 8'h40;
  localparam logic [7:0] COUNT = 8'h80;
  localparam logic [7:0] LIVE_COLOR = 8'hC0;

  // TAP instructions and states
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam int TAP_RESET = 0;
  localparam int TAP_IDLE = 1;
  localparam int TAP_SELECT_DR = 2;
  localparam int TAP_CAPTURE_DR = 3;
  localparam int TAP_SHIFT_DR = 4;
  localparam int TAP_EXIT1_DR = 5;
  localparam int TAP_PAUSE_DR = 6;
  localparam int TAP_EXIT2_DR = 7;
  localparam int TAP_UPDATE_DR = 8;
  localparam int TAP_SELECT_IR = 9;
  localparam int TAP_CAPTURE_IR = 10;
  localparam int TAP_SHIFT_IR = 11;
  localparam int TAP_EXIT1_IR = 12;
  localparam int TAP_PAUSE_IR = 13;
  localparam int TAP_EXIT2_IR = 14;
  localparam int TAP_UPDATE_IR = 15;

  // display hooks
  localparam int HOOK_NONE = 0;
  localparam int HOOK_EARLY_SOF = 1;
  localparam int HOOK_EOL_EARLY = 2;
  localparam int HOOK_EOL_MISSING = 3;
  localparam int HOOK_STOP = 4;
  localparam int HOOK_NO_SOF = 5;

  // alarm kinds
  localparam logic [1:0] SYMBOL = 2'd0;
  localparam logic [1:0] TILE = 2'd1;
  localparam logic [1:0] OVERRUN = 2'd2;
  localparam logic [1:0] SYNC = 2'd3;

  // ports
  logic        core_clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        tck = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic        trst_n = 1'b1;
  logic        dl_valid = 1'b0;
  logic [63:0] dl_data = '0;
  logic        dl_last = 1'b0;
  wire         dl_ready;
  logic [3:0]  tap_valid = '0;
  logic [23:0] tap_rgb [4];
  logic [3:0]  tap_sof = '0;
  logic [3:0]  tap_eol = '0;
  wire  [3:0]  alarm_valid;
  wire  [7:0]  alarm_kind;
  wire  [47:0] alarm_info;
  wire         alarm_irq;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [10:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  wire         tdo;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [79:0] scan_in = '0;
  wire  [79:0] scan_out;

  ssv_top dut (
    .dl_valid    (dl_valid),
    .dl_data     (dl_data),
    .dl_last     (dl_last),
    .dl_ready    (dl_ready),
    .tap0_valid  (tap_valid[0]),
    .tap0_rgb    (tap_rgb[0]),
    .tap0_sof    (tap_sof[0]),
    .tap0_eol    (tap_eol[0]),
    .tap1_valid  (tap_valid[1]),
    .tap1_rgb    (tap_rgb[1]),
    .tap1_sof    (tap_sof[1]),
    .tap1_eol    (tap_eol[1]),
    .tap2_valid  (tap_valid[2]),
    .tap2_rgb    (tap_rgb[2]),
    .tap2_sof    (tap_sof[2]),
    .tap2_eol    (tap_eol[2]),
    .tap3_valid  (tap_valid[3]),
    .tap3_rgb    (tap_rgb[3]),
    .tap3_sof    (tap_sof[3]),
    .tap3_eol    (tap_eol[3]),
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
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run control
  string  test_name = "workload";
  string  case_name;
  int     seed = 1;
  real    core_period = 8.51;
  real    reg_period = 40.0;
  real    tck_period = 50.0;
  longint cycle = 0;

  // The head and symbol loops run to a variable, since a constant bound lets
  // the simulator unroll them and build the checker four times over.
  int     heads = 4;
  int     symbols = 64;

  int     errors = 0;
  int     fail_limit = 25;
  bit     finished = 1'b0;
  bit     tests_start = 1'b0;
  bit     powering_up = 1'b1;
  event   core_tick;

  function automatic void fail(input string message);
    errors++;
    if (errors <= fail_limit)
      $display("BENCH FAIL t=%0t cycle %0d: %s", $time, cycle, message);
  endfunction

  function automatic void note(input string message);
    $display("bench: cycle %0d: %s", cycle, message);
  endfunction

  // random numbers
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  // clocks
  // A run may stop core_clk low for a while, as in a reset with the clock
  // stopped. The time of each rising edge is kept for the register timing.
  bit      core_hold = 1'b0;
  realtime core_rise = -1.0;

  task automatic run_core_clock(input real phase);
    #(phase);
    forever begin
      core_clk = 1'b1;
      core_rise = $realtime;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
      if (core_hold)
        wait (!core_hold);
    end
  endtask

  // Runs that use the register port now and then park reg_clk low once no
  // access or reset has needed it for a few cycles, and restart it at a
  // random phase for the next one. Each clock edge costs about as much
  // simulation time as a core_clk edge, whatever it clocks.
  localparam int PARK_CYCLES = 4;

  bit reg_clock_parks = 1'b0;
  int reg_clock_users = 0;

  task automatic run_reg_clock(input real phase);
    int idle;
    #(phase);
    idle = 0;
    forever begin
      reg_clk = 1'b1;
      #(reg_period / 2.0);
      reg_clk = 1'b0;
      #(reg_period / 2.0);
      if (reg_clock_parks && reg_clock_users == 0 && !reg_ack && reg_rst_n && core_rst_n)
        idle++;
      else
        idle = 0;
      if (idle >= PARK_CYCLES) begin
        wait (reg_clock_users != 0 || !reg_clock_parks || !reg_rst_n || !core_rst_n);
        #(reg_period * real'(random_range(5, 95)) / 100.0);
        idle = 0;
      end
    end
  endtask

  // Runs that leave the TAP alone stop tck low once their resets are over,
  // as IEEE 1149.1 allows, and runs that use it now and then park it
  // between operations. The MBIST request rises seven tck cycles after
  // Update-IR, so tck runs on for 16 cycles after each operation.
  localparam int TAP_PARK_CYCLES = 16;

  bit tap_in_use = 1'b1;
  bit tck_hold = 1'b0;
  bit tap_clock_parks = 1'b0;
  int tap_clock_users = 0;

  task automatic run_tck(input real phase);
    int idle;
    #(phase);
    idle = 0;
    forever begin
      tck = 1'b1;
      #(tck_period / 2.0);
      tck = 1'b0;
      #(tck_period / 2.0);
      if (tck_hold)
        wait (!tck_hold);
      if (tap_clock_parks && tap_clock_users == 0 && trst_n)
        idle++;
      else
        idle = 0;
      if (idle >= TAP_PARK_CYCLES) begin
        wait (tap_clock_users != 0 || !tap_clock_parks || !trst_n);
        #(tck_period * real'(random_range(5, 95)) / 100.0);
        idle = 0;
      end
    end
  endtask

  // The bench's step at each falling edge of core_clk ends with core_tick,
  // which is raised only while some process waits for it, since a raised
  // event costs the simulator one more evaluation pass, about a tenth of a
  // cycle's time. Polling loops therefore wait on the rising edge, at which
  // the bench's state is that of the last step, and take core_tick once on
  // the way out so that their callers go on in the usual phase.
  int tick_waiters = 0;

  task automatic next_tick();
    tick_waiters++;
    @(core_tick);
    tick_waiters--;
  endtask

  task automatic wait_cycles(input int count);
    if (count <= 0)
      return;
    repeat (core_clk ? count - 1 : count) @(posedge core_clk);
    next_tick();
  endtask

  //--------------------------------------------------------------------------
  // Bench model of the design as the interface specification states it
  //--------------------------------------------------------------------------

  // list images
  logic [63:0] list_word [SLOTS][MAX_WORDS];
  int          list_length [SLOTS];
  logic [5:0]  id_map [SLOTS][4][MAX_LINES][LINE];
  int          fill_cycles [SLOTS][4];
  logic [3:0]  symbol_used [SLOTS][64];

  // head configuration shadows
  int          cfg_tolerance [4];
  logic [23:0] cfg_background [4];
  int          cfg_tile [4];
  int          cfg_class [4][4];
  int          cfg_watchdog [4];
  logic [25:0] staged [4][64];
  longint      staged_until [4][64];
  longint      move_until [4];
  logic [25:0] live_table [4][4][64];
  int          live_index [4];

  // head and list state
  bit          enabled [4];
  int          hstate [4];
  longint      ready_at [4];
  int          cur_list [4];
  int          cur_table [4];
  int          cur_commit [4];
  int          next_list [4];
  int          next_commit [4];
  int          commits = 0;
  int          committed_slot = 0;

  // alarm status shadow
  logic [15:0] status_seen = '0;

  // display program of each tap
  bit          drive_on [4];
  int          drive_frames [4];
  int          drive_x [4];
  int          drive_y [4];
  int          drive_gap [4];
  bit          drive_in_frame [4];
  bit          drive_sof [4];
  bit          wait_ready [4];
  bit          wait_enable [4];
  int          frame_index [4];
  int          frames_checked [4];
  int          display_lines [4];
  int          hblank [4];
  int          vblank [4];
  bit          checked [4];
  bit          first_pixel [4];
  int          frame_list [4];
  int          frame_table [4];
  longint      last_accept [4];
  int          hook_kind [4];
  int          hook_frame [4];
  int          hook_y [4];
  int          hook_x [4];
  bit          hook_watchdog [4];
  bit          watchdog_at_end [4];
  bit          cut_frame [4];
  int          stall_y [4];
  int          stall_x [4];
  int          stall_cycles [4][64];
  int          hold_frame [4];
  int          hold_y [4];
  int          hold_x [4];
  longint      hold_release [4];
  bit          hold_reached [4];
  bit          use_palette = 1'b0;
  int          pixel_gaps = 0;
  logic [23:0] palette [4][64];

  // error pixels, per head sorted by frame, line and pixel
  logic [25:0] error_key [4][MAX_ERRORS];
  logic [23:0] error_rgb [4][MAX_ERRORS];
  int          error_count [4];
  int          error_pointer [4];

  // reference checker
  pixel_t      ring [4][RING];
  int          ring_write [4];
  int          ring_read [4];
  longint      drop_from [4];
  longint      drop_to [4];
  logic [LINE-1:0] mismatch_line [4];
  logic [LINE-1:0] mismatch_above [4];
  logic [5:0]  line_id [4][LINE];
  longint      line_cycle [4][LINE];
  bit          above_valid [4];
  int          ref_y [4];
  int          pending [4];
  int          ref_table [4];
  logic [15:0] symbol_count [4][64];
  bit          symbol_flag [4][64];
  logic [7:0]  tile_count [4][32];
  bit          tile_flag [4][32];
  int          overrun_frame [4][MAX_BANDS];

  // alarm events: pixel events (symbol and tile) compared in lane order
  bit          model_mode = 1'b0;
  logic [13:0] dut_event [4][MAX_EVENTS];
  longint      dut_cycle [4][MAX_EVENTS];
  int          dut_count [4];
  logic [13:0] expect_event [4][MAX_EVENTS];
  longint      expect_cycle [4][MAX_EVENTS];
  int          expect_count [4];
  int          compare_count [4];
  logic [13:0] own_event [4][MAX_EVENTS];
  longint      own_cycle [4][MAX_EVENTS];
  int          own_count [4];
  int          own_compare [4];
  int          own_differences = 0;
  int          worst_latency = -1;
  int          best_latency = 1 << 30;

  // control events (overrun and sync) expected in order, with optional ones allowed
  logic [13:0] control_event [4][MAX_CONTROL];
  longint      control_min [4][MAX_CONTROL];
  longint      control_max [4][MAX_CONTROL];
  int          control_count [4];
  int          control_pointer [4];
  bit          allow_watchdog [4];
  logic [MAX_BANDS-1:0] allow_overrun [4];
  bit          allow_any [4];
  longint      watchdog_seen [4];
  int          overrun_seen_count [4];

  // reset tracking
  bit          core_reset_seen = 1'b0;
  int          core_age = 0;
  int          core_epoch = 0;
  int          reg_epoch = 0;
  int          tap_epoch = 0;
  longint      bist_check_until = 0;

  // display-list link
  int          link_slot = 0;
  int          link_length = 0;
  int          link_pointer = 0;
  bit          link_with_last = 1'b0;
  bit          link_active = 1'b0;
  int          link_gaps = 0;
  bit          link_valid_sent = 1'b0;
  bit          link_ready_seen = 1'b0;
  bit          link_last_sent = 1'b0;

  //--------------------------------------------------------------------------
  // Colors, lists and rasterization
  //--------------------------------------------------------------------------

  function automatic logic [23:0] plain_color(input int head, input int symbol);
    logic [7:0] red;
    logic [7:0] green;
    logic [7:0] blue;
    red = 8'(40 + (3 * symbol) % 170);
    green = 8'(200 - 2 * symbol);
    blue = 8'(60 + (7 * symbol + 13 * head) % 150);
    return {red, green, blue};
  endfunction

  function automatic logic [23:0] rgb_of(input int head, input int table_index, input int symbol);
    if (symbol == 0)
      return cfg_background[head];
    return live_table[head][table_index][symbol][23:0];
  endfunction

  function automatic bit in_tolerance(input logic [23:0] a, input logic [23:0] b, input int tolerance);
    int difference;
    for (int channel = 0; channel < 3; channel++) begin
      difference = int'(a[8*channel +: 8]) - int'(b[8*channel +: 8]);
      if (difference < 0)
        difference = -difference;
      if (difference > tolerance)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic [63:0] edge_word(input int a, input int b, input longint c);
    return {32'(c), 16'(b), 16'(a)};
  endfunction

  function automatic void list_clear(input int slot);
    list_length[slot] = 0;
    for (int s = 0; s < 64; s++)
      symbol_used[slot][s] = '0;
  endfunction

  function automatic void list_record(input int slot, input logic [3:0] mask, input int symbol,
                                      input int x_min, input int x_max, input int y_min, input int y_max,
                                      input logic [63:0] edge0, input logic [63:0] edge1,
                                      input logic [63:0] edge2);
    logic [63:0] header;
    header = '0;
    header[3:0] = mask;
    header[9:4] = 6'(symbol);
    header[19:10] = 10'(x_min);
    header[29:20] = 10'(x_max);
    header[39:30] = 10'(y_min);
    header[49:40] = 10'(y_max);
    list_word[slot][list_length[slot]] = header;
    list_word[slot][list_length[slot] + 1] = edge0;
    list_word[slot][list_length[slot] + 2] = edge1;
    list_word[slot][list_length[slot] + 3] = edge2;
    list_length[slot] += 4;
    symbol_used[slot][symbol] |= mask;
  endfunction

  function automatic void list_box(input int slot, input logic [3:0] mask, input int symbol,
                                   input int x_min, input int x_max, input int y_min, input int y_max);
    list_record(slot, mask, symbol, x_min, x_max, y_min, y_max, '0, '0, '0);
  endfunction

  function automatic void list_close(input int slot);
    if (list_length[slot] >= 4)
      list_word[slot][list_length[slot] - 4][63] = 1'b1;
  endfunction

  // A record cut short by the end of the list, with its header and the
  // first words - 1 of its edge words. Zero edges would cover its whole box.
  function automatic void list_cut_record(input int slot, input logic [3:0] mask, input int symbol,
                                          input int x_min, input int x_max, input int y_min, input int y_max,
                                          input int words);
    list_box(slot, mask, symbol, x_min, x_max, y_min, y_max);
    list_length[slot] -= 4 - words;
    symbol_used[slot][symbol] = '0;
  endfunction

  // Records that keep the distributor busy, in every band of a frame. Each
  // head first gets a wide record, whose spans hold back its stream (about
  // two thousand cycles for a whole line), then small records under every
  // pair of head masks, records that the heads drop (symbol 0) and records
  // that no head gets (no mask, empty box). A variant moves the boxes.
  function automatic void list_stream_load(input int slot, input int lines, input int wide, input int variant);
    logic [3:0] pairs [6];
    int x;
    pairs = '{4'b0011, 4'b0110, 4'b1100, 4'b1001, 4'b1010, 4'b0101};
    for (int b = 0; b < lines / 8; b++) begin
      for (int h = 0; h < 4; h++)
        list_record(slot, 4'(1 << h), 40 + h, 0, wide - 1, 8 * b, 8 * b + 7,
                    edge_word(-1, 0, longint'(100 + 40 * h + 16 * b + 24 * variant)), '0, '0);
      for (int k = 0; k < 6; k++) begin
        x = 560 + 36 * k + 12 * variant;
        list_box(slot, pairs[k], 44 + k, x, x + 20, 8 * b + 1 + k % 3, 8 * b + 3 + k % 3);
      end
      list_box(slot, 4'b1111, 0, 300, 400, 8 * b, 8 * b + 7);
      list_box(slot, 4'b1111, 56 + b % 2, 900 - 20 * variant, 950, 8 * b + 4, 8 * b + 6);
      list_box(slot, 4'b0000, 58, 0, LINE - 1, 8 * b, 8 * b + 7);
      list_box(slot, 4'b1111, 59, 500, 400, 8 * b, 8 * b + 7);
    end
  endfunction

  // Records are read as the distributor reads a bank: complete records from
  // word 0 up to the one with its last bit set, never past word 511.
  function automatic void list_draw_raw(input int slot);
    int words;
    int spans [4];
    int records [4];
    logic [63:0] header;
    int symbol;
    int x_min, x_max, y_min, y_max;
    longint a [3];
    longint b [3];
    longint c [3];
    bit covered;

    for (int h = 0; h < 4; h++) begin
      spans[h] = 0;
      records[h] = 0;
      for (int y = 0; y < MAX_LINES; y++)
        for (int x = 0; x < LINE; x++)
          id_map[slot][h][y][x] = '0;
    end
    words = list_length[slot] < BANK_WORDS ? list_length[slot] : BANK_WORDS;

    for (int start = 0; start + 4 <= words; start += 4) begin
      header = list_word[slot][start];
      symbol = int'(header[9:4]);
      x_min = int'(header[19:10]);
      x_max = int'(header[29:20]);
      y_min = int'(header[39:30]);
      y_max = int'(header[49:40]);
      for (int e = 0; e < 3; e++) begin
        a[e] = longint'($signed(list_word[slot][start + 1 + e][15:0]));
        b[e] = longint'($signed(list_word[slot][start + 1 + e][31:16]));
        c[e] = longint'($signed(list_word[slot][start + 1 + e][63:32]));
      end

      for (int h = 0; h < 4; h++) begin
        if (!header[h] || x_min > x_max || y_min > y_max)
          continue;
        if (y_min < 16) begin
          records[h]++;
          spans[h] += ((y_max < 15 ? y_max : 15) - y_min + 1) * (x_max / 8 - x_min / 8 + 1);
        end
        if (symbol == 0)
          continue;
        for (int y = y_min; y <= y_max && y < MAX_LINES; y++)
          for (int x = x_min; x <= x_max; x++) begin
            covered = 1'b1;
            for (int e = 0; e < 3; e++)
              if (a[e] * x + b[e] * y + c[e] < 0)
                covered = 1'b0;
            if (covered && id_map[slot][h][y][x] < 6'(symbol))
              id_map[slot][h][y][x] = 6'(symbol);
          end
      end
      if (header[63])
        break;
    end

    // Bands 0 and 1 at the stated two cycles a span, counted at the
    // narrowest span width, with a margin for each record and for the start.
    for (int h = 0; h < 4; h++)
      fill_cycles[slot][h] = SWEEP_CYCLES + 2 * spans[h] + 32 * records[h] + 400;
  endfunction

  //--------------------------------------------------------------------------
  // Head model: lists, staging and readiness
  //--------------------------------------------------------------------------

  function automatic int restart_cycles(input int head);
    return fill_cycles[committed_slot][head];
  endfunction

  // The whole staging table goes live. A write that lands between the
  // earliest cycle of the copy and now may fall on either side of it, so the
  // bench must not make one there.
  function automatic int copy_staged(input int head, input longint earliest);
    int to;
    to = (live_index[head] + 1) % 4;
    for (int s = 0; s < 64; s++) begin
      if (staged_until[head][s] >= earliest)
        fail($sformatf("bench: COLOR[%0d] of head %0d written while its table is copied", s, head));
      live_table[head][to][s] = staged[head][s];
    end
    live_index[head] = to;
    return to;
  endfunction

  // A head that holds no bank moves to a new list at once, within a few
  // cycles of the commit or of the restart.
  localparam int MOVE_CYCLES = 32;

  function automatic void head_take_current(input int head, input longint earliest);
    if (cur_commit[head] != commits) begin
      cur_list[head] = committed_slot;
      cur_table[head] = copy_staged(head, earliest);
      cur_commit[head] = commits;
      move_until[head] = cycle + MOVE_CYCLES;
    end
  endfunction

  // The head holds no bank after this: it sweeps and fills band 0 again.
  function automatic void head_restart(input int head, input longint earliest);
    longint ready;
    head_take_current(head, earliest);
    checked[head] = 1'b0;
    if (!enabled[head])
      return;
    ready = cycle + longint'(restart_cycles(head));
    if (hstate[head] != 0 || ready > ready_at[head])
      ready_at[head] = ready;
    hstate[head] = 0;
  endfunction

  function automatic bit commit_ambiguous(input int head);
    if (!(enabled[head] && hstate[head] == 2 && drive_on[head] && drive_in_frame[head]))
      return 1'b0;
    return drive_y[head] >= display_lines[head] - 10;
  endfunction

  function automatic void on_commit();
    commits++;
    committed_slot = link_slot;
    for (int h = 0; h < 4; h++) begin
      if (commit_ambiguous(h))
        fail($sformatf("bench: commit inside the band 0 request window of head %0d", h));
      if (!(enabled[h] && hstate[h] == 2))
        head_restart(h, cycle);
    end
  endfunction

  function automatic void reset_model();
    for (int h = 0; h < 4; h++) begin
      enabled[h] = 1'b0;
      hstate[h] = 0;
      checked[h] = 1'b0;
      cur_list[h] = 0;
      cur_commit[h] = 0;
      cfg_tolerance[h] = 0;
      cfg_background[h] = '0;
      cfg_tile[h] = 0;
      for (int k = 0; k < 4; k++)
        cfg_class[h][k] = 0;
      cfg_watchdog[h] = 32'h40000;
      for (int s = 0; s < 64; s++) begin
        staged[h][s] = '0;
        staged_until[h][s] = -1;
        for (int t = 0; t < 4; t++)
          live_table[h][t][s] = '0;
      end
      live_index[h] = 0;
      cur_table[h] = 0;
      move_until[h] = -1;
      control_pointer[h] = control_count[h];
      allow_watchdog[h] = 1'b0;
      allow_overrun[h] = '0;
      allow_any[h] = 1'b0;
      drop_from[h] = cycle - 24;
      drop_to[h] = cycle + 4;
    end
    commits = 0;
    committed_slot = 0;
    status_seen = '0;
    bist_check_until = 0;
    link_active = 1'b0;
  endfunction

  // After memory BIST: heads disabled, both lists empty, bank 0 current.
  function automatic void bist_model();
    for (int h = 0; h < 4; h++) begin
      enabled[h] = 1'b0;
      hstate[h] = 0;
      checked[h] = 1'b0;
      cur_list[h] = 0;
    end
    committed_slot = 0;
    link_active = 1'b0;
  endfunction

  //--------------------------------------------------------------------------
  // Display taps
  //--------------------------------------------------------------------------

  function automatic void push_control(input int head, input logic [1:0] kind, input logic [11:0] info,
                                       input longint earliest, input longint latest);
    if (control_count[head] >= MAX_CONTROL) begin
      fail("bench: control expectations full");
      return;
    end
    control_event[head][control_count[head]] = {kind, info};
    control_min[head][control_count[head]] = earliest;
    control_max[head][control_count[head]] = latest;
    control_count[head]++;
  endfunction

  function automatic void expect_watchdog(input int head);
    allow_watchdog[head] = 1'b1;
    push_control(head, SYNC, 12'd2, last_accept[head] + longint'(cfg_watchdog[head]) - 8,
                 last_accept[head] + longint'(cfg_watchdog[head]) + 64);
  endfunction

  function automatic void begin_frame(input int head, input bit with_sof);
    frame_index[head]++;
    drive_in_frame[head] = 1'b1;
    drive_x[head] = 0;
    drive_y[head] = 0;
    drive_sof[head] = with_sof;
    first_pixel[head] = 1'b0;
    if (with_sof && enabled[head] && hstate[head] >= 1) begin
      if (hstate[head] == 2 && next_commit[head] != cur_commit[head]) begin
        cur_list[head] = next_list[head];
        cur_table[head] = copy_staged(head, last_accept[head] + 1);
        cur_commit[head] = next_commit[head];
      end
      hstate[head] = 2;
      checked[head] = 1'b1;
      first_pixel[head] = 1'b1;
    end else begin
      checked[head] = 1'b0;
    end
    frame_list[head] = cur_list[head];
    frame_table[head] = cur_table[head];
  endfunction

  // A sync error that the display makes on purpose.
  function automatic void display_sync_error(input int head, input logic [1:0] cause);
    if (checked[head] && enabled[head] && hstate[head] == 2)
      push_control(head, SYNC, 12'(cause), 0, 0);
    head_restart(head, cycle);
    cut_frame[head] = 1'b1;
  endfunction

  function automatic logic [25:0] pixel_key(input int frame, input int y, input int x);
    return {6'(frame), 10'(y), 10'(x)};
  endfunction

  function automatic void drive_tap(input int head);
    logic [31:0] noise;
    int x;
    int y;
    int id;
    logic [23:0] rgb;
    logic sof;
    logic eol;
    logic [25:0] key;
    pixel_t pixel;

    // idle tap lines carry noise, since only a valid pixel is read
    noise = random32();
    tap_valid[head] = 1'b0;
    tap_sof[head] = noise[0];
    tap_eol[head] = noise[1];
    tap_rgb[head] = noise[31:8];
    if (!drive_on[head])
      return;
    if (drive_gap[head] > 0) begin
      drive_gap[head]--;
      return;
    end

    // start of a frame
    if (!drive_in_frame[head]) begin
      if (drive_frames[head] <= 0) begin
        drive_on[head] = 1'b0;
        if (watchdog_at_end[head] && enabled[head] && hstate[head] == 2)
          expect_watchdog(head);
        watchdog_at_end[head] = 1'b0;
        return;
      end
      if (wait_ready[head] && enabled[head] && hstate[head] == 0)
        return;
      if (wait_enable[head] && !enabled[head])
        return;
      wait_enable[head] = 1'b0;
      if (hook_kind[head] == HOOK_NO_SOF && hook_frame[head] == frame_index[head] + 1) begin
        hook_kind[head] = HOOK_NONE;
        if (hook_watchdog[head] && enabled[head] && hstate[head] == 2)
          expect_watchdog(head);
        begin_frame(head, 1'b0);
      end else begin
        begin_frame(head, 1'b1);
      end
    end

    x = drive_x[head];
    y = drive_y[head];

    // stall inside a line
    if (y == stall_y[head] && x == stall_x[head] && frame_index[head] < 64 &&
        stall_cycles[head][frame_index[head]] > 0) begin
      drive_gap[head] = stall_cycles[head][frame_index[head]] - 1;
      stall_cycles[head][frame_index[head]] = 0;
      return;
    end

    // a pixel held back until a set cycle
    if (frame_index[head] == hold_frame[head] && y == hold_y[head] && x == hold_x[head]) begin
      hold_reached[head] = 1'b1;
      if (cycle < hold_release[head])
        return;
      hold_frame[head] = -1;
    end

    // display faults
    if (hook_kind[head] != HOOK_NONE && hook_frame[head] == frame_index[head] && hook_y[head] == y) begin
      if (hook_kind[head] == HOOK_STOP && hook_x[head] == x) begin
        hook_kind[head] = HOOK_NONE;
        drive_on[head] = 1'b0;
        if (hook_watchdog[head] && checked[head])
          expect_watchdog(head);
        return;
      end
      if (hook_kind[head] == HOOK_EARLY_SOF && hook_x[head] == x) begin
        hook_kind[head] = HOOK_NONE;
        display_sync_error(head, 2'd0);
        drive_sof[head] = 1'b1;
        x = 0;
        y = 0;
      end
    end
    sof = (x == 0 && y == 0) ? drive_sof[head] : 1'b0;
    eol = (x == LINE - 1);
    if (hook_kind[head] == HOOK_EOL_EARLY && hook_frame[head] == frame_index[head] && hook_y[head] == y &&
        hook_x[head] == x) begin
      hook_kind[head] = HOOK_NONE;
      eol = 1'b1;
      display_sync_error(head, 2'd1);
    end
    if (hook_kind[head] == HOOK_EOL_MISSING && hook_frame[head] == frame_index[head] && hook_y[head] == y &&
        x == LINE - 1) begin
      hook_kind[head] = HOOK_NONE;
      eol = 1'b0;
      display_sync_error(head, 2'd1);
    end

    // pixel color
    id = y < MAX_LINES ? int'(id_map[frame_list[head]][head][y][x]) : 0;
    if (use_palette)
      rgb = palette[head][id];
    else
      rgb = rgb_of(head, frame_table[head], id);
    if (frame_index[head] < 64) begin
      key = pixel_key(frame_index[head], y, x);
      while (error_pointer[head] < error_count[head] && error_key[head][error_pointer[head]] < key)
        error_pointer[head]++;
      if (error_pointer[head] < error_count[head] && error_key[head][error_pointer[head]] == key)
        rgb = error_rgb[head][error_pointer[head]];
    end

    tap_valid[head] = 1'b1;
    tap_rgb[head] = rgb;
    tap_sof[head] = sof;
    tap_eol[head] = eol;

    // hand the pixel to the reference checker
    pixel.cycle = cycle;
    pixel.frame = frame_index[head];
    pixel.y = 10'(y);
    pixel.x = 10'(x);
    pixel.rgb = rgb;
    pixel.id = 6'(id);
    pixel.table_index = 2'(frame_table[head]);
    pixel.checked = checked[head];
    pixel.first = first_pixel[head];
    first_pixel[head] = 1'b0;
    ring[head][ring_write[head] % RING] = pixel;
    ring_write[head]++;
    if (checked[head])
      last_accept[head] = cycle;

    // band 0 request of the next frame
    if (checked[head] && x == 0 && y == display_lines[head] - 8) begin
      next_list[head] = committed_slot;
      next_commit[head] = commits;
    end

    // a display that made a sync fault restarts its frame
    if (cut_frame[head]) begin
      cut_frame[head] = 1'b0;
      drive_in_frame[head] = 1'b0;
      drive_x[head] = 0;
      drive_y[head] = 0;
      drive_gap[head] = vblank[head];
      return;
    end

    // next position, with a gap of one to three cycles after some pixels
    x++;
    if (pixel_gaps > 0 && x < LINE && int'(random32() % 100) < pixel_gaps)
      drive_gap[head] = random_range(1, 3);
    if (x == LINE) begin
      x = 0;
      y++;
      drive_gap[head] = hblank[head];
      if (y == display_lines[head]) begin
        y = 0;
        drive_in_frame[head] = 1'b0;
        drive_frames[head]--;
        drive_gap[head] += vblank[head];
        if (checked[head])
          frames_checked[head]++;
      end
    end
    drive_x[head] = x;
    drive_y[head] = y;
  endfunction

  //--------------------------------------------------------------------------
  // Reference checker, run LAG cycles behind the taps
  //--------------------------------------------------------------------------

  function automatic void push_own(input int head, input logic [1:0] kind, input logic [11:0] info,
                                   input longint at);
    if (model_mode) begin
      if (own_count[head] < MAX_EVENTS) begin
        own_event[head][own_count[head]] = {kind, info};
        own_cycle[head][own_count[head]] = at;
        own_count[head]++;
      end
    end else begin
      if (expect_count[head] < MAX_EVENTS) begin
        expect_event[head][expect_count[head]] = {kind, info};
        expect_cycle[head][expect_count[head]] = at;
        expect_count[head]++;
      end else begin
        fail("bench: expected events full");
      end
    end
  endfunction

  function automatic void count_pixel(input int head, input int x);
    int symbol;
    int threshold;
    int column;
    int band;
    logic left;
    logic right;
    logic above;
    longint decided;

    if (!mismatch_line[head][x])
      return;
    left = x > 0 ? mismatch_line[head][x - 1] : 1'b0;
    right = x < LINE - 1 ? mismatch_line[head][x + 1] : 1'b0;
    above = above_valid[head] ? mismatch_above[head][x] : 1'b0;
    if (!(left || right || above))
      return;

    // a pixel is decided when its right neighbour arrives, x 1023 a cycle after itself
    decided = x < LINE - 1 ? line_cycle[head][x + 1] : line_cycle[head][x] + 1;
    symbol = int'(line_id[head][x]);
    if (symbol != 0) begin
      if (symbol_count[head][symbol] == 16'hFFFF)
        return;
      symbol_count[head][symbol]++;
      threshold = cfg_class[head][live_table[head][ref_table[head]][symbol][25:24]];
      if (threshold != 0 && int'(symbol_count[head][symbol]) == threshold && !symbol_flag[head][symbol]) begin
        symbol_flag[head][symbol] = 1'b1;
        push_own(head, SYMBOL, 12'(symbol), decided);
      end
    end else begin
      column = x / 32;
      band = ref_y[head] / 8;
      if (tile_count[head][column] == 8'hFF)
        return;
      tile_count[head][column]++;
      if (cfg_tile[head] != 0 && int'(tile_count[head][column]) == cfg_tile[head] && !tile_flag[head][column]) begin
        tile_flag[head][column] = 1'b1;
        push_own(head, TILE, {7'(band), 5'(column)}, decided);
      end
    end
  endfunction

  function automatic void reference_pixel(input int head, input pixel_t pixel);
    int x;
    int y;
    bit mismatch;
    bit overrun;

    if (!pixel.checked) begin
      pending[head] = -1;
      return;
    end
    x = int'(pixel.x);
    y = int'(pixel.y);

    // frame, line and band starts
    if (pixel.first) begin
      for (int s = 0; s < 64; s++) begin
        symbol_count[head][s] = '0;
        symbol_flag[head][s] = 1'b0;
      end
      above_valid[head] = 1'b0;
      ref_y[head] = 0;
      ref_table[head] = int'(pixel.table_index);
    end else if (x == 0) begin
      above_valid[head] = (y == ref_y[head] + 1);
      mismatch_above[head] = mismatch_line[head];
      ref_y[head] = y;
    end
    if (x == 0 && y % 8 == 0)
      for (int t = 0; t < 32; t++) begin
        tile_count[head][t] = '0;
        tile_flag[head][t] = 1'b0;
      end

    // pixels around a reset or a march start count as matching
    overrun = overrun_frame[head][y / 8] == pixel.frame;
    if (overrun || (pixel.cycle >= drop_from[head] && pixel.cycle <= drop_to[head]))
      mismatch = 1'b0;
    else if (pixel.id == 0)
      mismatch = !in_tolerance(pixel.rgb, cfg_background[head], cfg_tolerance[head]);
    else
      mismatch = !in_tolerance(pixel.rgb, live_table[head][ref_table[head]][pixel.id][23:0], cfg_tolerance[head]);
    mismatch_line[head][x] = mismatch;
    line_id[head][x] = pixel.id;
    line_cycle[head][x] = pixel.cycle;

    if (x > 0 && pending[head] == x - 1)
      count_pixel(head, x - 1);
    pending[head] = x;
    if (x == LINE - 1) begin
      count_pixel(head, x);
      pending[head] = -1;
    end
  endfunction

  function automatic void reference_step(input int head, input bit flush);
    pixel_t pixel;
    while (ring_read[head] != ring_write[head]) begin
      pixel = ring[head][ring_read[head] % RING];
      if (!flush && pixel.cycle + LAG > cycle)
        break;
      reference_pixel(head, pixel);
      ring_read[head]++;
    end
  endfunction

  //--------------------------------------------------------------------------
  // Alarm lanes
  //--------------------------------------------------------------------------

  function automatic void control_seen(input int head, input logic [1:0] kind, input logic [11:0] info);
    bit matched;
    matched = 1'b0;
    if (control_pointer[head] < control_count[head] &&
        control_event[head][control_pointer[head]] == {kind, info}) begin
      if (control_min[head][control_pointer[head]] != 0 && cycle < control_min[head][control_pointer[head]])
        fail($sformatf("head %0d: event kind %0d info 0x%03h at cycle %0d, before its earliest cycle %0d",
                       head, kind, info, cycle, control_min[head][control_pointer[head]]));
      control_pointer[head]++;
      matched = 1'b1;
    end else if (allow_any[head]) begin
      matched = 1'b1;
    end else if (kind == OVERRUN && info < 12'(MAX_BANDS) && allow_overrun[head][info[6:0]]) begin
      matched = 1'b1;
    end else if (kind == SYNC && info == 12'd2 && allow_watchdog[head]) begin
      matched = 1'b1;
    end
    if (!matched)
      fail($sformatf("head %0d: unexpected alarm event kind %0d info 0x%03h", head, kind, info));

    if (kind == OVERRUN && info < 12'(MAX_BANDS)) begin
      overrun_frame[head][info[6:0]] = frame_index[head];
      overrun_seen_count[head]++;
    end
    if (kind == SYNC) begin
      if (info == 12'd2)
        watchdog_seen[head] = cycle;
      head_restart(head, cycle - MOVE_CYCLES);
    end
  endfunction

  function automatic void sample_alarms();
    logic valid;
    logic [1:0] kind;
    logic [11:0] info;
    for (int h = 0; h < 4; h++) begin
      valid = alarm_valid[h];
      kind = alarm_kind[2*h +: 2];
      info = alarm_info[12*h +: 12];
      if (!valid) begin
        if (kind != 2'd0 || info != 12'd0)
          fail($sformatf("head %0d: alarm kind or info not zero while alarm_valid is low", h));
        continue;
      end
      status_seen[4*h + int'(kind)] = 1'b1;
      if (allow_any[h])
        continue;
      if (kind == SYMBOL || kind == TILE) begin
        if (dut_count[h] < MAX_EVENTS) begin
          dut_event[h][dut_count[h]] = {kind, info};
          dut_cycle[h][dut_count[h]] = cycle;
          dut_count[h]++;
        end
        if (model_mode && dut_count[h] > expect_count[h])
          fail($sformatf("head %0d: extra alarm event kind %0d info 0x%03h", h, kind, info));
      end else begin
        control_seen(h, kind, info);
      end
    end
  endfunction

  function automatic void compare_events();
    int latency;
    for (int h = 0; h < 4; h++) begin
      while (compare_count[h] < dut_count[h] && compare_count[h] < expect_count[h]) begin
        if (dut_event[h][compare_count[h]] != expect_event[h][compare_count[h]]) begin
          fail($sformatf("head %0d: alarm event %0d is kind %0d info 0x%03h, expected kind %0d info 0x%03h",
                         h, compare_count[h], dut_event[h][compare_count[h]][13:12],
                         dut_event[h][compare_count[h]][11:0], expect_event[h][compare_count[h]][13:12],
                         expect_event[h][compare_count[h]][11:0]));
        end else if (!model_mode) begin
          latency = int'(dut_cycle[h][compare_count[h]] - expect_cycle[h][compare_count[h]]);
          if (latency > worst_latency)
            worst_latency = latency;
          if (latency < best_latency)
            best_latency = latency;
        end
        compare_count[h]++;
      end
      while (model_mode && own_compare[h] < dut_count[h] && own_compare[h] < own_count[h]) begin
        if (dut_event[h][own_compare[h]] == own_event[h][own_compare[h]]) begin
          latency = int'(dut_cycle[h][own_compare[h]] - own_cycle[h][own_compare[h]]);
          if (latency > worst_latency)
            worst_latency = latency;
          if (latency < best_latency)
            best_latency = latency;
        end
        own_compare[h]++;
      end
      if (control_pointer[h] < control_count[h] && control_max[h][control_pointer[h]] != 0 &&
          cycle > control_max[h][control_pointer[h]]) begin
        fail($sformatf("head %0d: alarm event kind %0d info 0x%03h missing by cycle %0d", h,
                       control_event[h][control_pointer[h]][13:12], control_event[h][control_pointer[h]][11:0],
                       control_max[h][control_pointer[h]]));
        control_pointer[h]++;
      end
    end
  endfunction

  //--------------------------------------------------------------------------
  // Display-list link
  //--------------------------------------------------------------------------

  function automatic void link_step();
    // the word offered in the last cycle, taken at the edge just passed
    if (link_valid_sent && link_ready_seen && core_rst_n) begin
      if (link_last_sent)
        on_commit();
      link_pointer++;
      if (link_pointer >= link_length)
        link_active = 1'b0;
    end
    link_ready_seen = dl_ready;

    dl_valid = 1'b0;
    dl_last = 1'b0;
    dl_data = {random32(), random32()};
    if (link_active && link_pointer < link_length && int'(random32() % 100) >= link_gaps) begin
      dl_valid = 1'b1;
      dl_data = list_word[link_slot][link_pointer % MAX_WORDS];
      dl_last = link_with_last && link_pointer == link_length - 1;
    end
    link_valid_sent = dl_valid;
    link_last_sent = dl_last;
  endfunction

  //--------------------------------------------------------------------------
  // Ports in reset
  //--------------------------------------------------------------------------

  // Each domain's reset as its logic sees it: from the fall of the pin until
  // the second rising edge of the domain's clock after the pin rises, since
  // every reset is released through a two-stage synchronizer. The register
  // port's reg_clk side also follows the core reset through a synchronizer
  // of its own. A pin that changed in the current time step is not judged,
  // so that the checks never race the reset.
  localparam int SYNC_EDGES = 2;
  localparam int STARTUP_CYCLES = 532;
  localparam int SETTLED = 1000000;

  realtime core_fell = 0.0;
  realtime core_rose = 0.0;
  realtime reg_fell = 0.0;
  realtime reg_rose = 0.0;
  realtime trst_fell = 0.0;
  realtime trst_rose = 0.0;
  int      core_release = SETTLED;
  int      reg_release = SETTLED;
  int      reg_core_release = SETTLED;
  int      tap_release = SETTLED;
  int      core_edges = 0;
  int      reg_edges = 0;
  int      tck_edges = 0;

  // A head's lane stays quiet from the core reset until the head is enabled,
  // so no pixel taken in the reset or in the sweep after it reaches the
  // head's counters or frame logic.
  bit      lane_quiet [4] = '{1'b1, 1'b1, 1'b1, 1'b1};

  always @(negedge core_rst_n) begin
    core_fell = $realtime;
    for (int h = 0; h < 4; h++)
      lane_quiet[h] = 1'b1;
  end

  always @(posedge core_rst_n) begin
    core_rose = $realtime;
    core_release = 0;
  end

  always @(negedge reg_rst_n)
    reg_fell = $realtime;

  always @(posedge reg_rst_n) begin
    reg_rose = $realtime;
    reg_release = 0;
  end

  always @(negedge trst_n)
    trst_fell = $realtime;

  always @(posedge trst_n) begin
    trst_rose = $realtime;
    tap_release = 0;
  end

  function automatic bit core_in_reset(input int edges);
    if (!core_rst_n)
      return $realtime > core_fell;
    return core_release < edges;
  endfunction

  function automatic bit reg_in_reset();
    if (core_in_reset(SYNC_EDGES) || reg_core_release < SYNC_EDGES)
      return 1'b1;
    if (!reg_rst_n)
      return $realtime > reg_fell;
    return reg_release < SYNC_EDGES;
  endfunction

  always @(posedge core_clk) begin
    if (core_edges < SETTLED)
      core_edges++;
    if (core_rst_n && $realtime > core_rose && core_release < SETTLED)
      core_release++;
  end

  always @(posedge reg_clk) begin
    if (reg_edges < SETTLED)
      reg_edges++;
    if (reg_rst_n && $realtime > reg_rose && reg_release < SETTLED)
      reg_release++;
    if (core_in_reset(SYNC_EDGES))
      reg_core_release = 0;
    else if (reg_core_release < SETTLED)
      reg_core_release++;
  end

  // Link and alarms, sampled in the middle of each core cycle. The link
  // stays closed for the band sweep after the reset as well.
  function automatic void check_core_ports();
    if (core_edges < 2 || (!core_rst_n && !($realtime > core_fell)))
      return;
    if (core_in_reset(SYNC_EDGES) && dl_ready)
      fail("reset check: dl_ready high while the link is in reset");
    else if (core_in_reset(SYNC_EDGES + STARTUP_CYCLES) && dl_ready)
      fail($sformatf("reset check: dl_ready high %0d core cycles after the core reset", core_release));
    if (core_in_reset(SYNC_EDGES) && (alarm_valid != 4'd0 || alarm_irq))
      fail("reset check: alarm_valid or alarm_irq high while the alarm collection is in reset");
    for (int h = 0; h < 4; h++)
      if (lane_quiet[h] && alarm_valid[h])
        fail($sformatf("reset check: head %0d raised an alarm between the core reset and its enable", h));
  endfunction

  always @(negedge reg_clk)
    if (reg_edges >= 2 && reg_in_reset() && reg_ack)
      fail("reset check: reg_ack high while the register port is in reset");

  //--------------------------------------------------------------------------
  // Core clock: sample, check, drive
  //--------------------------------------------------------------------------

  always @(negedge core_clk) begin
    if (!finished) begin
      cycle++;

      // resets
      if (!core_rst_n) begin
        core_reset_seen = 1'b1;
        core_age = 0;
      end else begin
        if (core_age < 1000000)
          core_age++;
      end
      if (core_reset_seen) begin
        check_core_ports();
        if (cycle < bist_check_until && dl_ready)
          fail("dl_ready high during memory BIST");
        if (core_age > 0)
          sample_alarms();
      end

      // heads that finished their sweep
      for (int h = 0; h < 4; h++)
        if (enabled[h] && hstate[h] == 0 && cycle >= ready_at[h])
          hstate[h] = 1;

      link_step();
      for (int h = 0; h < heads; h++) begin
        drive_tap(h);
        reference_step(h, 1'b0);
      end
      compare_events();
      if (tick_waiters != 0)
        ->core_tick;
    end
  end

  //--------------------------------------------------------------------------
  // Register port host
  //--------------------------------------------------------------------------

  bit reg_abort = 1'b0;

  // One server process owns the port, so that a call site only posts its
  // request; Verilator would otherwise inline the whole handshake at each.
  // Callers wait for their turn on one shared event, because a wait on each
  // caller's own ticket becomes a trigger of its own that every time step
  // evaluates.
  localparam int REG_READ = 1;
  localparam int REG_WRITE = 2;
  localparam int REG_EXPECT = 3;

  int          reg_tickets = 0;
  int          reg_serving = 0;
  event        reg_turn;
  bit          reg_go = 1'b0;
  int          reg_op = 0;
  bit          reg_op_shadow = 1'b0;
  logic [10:0] reg_op_address = '0;
  logic [31:0] reg_op_data = '0;
  logic [31:0] reg_op_mask = '0;
  string       reg_op_name = "";
  logic [31:0] reg_op_result = '0;
  bit          reg_op_done = 1'b0;

  task automatic reg_call(input int op, input logic [10:0] address, input logic [31:0] data,
                          input logic [31:0] mask, input bit shadow, input string name,
                          output logic [31:0] result, output bit done);
    int ticket;
    ticket = reg_tickets;
    reg_tickets++;
    while (reg_serving != ticket)
      @(reg_turn);
    reg_op = op;
    reg_op_address = address;
    reg_op_data = data;
    reg_op_mask = mask;
    reg_op_shadow = shadow;
    reg_op_name = name;
    reg_go = 1'b1;
    wait (!reg_go);
    result = reg_op_result;
    done = reg_op_done;
    reg_serving++;
    ->reg_turn;
  endtask

  realtime reg_ack_fell = -1.0;

  task automatic port_access(input bit write, input logic [10:0] address, input logic [31:0] data,
                             output logic [31:0] result, output bit done);
    int waited;
    done = 1'b0;
    result = '0;

    // last acknowledge gone, unless this edge has just seen it fall
    waited = 0;
    if (reg_ack_fell != $realtime)
      @(negedge reg_clk);
    while (reg_ack || !reg_rst_n) begin
      @(negedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail("reg_ack stuck high");
        return;
      end
    end

    // A read carries noise on reg_wdata, which the port must ignore.
    reg_abort = 1'b0;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'(cycle) * 32'h9E37_79B9;
    reg_req = 1'b1;
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_abort)
        break;
      if (reg_ack) begin
        result = reg_rdata;
        done = 1'b1;
        break;
      end
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack for %s of 0x%03h", write ? "write" : "read", address));
        break;
      end
    end
    reg_req = 1'b0;
    waited = 0;
    while (done && reg_ack && !reg_abort) begin
      @(negedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail("reg_ack did not fall");
        break;
      end
    end
    if (done && !reg_abort && !reg_ack)
      reg_ack_fell = $realtime;
  endtask

  initial begin : register_server
    forever begin
      wait (reg_go);
      reg_clock_users++;
      if (reg_op_shadow)
        shadow_write(reg_op_address, reg_op_data);
      port_access(reg_op == REG_WRITE, reg_op_address, reg_op_data, reg_op_result, reg_op_done);
      if (reg_op_shadow)
        shadow_landed(reg_op_address);
      if (reg_op == REG_EXPECT && (reg_op_result & reg_op_mask) != (reg_op_data & reg_op_mask))
        fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h under mask 0x%08h", reg_op_name, reg_op_address,
                       reg_op_result, reg_op_data, reg_op_mask));
      reg_clock_users--;
      reg_go = 1'b0;
    end
  end

  task automatic reg_access(input bit write, input logic [10:0] address, input logic [31:0] data,
                            output logic [31:0] result, output bit done);
    reg_call(write ? REG_WRITE : REG_READ, address, data, '0, 1'b0, "", result, done);
  endtask

  task automatic reg_write32(input logic [10:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    reg_call(REG_WRITE, address, data, '0, 1'b0, "", unused, done);
  endtask

  task automatic reg_read32(input logic [10:0] address, output logic [31:0] data);
    bit done;
    reg_call(REG_READ, address, '0, '0, 1'b0, "", data, done);
  endtask

  task automatic reg_expect(input logic [10:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string name);
    logic [31:0] unused;
    bit done;
    reg_call(REG_EXPECT, address, expected, mask, 1'b0, name, unused, done);
  endtask

  function automatic logic [10:0] head_address(input int head, input logic [7:0] offset);
    return {1'b1, 2'(head), offset};
  endfunction

  // Register writes that keep the bench's shadow in step.
  task automatic shadowed_write(input logic [10:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    reg_call(REG_WRITE, address, data, '0, 1'b1, "", unused, done);
  endtask

  task automatic head_write(input int head, input logic [7:0] offset, input logic [31:0] data);
    shadowed_write(head_address(head, offset), data);
  endtask

  task automatic head_read(input int head, input logic [7:0] offset, output logic [31:0] data);
    reg_read32(head_address(head, offset), data);
  endtask

  function automatic void shadow_write(input logic [10:0] address, input logic [31:0] data);
    int head;
    int offset;
    if (!address[10])
      return;
    head = int'(address[9:8]);
    offset = int'(address[7:0]);
    if (offset == int'(CTRL)) begin
      if (data[0])
        lane_quiet[head] = 1'b0;
      if (data[0] && !enabled[head]) begin
        enabled[head] = 1'b1;
        hstate[head] = 0;
        ready_at[head] = cycle + longint'(fill_cycles[cur_list[head]][head]) + 200;
      end else if (!data[0]) begin
        enabled[head] = 1'b0;
        hstate[head] = 0;
        checked[head] = 1'b0;
      end
    end else if (offset == int'(TOLERANCE)) begin
      cfg_tolerance[head] = int'(data[7:0]);
    end else if (offset == int'(BACKGROUND)) begin
      cfg_background[head] = data[23:0];
    end else if (offset == int'(TILE_THRESHOLD)) begin
      cfg_tile[head] = int'(data[7:0]);
    end else if (offset >= int'(CLASS_THRESHOLD) && offset < int'(CLASS_THRESHOLD) + 4) begin
      cfg_class[head][offset - int'(CLASS_THRESHOLD)] = int'(data[15:0]);
    end else if (offset == int'(WATCHDOG)) begin
      cfg_watchdog[head] = int'(data[23:0]);
    end else if (offset > int'(COLOR) && offset < int'(COUNT)) begin
      if (cycle <= move_until[head])
        fail($sformatf("bench: COLOR write to head %0d while the head moves to a new list", head));
      staged[head][offset - int'(COLOR)] = data[25:0];
      staged_until[head][offset - int'(COLOR)] = 64'h7FFF_FFFF_FFFF_FFFF;
    end
  endfunction

  // A staged write is in flight from its request to its acknowledge.
  function automatic void shadow_landed(input logic [10:0] address);
    int offset;
    offset = int'(address[7:0]);
    if (address[10] && offset > int'(COLOR) && offset < int'(COUNT))
      staged_until[int'(address[9:8])][offset - int'(COLOR)] = cycle;
  endfunction

  //--------------------------------------------------------------------------
  // TAP host
  //--------------------------------------------------------------------------

  int tap_state = TAP_RESET;

  function automatic int tap_next(input int state, input bit mode);
    case (state)
      TAP_RESET:      return mode ? TAP_RESET : TAP_IDLE;
      TAP_IDLE:       return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return mode ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // The TAP as the bench expects it. It stays in Test-Logic-Reset while
  // trst_n is low and for the two tck cycles after it rises, in which its
  // synchronizer still holds it, and every tdo bit is compared while IDCODE
  // or BYPASS is selected, so an instruction that the TAP took in its reset
  // shows at the next data register scan. The MBIST register carries the
  // march status and is not compared here.
  logic [3:0]  tap_instruction_model = IR_IDCODE;
  logic [3:0]  tap_instruction_shift = '0;
  logic [31:0] tap_data_model = '0;
  bit          tap_data_known = 1'b1;

  always @(posedge tck) begin
    bit in_reset;
    bit expected;
    bit known;
    if (tck_edges < SETTLED)
      tck_edges++;
    if (trst_n && $realtime > trst_rose && tap_release < SETTLED)
      tap_release++;
    in_reset = !trst_n || tap_release <= SYNC_EDGES;

    // tdo as loaded at the last falling edge, or cleared by trst_n since
    expected = 1'b0;
    known = 1'b1;
    if (tap_state == TAP_SHIFT_IR) begin
      expected = tap_instruction_shift[0];
    end else if (tap_state == TAP_SHIFT_DR) begin
      expected = tap_data_model[0];
      known = tap_data_known;
    end
    if (!trst_n && $realtime > trst_fell) begin
      expected = 1'b0;
      known = 1'b1;
    end else if (!trst_n) begin
      known = 1'b0;
    end
    if (tck_edges > 2 && known && tdo !== expected) begin
      if (in_reset)
        fail($sformatf("reset check: tdo is %b while the TAP is in reset", tdo));
      else
        fail($sformatf("reset check: tdo is %b in TAP state %0d with instruction %04b, expected %b", tdo, tap_state,
                       tap_instruction_model, expected));
    end

    if (in_reset) begin
      tap_state = TAP_RESET;
      tap_instruction_model = IR_IDCODE;
      tap_instruction_shift = '0;
      tap_data_model = '0;
      tap_data_known = 1'b1;
    end else begin
      case (tap_state)
        TAP_RESET: tap_instruction_model = IR_IDCODE;
        TAP_CAPTURE_IR: tap_instruction_shift = 4'b0001;
        TAP_SHIFT_IR: tap_instruction_shift = {tdi, tap_instruction_shift[3:1]};
        TAP_UPDATE_IR: tap_instruction_model = tap_instruction_shift;
        TAP_CAPTURE_DR: begin
          tap_data_known = tap_instruction_model != IR_MBIST;
          tap_data_model = tap_instruction_model == IR_IDCODE ? IDCODE_VALUE : 32'd0;
        end
        TAP_SHIFT_DR: begin
          if (tap_instruction_model == IR_IDCODE)
            tap_data_model = {tdi, tap_data_model[31:1]};
          else
            tap_data_model[0] = tdi;
        end
        default: ;
      endcase
      tap_state = tap_next(tap_state, tms);
    end
  end

  task automatic tap_clock_raw(input bit mode, input bit data_in, output bit data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_idle_raw(input int count);
    bit unused;
    repeat (count) tap_clock_raw(1'b0, 1'b0, unused);
  endtask

  task automatic tap_logic_reset_raw();
    bit unused;
    repeat (5) tap_clock_raw(1'b1, 1'b0, unused);
    tap_clock_raw(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle through Shift-IR and Update-IR back to Run-Test/Idle.
  task automatic tap_instruction_raw(input logic [3:0] code, output logic [3:0] captured);
    bit unused;
    tap_clock_raw(1'b1, 1'b0, unused);
    tap_clock_raw(1'b1, 1'b0, unused);
    tap_clock_raw(1'b0, 1'b0, unused);
    tap_clock_raw(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++)
      tap_clock_raw(i == 3, code[i], captured[i]);
    tap_clock_raw(1'b1, 1'b0, unused);
    tap_clock_raw(1'b0, 1'b0, unused);
  endtask

  task automatic tap_data_raw(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit unused;
    bit bit_out;
    data_out = '0;
    tap_clock_raw(1'b1, 1'b0, unused);
    tap_clock_raw(1'b0, 1'b0, unused);
    tap_clock_raw(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_clock_raw(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_clock_raw(1'b1, 1'b0, unused);
    tap_clock_raw(1'b0, 1'b0, unused);
  endtask

  // The TAP has its own server process for the same reason as the register port.
  localparam int TAP_CLOCK = 1;
  localparam int TAP_IDLE_CYCLES = 2;
  localparam int TAP_LOGIC_RESET = 3;
  localparam int TAP_INSTRUCTION = 4;
  localparam int TAP_DATA = 5;

  int          tap_tickets = 0;
  int          tap_serving = 0;
  event        tap_turn;
  bit          tap_go = 1'b0;
  int          tap_op = 0;
  int          tap_op_count = 0;
  bit          tap_op_mode = 1'b0;
  logic [63:0] tap_op_data = '0;
  logic [63:0] tap_op_result = '0;

  task automatic tap_call(input int op, input int count, input bit mode, input logic [63:0] data,
                          output logic [63:0] result);
    int ticket;
    ticket = tap_tickets;
    tap_tickets++;
    while (tap_serving != ticket)
      @(tap_turn);
    tap_op = op;
    tap_op_count = count;
    tap_op_mode = mode;
    tap_op_data = data;
    tap_go = 1'b1;
    wait (!tap_go);
    result = tap_op_result;
    tap_serving++;
    ->tap_turn;
  endtask

  initial begin : tap_server
    bit bit_out;
    logic [3:0] captured;
    forever begin
      wait (tap_go);
      tap_clock_users++;
      tap_op_result = '0;
      case (tap_op)
        TAP_CLOCK: begin
          tap_clock_raw(tap_op_mode, tap_op_data[0], bit_out);
          tap_op_result[0] = bit_out;
        end
        TAP_IDLE_CYCLES: tap_idle_raw(tap_op_count);
        TAP_LOGIC_RESET: tap_logic_reset_raw();
        TAP_INSTRUCTION: begin
          tap_instruction_raw(tap_op_data[3:0], captured);
          tap_op_result[3:0] = captured;
        end
        TAP_DATA: tap_data_raw(tap_op_count, tap_op_data, tap_op_result);
        default: ;
      endcase
      tap_clock_users--;
      tap_go = 1'b0;
    end
  end

  task automatic tap_clock(input bit mode, input bit data_in, output bit data_out);
    logic [63:0] result;
    tap_call(TAP_CLOCK, 0, mode, {63'd0, data_in}, result);
    data_out = result[0];
  endtask

  task automatic tap_idle(input int count);
    logic [63:0] result;
    tap_call(TAP_IDLE_CYCLES, count, 1'b0, '0, result);
  endtask

  task automatic tap_logic_reset();
    logic [63:0] result;
    tap_call(TAP_LOGIC_RESET, 0, 1'b0, '0, result);
  endtask

  task automatic tap_instruction(input logic [3:0] code, output logic [3:0] captured);
    logic [63:0] result;
    tap_call(TAP_INSTRUCTION, 0, 1'b0, {60'd0, code}, result);
    captured = result[3:0];
  endtask

  task automatic tap_data(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_call(TAP_DATA, length, 1'b0, data_in, data_out);
  endtask

  task automatic tap_read_idcode(output logic [31:0] code);
    logic [63:0] data;
    tap_data(32, {32'd0, random32()}, data);
    code = data[31:0];
  endtask

  //--------------------------------------------------------------------------
  // Resets
  //--------------------------------------------------------------------------

  task automatic core_reset_pulse(input int cycles);
    core_rst_n = 1'b0;
    core_epoch++;
    reset_model();
    #(core_period * real'(cycles));
    core_rst_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(input int cycles);
    reg_rst_n = 1'b0;
    reg_epoch++;
    reg_abort = 1'b1;
    reg_req = 1'b0;
    #(reg_period * real'(cycles));
    reg_rst_n = 1'b1;
  endtask

  task automatic trst_pulse(input int cycles);
    trst_n = 1'b0;
    bist_check_until = 0;
    tap_epoch++;
    #(tck_period * real'(cycles));
    trst_n = 1'b1;
  endtask

  // One reset asserted at a random offset unless it is already low, then
  // released a random fraction of a cycle after the given number of rising
  // edges of its own clock.
  task automatic core_reset_edges(input int edges);
    if (core_rst_n) begin
      #(real'(random_range(0, 20)));
      core_rst_n = 1'b0;
      core_epoch++;
      reset_model();
    end
    repeat (edges) @(posedge core_clk);
    #(core_period * real'(random_range(10, 90)) / 100.0);
    core_rst_n = 1'b1;
  endtask

  task automatic reg_reset_edges(input int edges);
    if (reg_rst_n) begin
      #(real'(random_range(0, 30)));
      reg_rst_n = 1'b0;
      reg_epoch++;
      reg_abort = 1'b1;
      reg_req = 1'b0;
    end
    repeat (edges) @(posedge reg_clk);
    #(reg_period * real'(random_range(10, 90)) / 100.0);
    reg_rst_n = 1'b1;
  endtask

  task automatic tap_reset_edges(input int edges);
    if (trst_n) begin
      #(real'(random_range(0, 30)));
      trst_n = 1'b0;
      tap_epoch++;
    end
    repeat (edges) @(posedge tck);
    #(tck_period * real'(random_range(10, 90)) / 100.0);
    trst_n = 1'b1;
  endtask

  // All three resets, overlapping, then the band sweep. A reset net that
  // comes out of a flop may start at a random 0 and then never fall, so
  // flops on gated clocks that did not tick keep their random state. The
  // first reset after power-up is therefore given twice.
  task automatic reset_all(input bit minimum);
    int rounds;
    int core_length;
    int reg_length;
    int tck_length;
    tck_hold = 1'b0;
    reg_clock_users++;
    tap_clock_users++;
    rounds = powering_up && !minimum ? 2 : 1;
    powering_up = 1'b0;
    for (int round = 0; round < rounds; round++) begin
      if (round > 0)
        repeat (4) @(posedge tck);
      core_length = minimum ? 4 : random_range(6, 20);
      reg_length = minimum ? 4 : random_range(5, 8);
      tck_length = minimum ? 4 : random_range(5, 8);
      fork
        core_reset_edges(core_length);
        reg_reset_edges(reg_length);
        tap_reset_edges(tck_length);
      join
    end
    wait_link_ready(SWEEP_CYCLES + 400);
    reg_clock_users--;
    tap_clock_users--;
    tck_hold = !tap_in_use;
  endtask

  task automatic wait_link_ready(input int limit);
    int waited;
    waited = 0;
    @(posedge core_clk);
    while (!dl_ready) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("dl_ready still low after %0d cycles", limit));
        return;
      end
    end
    next_tick();
  endtask

  //--------------------------------------------------------------------------
  // Sequences
  //--------------------------------------------------------------------------

  task automatic send_words(input int slot, input int first, input int count, input bit with_last,
                            input int gaps, input int limit);
    int waited;
    link_slot = slot;
    link_length = first + count;
    link_pointer = first;
    link_with_last = with_last;
    link_gaps = gaps;
    link_active = 1'b1;
    waited = 0;
    while (link_active) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d list words not taken within %0d cycles", count, limit));
        link_active = 1'b0;
      end
    end
    next_tick();
  endtask

  task automatic send_list(input int slot);
    send_words(slot, 0, list_length[slot], 1'b1, 0, 4 * list_length[slot] + 40000);
  endtask

  task automatic configure_head(input int head, input int lines, input int tolerance, input logic [23:0] background,
                                input int tile, input int class0, input int class1, input int class2,
                                input int class3, input int watchdog);
    head_write(head, FRAME_LINES, 32'(lines));
    head_write(head, TOLERANCE, 32'(tolerance));
    head_write(head, BACKGROUND, {8'd0, background});
    head_write(head, TILE_THRESHOLD, 32'(tile));
    head_write(head, CLASS_THRESHOLD, 32'(class0));
    head_write(head, CLASS_THRESHOLD + 8'd1, 32'(class1));
    head_write(head, CLASS_THRESHOLD + 8'd2, 32'(class2));
    head_write(head, CLASS_THRESHOLD + 8'd3, 32'(class3));
    head_write(head, WATCHDOG, 32'(watchdog));
    display_lines[head] = lines;
  endtask

  // Staged colors of the symbols that a list draws on the head, with the
  // given class.
  task automatic write_colors(input int head, input int slot, input int class_of_all);
    for (int s = 1; s < 64; s++)
      if (symbol_used[slot][s][head])
        head_write(head, COLOR + 8'(s), {6'd0, 2'(class_of_all), plain_color(head, s)});
  endtask

  task automatic enable_heads(input logic [3:0] mask);
    for (int h = 0; h < 4; h++)
      if (mask[h])
        head_write(h, CTRL, 32'd1);
  endtask

  task automatic wait_heads_ready(input logic [3:0] mask, input int limit);
    int waited;
    bit ready;
    waited = 0;
    forever begin
      ready = 1'b1;
      for (int h = 0; h < 4; h++)
        if (mask[h] && enabled[h] && hstate[h] == 0)
          ready = 1'b0;
      if (ready)
        break;
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("heads not ready");
        break;
      end
    end
    next_tick();
  endtask

  function automatic void clear_errors();
    for (int h = 0; h < 4; h++) begin
      error_count[h] = 0;
      error_pointer[h] = 0;
    end
  endfunction

  // Error pixels in any order; sorted per head before the display starts.
  function automatic void add_error(input int head, input int frame, input int y, input int x,
                                    input logic [23:0] rgb);
    if (error_count[head] >= MAX_ERRORS) begin
      fail("bench: error pixels full");
      return;
    end
    error_key[head][error_count[head]] = {6'(frame), 10'(y), 10'(x)};
    error_rgb[head][error_count[head]] = rgb;
    error_count[head]++;
  endfunction

  function automatic void sort_errors();
    logic [25:0] key;
    logic [23:0] rgb;
    int position;
    for (int h = 0; h < heads; h++)
      for (int i = 1; i < error_count[h]; i++) begin
        key = error_key[h][i];
        rgb = error_rgb[h][i];
        position = i;
        while (position > 0 && error_key[h][position - 1] > key) begin
          error_key[h][position] = error_key[h][position - 1];
          error_rgb[h][position] = error_rgb[h][position - 1];
          position--;
        end
        error_key[h][position] = key;
        error_rgb[h][position] = rgb;
      end
  endfunction

  // Drawing, sorting and the reference flush run in one process, so that the
  // simulator builds each of them once.
  localparam int SERVICE_DRAW = 1;
  localparam int SERVICE_SORT = 2;
  localparam int SERVICE_FLUSH = 3;

  int service_tickets = 0;
  int service_serving = 0;
  event service_turn;
  bit service_go = 1'b0;
  int service_op = 0;
  int service_argument = 0;

  task automatic service(input int op, input int argument);
    int ticket;
    ticket = service_tickets;
    service_tickets++;
    while (service_serving != ticket)
      @(service_turn);
    service_op = op;
    service_argument = argument;
    service_go = 1'b1;
    wait (!service_go);
    service_serving++;
    ->service_turn;
  endtask

  initial begin : bench_service
    forever begin
      wait (service_go);
      case (service_op)
        SERVICE_DRAW: list_draw_raw(service_argument);
        SERVICE_SORT: sort_errors();
        SERVICE_FLUSH:
          for (int h = 0; h < heads; h++)
            reference_step(h, 1'b1);
        default: ;
      endcase
      service_go = 1'b0;
    end
  end

  task automatic list_draw(input int slot);
    service(SERVICE_DRAW, slot);
  endtask

  function automatic void clear_hooks();
    for (int h = 0; h < 4; h++) begin
      hook_kind[h] = HOOK_NONE;
      hook_watchdog[h] = 1'b0;
      stall_y[h] = -1;
      stall_x[h] = -1;
      hold_frame[h] = -1;
      hold_reached[h] = 1'b0;
      for (int f = 0; f < 64; f++)
        stall_cycles[h][f] = 0;
    end
  endfunction

  // Start a display program: frames of the given format on the heads in mask.
  task automatic start_display(input logic [3:0] mask, input int frames, input int line_blank,
                               input int frame_blank);
    service(SERVICE_SORT, 0);
    for (int h = 0; h < heads; h++) begin
      if (!mask[h])
        continue;
      drive_frames[h] = frames;
      drive_in_frame[h] = 1'b0;
      drive_gap[h] = 0;
      drive_x[h] = 0;
      drive_y[h] = 0;
      frame_index[h] = -1;
      error_pointer[h] = 0;
      hblank[h] = line_blank;
      vblank[h] = frame_blank;
      wait_ready[h] = 1'b1;
      wait_enable[h] = 1'b0;
      for (int b = 0; b < MAX_BANDS; b++)
        overrun_frame[h][b] = -1;
      drive_on[h] = 1'b1;
    end
  endtask

  // A display whose head is disabled may drop the frame in progress, and
  // its next frame then waits until the head is enabled and ready.
  function automatic void drop_frames(input logic [3:0] mask);
    for (int h = 0; h < heads; h++)
      if (mask[h] && drive_on[h] && !enabled[h]) begin
        drive_in_frame[h] = 1'b0;
        drive_x[h] = 0;
        drive_y[h] = 0;
        drive_gap[h] = 0;
        wait_enable[h] = 1'b1;
      end
  endfunction

  task automatic wait_display_done(input int limit);
    int waited;
    waited = 0;
    while (drive_on[0] || drive_on[1] || drive_on[2] || drive_on[3]) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("display program did not finish");
        for (int h = 0; h < 4; h++)
          drive_on[h] = 1'b0;
      end
    end
    next_tick();
  endtask

  // Let the reference catch up and every pending event arrive, then compare counts.
  task automatic drain_and_check(input string phase);
    drain_and_check_heads(phase, 4'b1111);
  endtask

  // The heads left out keep their outstanding events for a later check.
  task automatic drain_and_check_heads(input string phase, input logic [3:0] mask);
    wait_cycles(LAG + 96);
    service(SERVICE_FLUSH, 0);
    wait_cycles(8);
    for (int h = 0; h < 4; h++) begin
      if (!mask[h])
        continue;
      if (dut_count[h] != expect_count[h]) begin
        fail($sformatf("%s: head %0d raised %0d symbol and tile events, expected %0d", phase, h, dut_count[h],
                       expect_count[h]));
        for (int i = compare_count[h]; i < dut_count[h] && i < compare_count[h] + 4; i++)
          note($sformatf("head %0d unmatched event kind %0d info 0x%03h at cycle %0d", h, dut_event[h][i][13:12],
                         dut_event[h][i][11:0], dut_cycle[h][i]));
        for (int i = compare_count[h]; i < expect_count[h] && i < compare_count[h] + 4; i++)
          note($sformatf("head %0d missing event kind %0d info 0x%03h from the pixel of cycle %0d", h,
                         expect_event[h][i][13:12], expect_event[h][i][11:0], expect_cycle[h][i]));
      end
      if (control_pointer[h] < control_count[h])
        fail($sformatf("%s: head %0d missed %0d overrun or sync events, the first kind %0d info 0x%03h", phase,
                       h, control_count[h] - control_pointer[h],
                       control_event[h][control_pointer[h]][13:12], control_event[h][control_pointer[h]][11:0]));
      if (model_mode && own_count[h] != expect_count[h])
        own_differences++;
      compare_count[h] = dut_count[h] < expect_count[h] ? dut_count[h] : expect_count[h];
      dut_count[h] = compare_count[h];
      expect_count[h] = compare_count[h];
      control_pointer[h] = control_count[h];
    end
    note($sformatf("%s checked, %0d errors so far", phase, errors));
  endtask

  //--------------------------------------------------------------------------
  // Cases from the reference model
  //--------------------------------------------------------------------------

  logic [31:0] case_meta [16];
  logic [43:0] case_regs [1024];
  logic [16:0] case_runs [MAX_RUNS];
  logic [23:0] case_palette [64];
  logic [51:0] case_errors [MAX_ERRORS];
  logic [13:0] case_alarms [MAX_EVENTS];

  task automatic load_case(input string name, input int slot);
    string folder;
    int lines;
    int x;
    int y;
    int length;
    int head;
    int differences;

    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 16; i++)
      case_meta[i] = '1;
    $readmemh({folder, "meta.hex"}, case_meta);
    if (case_meta[0] == '1 || case_meta[10] == '1) begin
      fail($sformatf("case %s: meta.hex missing or short", name));
      return;
    end
    lines = int'(case_meta[0]);
    if (lines > MAX_LINES || lines % 8 != 0 || lines == 0) begin
      fail($sformatf("case %s: FRAME_LINES %0d not supported by the bench", name, lines));
      return;
    end
    if (case_meta[4] > 32'(MAX_WORDS) || case_meta[5] > 32'd1024 || case_meta[10] > 32'(MAX_ERRORS)) begin
      fail($sformatf("case %s: too large for the bench", name));
      return;
    end

    // list words and register writes
    list_clear(slot);
    if (case_meta[4] != 0) begin
      for (int i = 0; i < MAX_WORDS; i++)
        list_word[slot][i] = '0;
      $readmemh({folder, "list.hex"}, list_word[slot]);
    end
    list_length[slot] = int'(case_meta[4]);
    if (case_meta[5] != 0)
      $readmemh({folder, "regs.hex"}, case_regs);

    // the bench draws the list itself, then takes the model's map and compares
    list_draw(slot);
    differences = 0;
    for (int h = 0; h < 4; h++) begin
      for (int i = 0; i < MAX_RUNS; i++)
        case_runs[i] = '1;
      $readmemh({folder, $sformatf("ids_h%0d.hex", h)}, case_runs);
      x = 0;
      y = 0;
      for (int i = 0; i < MAX_RUNS && y < lines; i++) begin
        length = int'(case_runs[i][10:0]);
        if (case_runs[i] == '1 || length == 0 || x + length > LINE) begin
          fail($sformatf("case %s: ids_h%0d.hex bad at entry %0d", name, h, i));
          break;
        end
        for (int k = 0; k < length; k++) begin
          if (id_map[slot][h][y][x + k] != case_runs[i][16:11])
            differences++;
          id_map[slot][h][y][x + k] = case_runs[i][16:11];
        end
        x += length;
        if (x == LINE) begin
          x = 0;
          y++;
        end
      end
      if (y != lines)
        fail($sformatf("case %s: ids_h%0d.hex covers %0d lines", name, h, y));

      for (int s = 0; s < 64; s++)
        case_palette[s] = '1;
      $readmemh({folder, $sformatf("palette_h%0d.hex", h)}, case_palette);
      for (int s = 0; s < 64; s++)
        palette[h][s] = case_palette[s];

      // expected events, split into the pixel stream and the control stream
      expect_count[h] = compare_count[h];
      if (case_meta[6 + h] > 32'(MAX_EVENTS)) begin
        fail($sformatf("case %s: too many events", name));
      end else if (case_meta[6 + h] != 0) begin
        $readmemh({folder, $sformatf("alarms_h%0d.hex", h)}, case_alarms);
        for (int i = 0; i < int'(case_meta[6 + h]); i++) begin
          if (case_alarms[i][13:12] == SYMBOL || case_alarms[i][13:12] == TILE) begin
            expect_event[h][expect_count[h]] = case_alarms[i];
            expect_cycle[h][expect_count[h]] = 0;
            expect_count[h]++;
          end else begin
            push_control(h, case_alarms[i][13:12], case_alarms[i][11:0], 0, 0);
          end
        end
      end
    end
    if (differences != 0)
      note($sformatf("case %s: the bench's own drawing of the list differs from the model's map in %0d pixels",
                     name, differences));

    clear_errors();
    if (case_meta[10] != 0) begin
      $readmemh({folder, "errors.hex"}, case_errors);
      for (int i = 0; i < int'(case_meta[10]); i++) begin
        head = int'(case_errors[i][51:50]);
        add_error(head, int'(case_errors[i][49:44]), int'(case_errors[i][43:34]), int'(case_errors[i][33:24]),
                  case_errors[i][23:0]);
      end
    end
  endtask

  // Start estimate from the list: the sweep, then band 0 at two cycles a
  // span of the narrowest width with an overhead for each record. Band 1
  // can fill while band 0 is scanned out, since the case generator keeps
  // every band that must not overrun under 80% of what fits in a band. The
  // workload waits for band 1 as well, so that its span rate is measured
  // under the same conditions in every release.
  function automatic int case_start_delay(input int slot, input bit band_one);
    int start_delay;
    int spans;
    int spans_one;
    int records;
    logic [63:0] header;
    int x_min, x_max, y_min, y_max;
    int last;
    start_delay = 0;
    for (int h = 0; h < 4; h++) begin
      spans = 0;
      spans_one = 0;
      records = 0;
      for (int start = 0; start + 4 <= list_length[slot] && start + 4 <= BANK_WORDS; start += 4) begin
        header = list_word[slot][start];
        x_min = int'(header[19:10]);
        x_max = int'(header[29:20]);
        y_min = int'(header[39:30]);
        y_max = int'(header[49:40]);
        if (header[h] && x_min <= x_max && y_min <= y_max && y_min < (band_one ? 16 : 8)) begin
          last = y_max < 7 ? y_max : 7;
          if (y_min <= last)
            spans += (last - y_min + 1) * (x_max / 8 - x_min / 8 + 1);
          last = y_max < 15 ? y_max : 15;
          if (y_max >= 8)
            spans_one += (last - (y_min > 8 ? y_min : 8) + 1) * (x_max / 8 - x_min / 8 + 1);
          records++;
        end
        if (header[63])
          break;
      end
      if (band_one && spans_one <= 6000)
        spans += spans_one;
      if (SWEEP_CYCLES + 2 * spans + 24 * records + 800 > start_delay)
        start_delay = SWEEP_CYCLES + 2 * spans + 24 * records + 800;
    end
    return start_delay;
  endfunction

  // Symbols that a case draws on each head. The colors of the others are
  // never looked up, so their writes are left out to save register traffic.
  bit case_drawn [4][64];

  function automatic void case_symbols(input int slot, input int lines);
    for (int h = 0; h < 4; h++) begin
      for (int s = 0; s < 64; s++)
        case_drawn[h][s] = 1'b0;
      for (int y = 0; y < lines && y < MAX_LINES; y++)
        for (int x = 0; x < LINE; x++)
          case_drawn[h][id_map[slot][h][y][x]] = 1'b1;
    end
  endfunction

  function automatic bit unused_color(input logic [10:0] address);
    if (!address[10] || address[7:0] <= COLOR || address[7:0] >= COUNT)
      return 1'b0;
    return !case_drawn[address[9:8]][address[5:0]];
  endfunction

  task automatic run_case(input string name, input bit workload);
    int slot;
    int start_delay;
    logic [31:0] data;
    logic [31:0] span_count [4];
    logic [31:0] span_cycles [4];
    real rate;
    longint total_count;
    longint total_cycles;

    slot = 1;
    model_mode = 1'b1;
    use_palette = 1'b1;
    reset_all(1'b0);
    load_case(name, slot);
    if (errors != 0)
      return;

    // registers, list, enable
    for (int h = 0; h < 4; h++)
      display_lines[h] = int'(case_meta[0]);
    case_symbols(slot, int'(case_meta[0]));
    for (int i = 0; i < int'(case_meta[5]); i++)
      if (!unused_color(case_regs[i][42:32]))
        shadowed_write(case_regs[i][42:32], case_regs[i][31:0]);
    if (workload)
      for (int h = 0; h < 4; h++) begin
        head_write(h, SPAN_COUNT, 32'd0);
        head_write(h, SPAN_CYCLES, 32'd0);
      end
    send_list(slot);
    start_delay = case_start_delay(slot, workload);
    note($sformatf("first start of frame at most %0d cycles after enable", start_delay));
    for (int h = 0; h < 4; h++)
      fill_cycles[slot][h] = start_delay;
    enable_heads(4'b1111);
    wait_heads_ready(4'b1111, start_delay + 5000);

    // frames
    start_display(4'b1111, int'(case_meta[1]), int'(case_meta[2]), int'(case_meta[3]));
    wait_display_done(int'(case_meta[1]) * (int'(case_meta[0]) * (LINE + int'(case_meta[2])) +
                      int'(case_meta[3])) + 20000);
    drain_and_check({"case ", name});
    if (own_differences != 0)
      note($sformatf("case %s: the bench's own reference disagrees with the model's events on %0d heads", name,
                     own_differences));

    if (workload) begin
      // list status: one commit, no overflow
      reg_read32(REG_LIST_STATUS, data);
      if (data[1])
        fail("LIST_STATUS overflow set after the peak list");
      if (data[19:12] != 8'd1)
        fail($sformatf("LIST_STATUS commit count %0d, expected 1", data[19:12]));

      // every symbol counter of every head
      for (int h = 0; h < 4; h++)
        for (int s = 1; s < 64; s++) begin
          head_read(h, COUNT + 8'(s), data);
          if (data != {16'd0, symbol_count[h][s]})
            fail($sformatf("head %0d COUNT[%0d] reads %0d, expected %0d", h, s, data, symbol_count[h][s]));
        end

      // figures
      total_count = 0;
      total_cycles = 0;
      for (int h = 0; h < 4; h++) begin
        head_read(h, SPAN_COUNT, span_count[h]);
        head_read(h, SPAN_CYCLES, span_cycles[h]);
        total_count += longint'(span_count[h]);
        total_cycles += longint'(span_cycles[h]);
        note($sformatf("head %0d: %0d spans in %0d cycles", h, span_count[h], span_cycles[h]));
        if (span_count[h] == 32'd0 || span_cycles[h] == 32'd0)
          fail($sformatf("head %0d SPAN_COUNT %0d and SPAN_CYCLES %0d after the peak list", h, span_count[h],
                         span_cycles[h]));
      end
      if (total_cycles == 0) begin
        fail("SPAN_CYCLES reads 0 on every head");
        rate = 0.0;
      end else begin
        rate = real'(total_count) / real'(total_cycles);
      end
      $display("FIGURE span_rate %0.4f", rate);
      if (worst_latency < 0)
        fail("no symbol or tile event to measure the alarm latency");
      else
        $display("FIGURE alarm_latency_cycles %0d", worst_latency);
      if (best_latency != worst_latency && worst_latency >= 0)
        note($sformatf("alarm latency varies from %0d to %0d cycles", best_latency, worst_latency));
    end
  endtask

  //--------------------------------------------------------------------------
  // Procedural setups
  //--------------------------------------------------------------------------

  // Heads in mask: format, thresholds, the colors of the list's symbols, list
  // committed, heads enabled and ready.
  task automatic setup_list(input logic [3:0] mask, input int slot, input int lines, input int tile,
                            input int class0, input int watchdog);
    for (int h = 0; h < 4; h++)
      if (mask[h]) begin
        configure_head(h, lines, 2, 24'h000000, tile, class0, 0, 3, 1, watchdog);
        write_colors(h, slot, 0);
      end
    send_list(slot);
    enable_heads(mask);
    wait_heads_ready(mask, 60000);
  endtask

  // A symbol mismatch pair: two pixels in a symbol's area off its color.
  function automatic void symbol_pair(input int head, input int frame, input int y, input int x);
    add_error(head, frame, y, x, 24'hFF00FF);
    add_error(head, frame, y, x + 1, 24'hFF00FF);
  endfunction

  // A lit pair on the background.
  function automatic void lit_pair(input int head, input int frame, input int y, input int x);
    add_error(head, frame, y, x, 24'h80F080);
    add_error(head, frame, y, x + 1, 24'h80F080);
  endfunction

  // Background traffic that survives resets: it checks only what no reset
  // touched.
  bit traffic_on = 1'b0;
  int traffic_reads = 0;
  int tap_reads = 0;

  task automatic register_traffic();
    logic [31:0] data;
    logic [31:0] value;
    int epoch_core;
    int epoch_reg;
    bit done;
    while (traffic_on) begin
      epoch_core = core_epoch;
      epoch_reg = reg_epoch;
      value = {16'd0, random32() & 32'h0000_FFFF};
      reg_access(1'b1, REG_ALARM_MASK, value, data, done);
      reg_access(1'b0, REG_ALARM_MASK, '0, data, done);
      if (done && epoch_core == core_epoch && epoch_reg == reg_epoch && data != value)
        fail($sformatf("ALARM_MASK reads 0x%08h after writing 0x%08h", data, value));
      epoch_reg = reg_epoch;
      reg_access(1'b0, REG_ID, '0, data, done);
      if (done && epoch_reg == reg_epoch && data != ID_VALUE)
        fail($sformatf("ID reads 0x%08h", data));
      reg_access(1'b1, REG_ALARM_MASK, 32'd0, data, done);
      traffic_reads++;
      if (reg_clock_parks)
        wait_cycles(random_range(100, 400));
    end
  endtask

  task automatic tap_traffic();
    logic [31:0] code;
    int epoch;
    while (traffic_on) begin
      epoch = tap_epoch;
      tap_read_idcode(code);
      if (epoch == tap_epoch && trst_n && code != IDCODE_VALUE)
        fail($sformatf("IDCODE reads 0x%08h", code));
      tap_reads++;
      if (tap_clock_parks)
        wait_cycles(random_range(200, 800));
      else
        tap_idle(random_range(1, 6));
    end
  endtask

  // Bring the TAP to Run-Test/Idle with IDCODE selected.
  task automatic tap_start();
    tap_logic_reset();
  endtask

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  // Safe time for a commit: every head that holds a bank stays clear of its
  // band 0 request while the list goes over the link.
  task automatic wait_commit_window(input int words, input int limit);
    int waited;
    bit safe;
    int remaining;
    waited = 0;
    forever begin
      safe = 1'b1;
      for (int h = 0; h < 4; h++) begin
        if (!(enabled[h] && hstate[h] == 2 && drive_on[h]))
          continue;
        if (drive_in_frame[h])
          remaining = (display_lines[h] - 10 - drive_y[h]) * (LINE + hblank[h]) - drive_x[h];
        else
          remaining = drive_gap[h] + (display_lines[h] - 10) * (LINE + hblank[h]);
        if (remaining < words + 800)
          safe = 1'b0;
      end
      if (safe && dl_ready)
        break;
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("no window for a commit");
        break;
      end
    end
    next_tick();
  endtask

  // A commit in the vertical blanking of the heads in mask is used from the
  // frame after next, however early a head makes its band 0 request.
  task automatic wait_blanking_window(input logic [3:0] mask, input int words, input int limit);
    int waited;
    bit blanking;
    waited = 0;
    forever begin
      blanking = dl_ready;
      for (int h = 0; h < 4; h++)
        if (mask[h] && drive_on[h] && (drive_in_frame[h] || drive_gap[h] < words + 60))
          blanking = 1'b0;
      if (blanking)
        break;
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("no vertical blanking for a commit");
        break;
      end
    end
    next_tick();
  endtask

  // Cycles until dl_ready is high again after a commit.
  task automatic wait_link_back(input int limit, output int waited);
    waited = 0;
    @(posedge core_clk);
    while (!dl_ready) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("dl_ready still low %0d cycles after the commit", limit));
        break;
      end
    end
    next_tick();
  endtask

  // Wait until every head in mask has been checked through the given number
  // of whole frames that end from now on.
  task automatic wait_checked_frames(input logic [3:0] mask, input int count, input int limit);
    int target [4];
    int waited;
    bit done;
    for (int h = 0; h < 4; h++)
      target[h] = frames_checked[h] + count;
    waited = 0;
    forever begin
      done = 1'b1;
      for (int h = 0; h < 4; h++)
        if (mask[h] && frames_checked[h] < target[h])
          done = 1'b0;
      if (done)
        break;
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("heads %04b not checked through %0d more frames", mask, count));
        break;
      end
    end
    next_tick();
  endtask

  task automatic wait_frame_line(input int head, input int frame, input int line, input int limit);
    int waited;
    waited = 0;
    while (!(frame_index[head] > frame || (frame_index[head] == frame && drive_in_frame[head] &&
             drive_y[head] >= line))) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("head %0d did not reach frame %0d line %0d", head, frame, line));
        break;
      end
    end
    next_tick();
  endtask

  //--------------------------------------------------------------------------
  // regs: every register, reset values, read and write, W1C, head windows
  //--------------------------------------------------------------------------

  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] written [4][16];
    logic [31:0] field [16];
    logic [7:0]  offset [16];
    logic [31:0] value;
    int count;
    int waited;
    int width [64];
    int wide [8];
    int x_min;

    reset_all(1'b0);
    tap_start();
    traffic_on = 1'b1;
    fork
      tap_traffic();
    join_none

    // top registers after reset
    reg_expect(REG_ID, ID_VALUE, '1, "ID");
    reg_expect(REG_LIST_STATUS, 32'd0, '1, "LIST_STATUS");
    reg_expect(REG_ALARM_STATUS, 32'd0, '1, "ALARM_STATUS");
    reg_expect(REG_ALARM_MASK, 32'd0, '1, "ALARM_MASK");
    reg_expect(REG_BIST_STATUS, 32'd0, '1, "BIST_STATUS");
    reg_expect(REG_HEAD_STATUS, 32'd0, '1, "HEAD_STATUS");
    reg_expect(11'h006, 32'd0, '1, "unused top address");
    reg_expect(11'h07F, 32'd0, '1, "unused top address");
    reg_expect(11'h3FF, 32'd0, '1, "unused top address");

    // head registers after reset
    for (int h = 0; h < 4; h++) begin
      reg_expect(head_address(h, CTRL), 32'd0, '1, "CTRL");
      reg_expect(head_address(h, TOLERANCE), 32'd0, '1, "TOLERANCE");
      reg_expect(head_address(h, BACKGROUND), 32'd0, '1, "BACKGROUND");
      reg_expect(head_address(h, TILE_THRESHOLD), 32'd0, '1, "TILE_THRESHOLD");
      for (int k = 0; k < 4; k++)
        reg_expect(head_address(h, CLASS_THRESHOLD + 8'(k)), 32'd0, '1, "CLASS_THRESHOLD");
      reg_expect(head_address(h, WATCHDOG), 32'h0004_0000, '1, "WATCHDOG");
      reg_expect(head_address(h, FRAME_LINES), 32'd768, '1, "FRAME_LINES");
      reg_expect(head_address(h, STATUS), 32'd0, '1, "STATUS");
      reg_expect(head_address(h, SPAN_COUNT), 32'd0, '1, "SPAN_COUNT");
      reg_expect(head_address(h, SPAN_CYCLES), 32'd0, '1, "SPAN_CYCLES");
      for (int s = 1; s < symbols; s++) begin
        reg_expect(head_address(h, COLOR + 8'(s)), 32'd0, '1, "COLOR");
        reg_expect(head_address(h, COUNT + 8'(s)), 32'd0, '1, "COUNT");
        reg_expect(head_address(h, LIVE_COLOR + 8'(s)), 32'd0, '1, "live COLOR");
      end
      reg_expect(head_address(h, 8'h0D), 32'd0, '1, "unused head offset");
      reg_expect(head_address(h, 8'h40), 32'd0, '1, "unused head offset");
      reg_expect(head_address(h, 8'h80), 32'd0, '1, "unused head offset");
      reg_expect(head_address(h, 8'hC0), 32'd0, '1, "unused head offset");
    end

    // read and write with field masks, a different value in every window
    offset[0] = TOLERANCE;            field[0] = 32'h0000_00FF;
    offset[1] = BACKGROUND;           field[1] = 32'h00FF_FFFF;
    offset[2] = TILE_THRESHOLD;       field[2] = 32'h0000_00FF;
    offset[3] = CLASS_THRESHOLD;      field[3] = 32'h0000_FFFF;
    offset[4] = CLASS_THRESHOLD + 1;  field[4] = 32'h0000_FFFF;
    offset[5] = CLASS_THRESHOLD + 2;  field[5] = 32'h0000_FFFF;
    offset[6] = CLASS_THRESHOLD + 3;  field[6] = 32'h0000_FFFF;
    offset[7] = WATCHDOG;             field[7] = 32'h00FF_FFFF;
    offset[8] = FRAME_LINES;          field[8] = 32'h0000_03FF;
    offset[9] = COLOR + 8'd1;         field[9] = 32'h03FF_FFFF;
    offset[10] = COLOR + 8'd2;        field[10] = 32'h03FF_FFFF;
    offset[11] = COLOR + 8'd31;       field[11] = 32'h03FF_FFFF;
    offset[12] = COLOR + 8'd32;       field[12] = 32'h03FF_FFFF;
    offset[13] = COLOR + 8'd62;       field[13] = 32'h03FF_FFFF;
    offset[14] = COLOR + 8'd63;       field[14] = 32'h03FF_FFFF;
    for (int h = 0; h < 4; h++)
      for (int i = 0; i < 15; i++) begin
        value = random32();
        if (offset[i] == FRAME_LINES)
          value[9:0] = 10'(8 * random_range(1, 96));
        written[h][i] = value;
        head_write(h, offset[i], value);
      end
    for (int h = 0; h < 4; h++)
      for (int i = 0; i < 15; i++)
        reg_expect(head_address(h, offset[i]), written[h][i] & field[i], '1,
                   $sformatf("head %0d offset 0x%02h", h, offset[i]));

    // read-only registers and unused addresses ignore writes
    reg_write32(REG_ID, ~ID_VALUE);
    reg_expect(REG_ID, ID_VALUE, '1, "ID after a write");
    reg_write32(REG_BIST_STATUS, '1);
    reg_expect(REG_BIST_STATUS, 32'd0, '1, "BIST_STATUS after a write");
    reg_write32(REG_HEAD_STATUS, '1);
    reg_expect(REG_HEAD_STATUS, 32'd0, '1, "HEAD_STATUS after a write");
    reg_write32(REG_ALARM_STATUS, '1);
    reg_expect(REG_ALARM_STATUS, 32'd0, '1, "ALARM_STATUS after a write");
    value = random32();
    reg_write32(REG_ALARM_MASK, value);
    reg_expect(REG_ALARM_MASK, value & 32'h0000_FFFF, '1, "ALARM_MASK");
    reg_write32(11'h006, '1);
    reg_write32(11'h3FF, '1);
    reg_expect(11'h006, 32'd0, '1, "unused top address after a write");
    reg_expect(REG_ALARM_MASK, value & 32'h0000_FFFF, '1, "ALARM_MASK after writes elsewhere");
    reg_write32(REG_ALARM_MASK, 32'd0);
    for (int h = 0; h < 4; h++) begin
      reg_write32(head_address(h, STATUS), '1);
      reg_write32(head_address(h, COUNT + 8'd5), '1);
      reg_write32(head_address(h, LIVE_COLOR + 8'd5), '1);
      reg_write32(head_address(h, 8'h0D), '1);
      reg_write32(head_address(h, 8'h40), '1);
      reg_expect(head_address(h, STATUS), 32'd0, '1, "STATUS after a write");
      reg_expect(head_address(h, COUNT + 8'd5), 32'd0, '1, "COUNT after a write");
      reg_expect(head_address(h, LIVE_COLOR + 8'd5), 32'd0, '1, "live COLOR after a write");
      reg_expect(head_address(h, 8'h0D), 32'd0, '1, "unused head offset after a write");
      reg_expect(head_address(h, 8'h40), 32'd0, '1, "unused head offset after a write");
      reg_write32(head_address(h, SPAN_COUNT), '1);
      reg_write32(head_address(h, SPAN_CYCLES), '1);
      reg_expect(head_address(h, SPAN_COUNT), 32'd0, '1, "SPAN_COUNT after a write");
      reg_expect(head_address(h, SPAN_CYCLES), 32'd0, '1, "SPAN_CYCLES after a write");
    end

    // writes to read-only table spaces
    for (int s = 1; s < symbols; s++) begin
      reg_write32(head_address(0, COUNT + 8'(s)), random32() | 32'h0100_0001);
      reg_write32(head_address(0, LIVE_COLOR + 8'(s)), random32() | 32'h0100_0001);
    end
    for (int s = 1; s < symbols; s++)
      reg_expect(head_address(0, COLOR + 8'(s)), {6'd0, staged[0][s]}, '1, "head 0 COLOR after ignored writes");

    // list status: words, commits, bank, overflow
    list_clear(2);
    for (int i = 0; i < 8; i++)
      list_word[2][i] = '0;
    list_length[2] = 8;
    list_draw(2);
    send_words(2, 0, 5, 1'b0, 30, 2000);
    reg_expect(REG_LIST_STATUS, {11'd0, 1'b0, 8'd0, 10'd5, 1'b0, 1'b0}, '1, "LIST_STATUS after 5 words");
    send_words(2, 5, 3, 1'b1, 30, 2000);
    reg_expect(REG_LIST_STATUS, {11'd0, 1'b0, 8'd1, 10'd0, 1'b0, 1'b1}, '1, "LIST_STATUS after a commit");
    list_clear(3);
    for (int i = 0; i < 520; i++)
      list_word[3][i] = {random32() & 32'h7FFF_FFF0, random32()};
    list_length[3] = 520;
    list_draw(3);
    send_words(3, 0, 520, 1'b1, 0, 4000);
    reg_expect(REG_LIST_STATUS, {11'd0, 1'b0, 8'd2, 10'd0, 1'b1, 1'b0}, '1, "LIST_STATUS after 520 words");
    reg_write32(REG_LIST_STATUS, 32'hFFFF_FFFD);
    reg_expect(REG_LIST_STATUS, {11'd0, 1'b0, 8'd2, 10'd0, 1'b1, 1'b0}, '1, "LIST_STATUS after writing 0 to bit 1");
    reg_write32(REG_LIST_STATUS, 32'h0000_0002);
    reg_expect(REG_LIST_STATUS, {11'd0, 1'b0, 8'd2, 10'd0, 1'b0, 1'b0}, '1, "LIST_STATUS after clearing overflow");

    // alarm status with real events: symbol and tile on head 0, watchdog on head 1
    list_clear(1);
    list_box(1, 4'b0001, 7, 100, 199, 0, 7);
    list_close(1);
    list_draw(1);
    configure_head(0, 8, 2, 24'h000000, 2, 2, 0, 0, 0, 0);
    write_colors(0, 1, 0);
    configure_head(1, 8, 2, 24'h000000, 2, 2, 0, 0, 0, 700);
    send_list(1);
    clear_errors();
    symbol_pair(0, 0, 3, 150);
    lit_pair(0, 0, 5, 500);
    allow_watchdog[1] = 1'b1;
    enable_heads(4'b0011);
    wait_heads_ready(4'b0001, 20000);
    start_display(4'b0001, 1, 8, 100);
    wait_frame_line(0, 0, 4, 20000);

    // status registers in the middle of the frame
    head_read(0, STATUS, data);
    if (data[1:0] != 2'd3 || !data[2])
      fail($sformatf("head 0 STATUS 0x%08h in frame: state %0d, holds bank %0d", data, data[1:0], data[2]));
    if (int'(data[12:3]) < drive_y[0] - 1 || int'(data[12:3]) > drive_y[0])
      fail($sformatf("head 0 STATUS line %0d while the tap is on line %0d", data[12:3], drive_y[0]));
    if (data[31:13] != '0)
      fail("head 0 STATUS unused bits set");
    reg_read32(REG_HEAD_STATUS, data);
    if (data[3:0] != 4'b0111)
      fail($sformatf("HEAD_STATUS head 0 field %0b in frame", data[3:0]));
    if (data[15:8] != 8'd0)
      fail($sformatf("HEAD_STATUS heads 2 and 3 fields %0b while disabled", data[15:8]));
    wait_display_done(20000);
    waited = 0;
    while (watchdog_seen[1] == 0 && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    next_tick();
    if (watchdog_seen[1] == 0)
      fail("head 1 raised no watchdog alarm with WATCHDOG 700");
    head_write(1, CTRL, 32'd0);
    drain_and_check("regs frame");

    // sticky status, mask, interrupt and W1C
    reg_read32(REG_ALARM_STATUS, data);
    if (data != {16'd0, status_seen})
      fail($sformatf("ALARM_STATUS 0x%08h, events seen 0x%04h", data, status_seen));
    if (status_seen != 16'h0083)
      fail($sformatf("events seen 0x%04h, expected symbol and tile on head 0 and sync on head 1", status_seen));
    wait_cycles(40);
    if (alarm_irq)
      fail("alarm_irq high with ALARM_MASK 0");
    reg_write32(REG_ALARM_MASK, 32'h0000_0080);
    wait_cycles(40);
    if (!alarm_irq)
      fail("alarm_irq low with a sync alarm of head 1 unmasked");
    reg_write32(REG_ALARM_MASK, 32'h0000_0004);
    wait_cycles(40);
    if (alarm_irq)
      fail("alarm_irq high with only an empty status bit unmasked");
    reg_write32(REG_ALARM_MASK, 32'h0000_0083);
    reg_write32(REG_ALARM_STATUS, 32'h0000_0000);
    reg_expect(REG_ALARM_STATUS, 32'h0000_0083, '1, "ALARM_STATUS after writing 0");
    reg_write32(REG_ALARM_STATUS, 32'h0000_0080);
    reg_expect(REG_ALARM_STATUS, 32'h0000_0003, '1, "ALARM_STATUS after clearing bit 7");
    wait_cycles(40);
    if (!alarm_irq)
      fail("alarm_irq low with head 0 status bits unmasked");
    reg_write32(REG_ALARM_STATUS, 32'h0000_0001);
    reg_expect(REG_ALARM_STATUS, 32'h0000_0002, '1, "ALARM_STATUS after clearing bit 0");
    reg_write32(REG_ALARM_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_ALARM_STATUS, 32'h0000_0000, '1, "ALARM_STATUS after clearing all");
    wait_cycles(40);
    if (alarm_irq)
      fail("alarm_irq high after the status was cleared");
    status_seen = '0;
    reg_write32(REG_ALARM_MASK, 32'd0);

    // counters, spans and tables after the frame
    reg_expect(head_address(0, COUNT + 8'd7), {16'd0, symbol_count[0][7]}, '1, "head 0 COUNT[7]");
    reg_expect(head_address(0, LIVE_COLOR + 8'd7), {6'd0, live_table[0][cur_table[0]][7]}, '1,
               "head 0 live COLOR[7]");
    head_read(0, SPAN_COUNT, data);
    if (data == 32'd0)
      fail("head 0 SPAN_COUNT 0 after a frame with a record");
    head_read(0, SPAN_CYCLES, data);
    if (data == 32'd0)
      fail("head 0 SPAN_CYCLES 0 after a frame with a record");
    head_write(0, SPAN_COUNT, 32'd1);
    head_write(0, SPAN_CYCLES, 32'd1);
    reg_expect(head_address(0, SPAN_COUNT), 32'd0, '1, "SPAN_COUNT after a write");
    reg_expect(head_address(0, SPAN_CYCLES), 32'd0, '1, "SPAN_CYCLES after a write");
    reg_read32(REG_HEAD_STATUS, data);
    if (data[3:0] != 4'b0111 || data[7:4] != 4'd0)
      fail($sformatf("HEAD_STATUS 0x%08h between frames", data));
    head_write(0, CTRL, 32'd0);
    reg_expect(REG_HEAD_STATUS, 32'd0, '1, "HEAD_STATUS after disable");
    reg_expect(head_address(0, STATUS), 32'd0, 32'h0000_0007, "head 0 STATUS after disable");

    // large counts in every counter group
    wide = '{64, 96, 72, 68, 66, 100, 127, 65};
    list_clear(4);
    x_min = 0;
    for (int s = 1; s < symbols; s++) begin
      width[s] = s % 8 == 4 ? wide[s / 8] : 6;
      list_box(4, 4'b1111, s, x_min, x_min + width[s] - 1, 0, 7);
      x_min += width[s];
    end
    list_close(4);
    list_draw(4);
    for (int h = 0; h < heads; h++) begin
      configure_head(h, 8, 2, 24'h000000, 0, 40, 40, 40, 40, 0);
      palette[h][0] = 24'h000000;
      for (int s = 1; s < symbols; s++)
        palette[h][s] = staged[h][s][23:0] ^ 24'h808080;
    end
    send_list(4);
    clear_errors();
    clear_hooks();
    use_palette = 1'b1;
    enable_heads(4'b1111);
    wait_heads_ready(4'b1111, 30000);
    start_display(4'b1111, 1, 8, 100);
    wait_display_done(30000);
    drain_and_check("counter frame");
    use_palette = 1'b0;
    for (int s = 1; s < symbols; s++) begin
      if (symbol_count[0][s] != 16'(8 * width[s]))
        fail($sformatf("bench: head 0 symbol %0d counted %0d pixels, drawn %0d", s, symbol_count[0][s],
                       8 * width[s]));
      reg_expect(head_address(0, COUNT + 8'(s)), 32'(8 * width[s]), '1, "head 0 COUNT after the counter frame");
    end
    for (int h = 0; h < heads; h++)
      head_write(h, CTRL, 32'd0);

    traffic_on = 1'b0;
    count = tap_reads;
    if (count == 0)
      fail("no TAP reads ran beside the register traffic");
  endtask

  //--------------------------------------------------------------------------
  // reset_alone: each reset alone in the middle of traffic
  //--------------------------------------------------------------------------

  bit traffic_hold = 1'b0;
  bit traffic_idle = 1'b0;
  bit tap_reset_request = 1'b0;
  bit tap_reset_done = 1'b0;

  task automatic paused_register_traffic();
    logic [31:0] data;
    logic [31:0] value;
    int epoch_core;
    int epoch_reg;
    bit done;
    while (traffic_on) begin
      if (traffic_hold) begin
        traffic_idle = 1'b1;
        @(negedge reg_clk);
        continue;
      end
      traffic_idle = 1'b0;
      epoch_core = core_epoch;
      epoch_reg = reg_epoch;
      value = {16'd0, random32() & 32'h0000_FFFF};
      reg_access(1'b1, REG_ALARM_MASK, value, data, done);
      reg_access(1'b0, REG_ALARM_MASK, '0, data, done);
      if (done && epoch_core == core_epoch && epoch_reg == reg_epoch && data != value)
        fail($sformatf("ALARM_MASK reads 0x%08h after writing 0x%08h", data, value));
      epoch_reg = reg_epoch;
      reg_access(1'b0, REG_ID, '0, data, done);
      if (done && epoch_reg == reg_epoch && data != ID_VALUE)
        fail($sformatf("ID reads 0x%08h", data));
      traffic_reads++;
    end
    traffic_idle = 1'b1;
  endtask

  // IDCODE reads; on request one of them meets trst_n in Shift-DR, and the
  // next read starts in the first tck cycle after the reset.
  task automatic tap_reset_traffic();
    logic [31:0] code;
    bit unused;
    bit bit_out;
    int epoch;
    int cut;
    while (traffic_on) begin
      epoch = tap_epoch;
      if (tap_reset_request) begin
        tap_reset_request = 1'b0;
        cut = random_range(3, 28);
        tap_clock(1'b1, 1'b0, unused);
        tap_clock(1'b0, 1'b0, unused);
        tap_clock(1'b0, 1'b0, unused);
        for (int i = 0; i < cut; i++)
          tap_clock(1'b0, random32() & 1, bit_out);
        @(negedge tck);
        #(real'(random_range(1, 20)));
        trst_n = 1'b0;
        tap_epoch++;
        repeat (random_range(4, 8)) tap_clock(1'b0, 1'b0, unused);
        #(real'(random_range(1, 20)));
        trst_n = 1'b1;

        // The TAP leaves its reset two tck cycles after trst_n rises, so the
        // access starts with Test-Logic-Reset held for those two.
        tap_clock(1'b1, 1'b0, unused);
        tap_clock(1'b1, 1'b0, unused);
        tap_clock(1'b0, 1'b0, unused);
        tap_read_idcode(code);
        if (code != IDCODE_VALUE)
          fail($sformatf("IDCODE reads 0x%08h right after trst_n", code));
        tap_reset_done = 1'b1;
        continue;
      end
      tap_read_idcode(code);
      if (epoch == tap_epoch && code != IDCODE_VALUE)
        fail($sformatf("IDCODE reads 0x%08h", code));
      tap_reads++;
      tap_idle(random_range(1, 6));
    end
  endtask

  // List, colors and heads back after a core reset.
  task automatic restore_heads(input int slot, input int lines);
    for (int h = 0; h < 4; h++) begin
      configure_head(h, lines, 2, 24'h000000, 2, 2, 0, 3, 1, 32'h40000);
      write_colors(h, slot, 0);
    end
    send_list(slot);
    enable_heads(4'b1111);
  endtask

  task automatic test_reset_alone();
    reset_all(1'b0);
    tap_start();
    list_clear(1);
    list_box(1, 4'b1111, 3, 100, 300, 0, 5);
    list_record(1, 4'b1111, 12, 800, 900, 1, 7, edge_word(1, -1, -800), '0, '0);
    list_stream_load(1, 8, 256, 0);
    list_close(1);
    list_draw(1);
    list_clear(2);
    for (int i = 0; i < 400; i++)
      list_word[2][i] = '0;
    list_length[2] = 400;
    setup_list(4'b1111, 1, 8, 2, 2, 32'h40000);
    clear_errors();
    for (int f = 0; f < 40; f++)
      for (int h = 0; h < 4; h++) begin
        lit_pair(h, f, 1, 800 + 8 * h);
        symbol_pair(h, f, 2, 150 + 10 * h);
      end
    start_display(4'b1111, 60, 8, 300);
    traffic_on = 1'b1;
    fork
      paused_register_traffic();
      tap_reset_traffic();
    join_none

    // Core reset alone, with the link in the middle of a list and the heads'
    // streams for their next frame running.
    traffic_hold = 1'b1;
    wait (traffic_idle);
    wait_frame_line(0, 0, 0, 60000);
    note("core reset alone");
    fork
      send_words(2, 0, 400, 1'b0, 80, 200000);
    join_none
    wait_cycles(random_range(20, 200));
    core_reset_pulse(random_range(4, 12));
    fork
      send_list(1);
    join_none
    reg_expect(head_address(0, WATCHDOG), 32'h0004_0000, '1, "WATCHDOG read right after the core reset");
    reg_expect(head_address(2, CTRL), 32'd0, '1, "CTRL read right after the core reset");
    reg_expect(REG_ALARM_STATUS, 32'd0, '1, "ALARM_STATUS after the core reset");
    reg_expect(REG_ALARM_MASK, 32'd0, '1, "ALARM_MASK after the core reset");
    wait (!link_active);
    reg_expect(REG_LIST_STATUS, {11'd0, 1'b0, 8'd1, 10'd0, 1'b0, 1'b1}, 32'h001F_F003,
               "LIST_STATUS after the core reset and one commit");
    traffic_hold = 1'b0;
    drop_frames(4'b1111);
    restore_heads(1, 8);
    wait_checked_frames(4'b1111, 1, 40000);
    drain_and_check("core reset alone");

    // register port reset alone in the middle of an access, then the TAP
    // reset alone in the middle of a DR shift, in one checked frame
    note("register port reset alone");
    wait_cycles(random_range(100, 2000));
    wait (reg_req && !reg_ack);
    #(real'(random_range(0, 39)));
    reg_reset_pulse(random_range(4, 8));
    reg_expect(REG_ID, ID_VALUE, '1, "ID right after the register port reset");
    note("TAP reset alone");
    tap_reset_done = 1'b0;
    tap_reset_request = 1'b1;
    wait (tap_reset_done);
    wait_checked_frames(4'b1111, 1, 20000);
    traffic_on = 1'b0;
    for (int h = 0; h < 4; h++)
      drive_on[h] = 1'b0;
    drain_and_check("register port and TAP resets alone");
    if (traffic_reads < 10 || tap_reads < 5)
      fail("background traffic did not run");
  endtask

  //--------------------------------------------------------------------------
  // reset_min: minimum reset lengths, alone, together and across transfers
  //--------------------------------------------------------------------------

  task automatic check_ports(input string when);
    logic [31:0] value;
    logic [31:0] code;
    int started;
    reg_expect(REG_ID, ID_VALUE, '1, {"ID ", when});
    value = random32() & 32'h0000_FFFF;
    reg_write32(REG_ALARM_MASK, value);
    reg_expect(REG_ALARM_MASK, value, '1, {"ALARM_MASK ", when});
    reg_write32(REG_ALARM_MASK, 32'd0);
    tap_read_idcode(code);
    if (code != IDCODE_VALUE)
      fail($sformatf("IDCODE 0x%08h %s", code, when));
    wait_link_ready(SWEEP_CYCLES + 400);
    started = commits;
    send_list(4);
    if (commits != started + 1)
      fail({"no commit ", when});
  endtask

  // One access whose host keeps reg_req up until it sees reg_ack, with a
  // register port reset of the minimum length the given number of reg_clk
  // cycles after the request. The request is still up when the reset ends,
  // so the port must take the access again.
  task automatic held_access(input bit write, input logic [10:0] address, input logic [31:0] data, input int delay,
                             output logic [31:0] result);
    bit seen;
    int waited;
    result = '0;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : random32();
    reg_req = 1'b1;
    fork
      begin
        repeat (delay) @(negedge reg_clk);
        #(real'(random_range(0, 38)));
        reg_rst_n = 1'b0;
        reg_epoch++;
        #(reg_period * 4.0);
        reg_rst_n = 1'b1;
      end
      begin
        seen = 1'b0;
        waited = 0;
        while (!seen && waited <= REG_TIMEOUT) begin
          @(negedge reg_clk);
          waited++;
          if (reg_ack) begin
            seen = 1'b1;
            result = reg_rdata;
          end
        end
        reg_req = 1'b0;
        if (!seen)
          fail($sformatf("no reg_ack for a held access to 0x%03h that met reg_rst_n at reg_clk cycle %0d", address,
                         delay));
        waited = 0;
        while (reg_ack && waited <= REG_TIMEOUT) begin
          @(negedge reg_clk);
          waited++;
        end
        if (reg_ack)
          fail("reg_ack did not fall after a held access");
      end
    join
  endtask

  // tms from Run-Test/Idle through Shift-IR, four bits, Update-IR and back
  // to Run-Test/Idle, then four more cycles low, first bit on the left
  localparam logic [14:0] SCAN_AFTER_RESET = 15'b011000001100000;

  // From Run-Test/Idle to Update-IR with MBIST shifted in, so that the next
  // rising edge of tck loads it.
  task automatic tap_mbist_to_update();
    logic [3:0] captured;
    bit unused;
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++)
      tap_clock(i == 3, IR_MBIST[i], captured[i]);
    if (captured != 4'b0001)
      fail($sformatf("Capture-IR gives %04b", captured));
    tap_clock(1'b1, 1'b0, unused);
  endtask

  task automatic test_reset_min();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] written;
    logic [10:0] address;
    logic [31:0] reset_value;
    int length_core;
    int length_reg;
    longint start;
    bit done;
    bit write;
    bit started;
    int first_march;
    logic [31:0] code;
    logic [15:0] status;
    logic [3:0] captured;

    // from a random start, all three at their minimum lengths
    list_clear(4);
    list_box(4, 4'b1111, 4, 10, 20, 0, 3);
    list_close(4);
    list_draw(4);
    reset_all(1'b1);
    tap_start();
    check_ports("after all resets at minimum length");

    // each alone, then together again in other orders
    #(real'(random_range(0, 9)));
    core_reset_pulse(4);
    wait_link_ready(SWEEP_CYCLES + 400);
    reg_expect(REG_LIST_STATUS, 32'd0, '1, "LIST_STATUS after the core reset alone");
    check_ports("after the core reset alone");

    // core reset asserted while core_clk stands still: the ports show it at
    // once, and the reset then runs its minimum length on the clock
    wait_link_ready(SWEEP_CYCLES + 400);
    @(negedge core_clk);
    core_hold = 1'b1;
    #(core_period);
    core_rst_n = 1'b0;
    core_epoch++;
    reset_model();
    #1.0;
    if (dl_ready || alarm_valid != 4'd0 || alarm_irq || reg_ack)
      fail("a port out of its reset state in a core reset with core_clk stopped");
    #(6.0 * core_period);
    if (dl_ready || alarm_valid != 4'd0 || alarm_irq || reg_ack)
      fail("a port out of its reset state in a core reset with core_clk stopped");
    core_hold = 1'b0;
    repeat (4) @(posedge core_clk);
    #(core_period / 3.0);
    core_rst_n = 1'b1;
    wait_link_ready(SWEEP_CYCLES + 400);
    check_ports("after a core reset with core_clk stopped");
    #(real'(random_range(0, 39)));
    reg_reset_pulse(4);
    check_ports("after the register port reset alone");
    #(real'(random_range(0, 49)));
    trst_pulse(4);
    tap_start();
    check_ports("after trst_n alone");
    repeat (2) begin
      reset_all(1'b1);
      tap_start();
      check_ports("after all resets together");
    end

    // length of one access in core and reg_clk cycles
    start = cycle;
    reg_write32(REG_ALARM_MASK, 32'h1234);
    length_core = int'(cycle - start) + 4;
    length_reg = int'(real'(length_core) * core_period / reg_period) + 2;
    note($sformatf("a register write takes %0d core cycles", length_core - 4));

    // core reset at every core cycle of a transfer, to three targets
    for (int target = 0; target < 3; target++) begin
      for (int d = 0; d <= length_core; d++) begin
        write = target != 2;
        address = target == 0 ? REG_ALARM_MASK : target == 1 ? head_address(1, TOLERANCE) : REG_ID;
        reset_value = target == 2 ? ID_VALUE : 32'd0;
        written = target == 0 ? (random32() & 32'h0000_FFFF) : (random32() & 32'h0000_00FF);
        fork
          begin
            reg_access(write, address, written, data, done);
            if (!done)
              fail($sformatf("access to 0x%03h lost in a core reset at cycle %0d of the transfer", address, d));
            if (!write && data != ID_VALUE)
              fail($sformatf("ID reads 0x%08h in a core reset at cycle %0d", data, d));
          end
          begin
            @(posedge reg_req);
            repeat (d) @(negedge core_clk);
            #(real'(random_range(0, 8)));
            core_reset_pulse(4);
          end
        join
        reg_read32(address, data);
        if (data != reset_value && !(write && data == written))
          fail($sformatf("0x%03h reads 0x%08h after a write of 0x%08h met a core reset at cycle %0d", address, data,
                         written, d));
        value = random32() & 32'h0000_00FF;
        if (target != 2) begin
          reg_write32(address, value);
          reg_expect(address, value, '1, $sformatf("0x%03h after a core reset at cycle %0d", address, d));
        end
      end
    end

    // register port reset, alone and with the core reset, at every reg_clk cycle
    for (int both = 0; both < 2; both++) begin
      for (int target = 0; target < 3; target++) begin
        address = target == 0 ? REG_ALARM_MASK : target == 1 ? head_address(2, BACKGROUND) : REG_ID;
        reg_read32(address, value);
        for (int d = 0; d <= length_reg; d++) begin
          write = target != 2;
          reset_value = value;
          written = random32() & 32'h0000_FFFF;
          fork
            reg_access(write, address, written, data, done);
            begin
              @(posedge reg_req);
              repeat (d) @(negedge reg_clk);
              #(real'(random_range(0, 38)));
              if (both != 0)
                fork
                  core_reset_pulse(4);
                  reg_reset_pulse(4);
                join
              else
                reg_reset_pulse(4);
            end
          join
          if (both != 0 && target != 2)
            reset_value = 32'd0;
          reg_read32(address, data);
          if (data != reset_value && !(write && data == written))
            fail($sformatf("0x%03h reads 0x%08h after a write of 0x%08h met a reset at reg_clk cycle %0d", address,
                           data, written, d));
          if (target != 2) begin
            value = random32() & 32'h0000_00FF;
            reg_write32(address, value);
            reg_expect(address, value, '1, $sformatf("0x%03h after a reset at reg_clk cycle %0d", address, d));
          end
        end
      end
    end

    // register port reset while the host holds its request, at every
    // reg_clk cycle of the transfer, so that the request waits in the first
    // cycle after the reset
    for (int target = 0; target < 2; target++) begin
      for (int d = 0; d <= length_reg; d++) begin
        if (target == 0) begin
          written = random32() & 32'h0000_FFFF;
          held_access(1'b1, REG_ALARM_MASK, written, d, data);
          reg_expect(REG_ALARM_MASK, written, '1,
                     $sformatf("ALARM_MASK after a held write met reg_rst_n at reg_clk cycle %0d", d));
        end else begin
          held_access(1'b0, REG_ID, '0, d, data);
          if (data != ID_VALUE)
            fail($sformatf("ID reads 0x%08h in a held read that met reg_rst_n at reg_clk cycle %0d", data, d));
          reg_expect(REG_ID, ID_VALUE, '1, $sformatf("ID after a held read met reg_rst_n at reg_clk cycle %0d", d));
        end
      end
    end
    reg_write32(REG_ALARM_MASK, 32'd0);

    // trst_n in each tck cycle of a march start: the seven cycles in which
    // the TAP holds the request low after Update-IR, the request's crossing
    // to the core and the running status on its way back. A march that
    // started shows afterwards as a cleared commit count, because its exit
    // empties both lists.
    wait_link_ready(SWEEP_CYCLES + 400);
    send_list(4);
    first_march = -1;
    for (int d = 0; d < 12; d++) begin
      tap_start();
      tap_mbist_to_update();
      fork
        tap_idle(16);
        begin
          repeat (d) @(posedge tck);
          #(real'(random_range(1, 45)));
          trst_pulse(4);
        end
      join
      tap_start();
      tap_read_idcode(code);
      if (code != IDCODE_VALUE)
        fail($sformatf("IDCODE 0x%08h after trst_n at tck cycle %0d of a march start", code, d));
      reg_read32(REG_BIST_STATUS, data);
      if (data != 32'd0)
        fail($sformatf("BIST_STATUS 0x%08h after trst_n at tck cycle %0d of a march start", data, d));
      reg_read32(REG_LIST_STATUS, data);
      started = data[19:12] == 8'd0;
      if (started && first_march < 0)
        first_march = d;
      if ((started && d < 7) || (!started && d > 9))
        fail($sformatf("trst_n at tck cycle %0d after Update-IR: march %s", d, started ? "started" : "never started"));
      if (started) begin
        bist_model();
        wait_link_ready(SWEEP_CYCLES + 400);
        send_list(4);
      end
    end
    note($sformatf("trst_n in a march start: the march had started from tck cycle %0d after Update-IR", first_march));

    // An instruction scan of MBIST that starts in the first tck cycle after
    // trst_n. The TAP ignores the first two tms bits, so the rest of the
    // scan only reaches Shift-IR, where the TAP check compares the captured
    // bits at tdo. No march may start, and a march would have cleared the
    // commit count on its exit.
    reg_read32(REG_LIST_STATUS, value);
    tap_idle(2);
    @(posedge tck);
    #(real'(random_range(1, 20)));
    trst_n = 1'b0;
    tap_epoch++;
    repeat (4) @(posedge tck);
    #(real'(random_range(1, 20)));
    trst_n = 1'b1;
    for (int i = 0; i < 15; i++) begin
      bit unused;
      tap_clock(SCAN_AFTER_RESET[14 - i], i >= 5 && i <= 8 ? IR_MBIST[i - 5] : 1'b0, unused);
    end
    tap_start();
    wait_cycles(60);
    reg_read32(REG_BIST_STATUS, data);
    if (data != 32'd0)
      fail($sformatf("BIST_STATUS 0x%08h after an instruction scan in the two tck cycles after trst_n", data));
    reg_read32(REG_LIST_STATUS, data);
    if (data[19:12] != value[19:12])
      fail("a march ran after an instruction scan in the two tck cycles after trst_n");
    tap_read_idcode(code);
    if (code != IDCODE_VALUE)
      fail($sformatf("IDCODE 0x%08h after an instruction scan in the two tck cycles after trst_n", code));

    // core reset in each core cycle of the request's crossing and in each tck
    // cycle of the running status on its way back. The request stays up
    // through the reset and must start nothing, the TAP must then read the
    // cleared status, and a new load of MBIST must start a march that the
    // TAP sees running.
    for (int k = 0; k < 10; k++) begin
      tap_start();
      tap_mbist_to_update();
      fork
        tap_idle(16);
        begin
          repeat (8) @(posedge tck);
          if (k < 7) begin
            repeat (k) @(posedge core_clk);
            #(real'(random_range(1, 7)));
          end else begin
            repeat (k - 6) @(posedge tck);
            #(real'(random_range(1, 45)));
          end
          core_reset_pulse(4);
        end
      join
      tap_mbist_status(status);
      reg_read32(REG_BIST_STATUS, data);
      if (status != 16'd0 || data != 32'd0)
        fail($sformatf("MBIST register 0x%04h and BIST_STATUS 0x%08h after a core reset in step %0d of a march start",
                       status, data, k));
      tap_start();
      tap_mbist_to_update();
      tap_idle(12);
      tap_mbist_status(status);
      if (!status[15])
        fail($sformatf("MBIST register 0x%04h: no march after a core reset in step %0d of a march start", status, k));
      tap_instruction(IR_IDCODE, captured);
      bist_model();
      wait_cycles(60);
      reg_read32(REG_BIST_STATUS, data);
      if (data != 32'd0)
        fail($sformatf("BIST_STATUS 0x%08h after a march stopped by IDCODE", data));
    end
    wait_link_ready(SWEEP_CYCLES + 400);
    check_ports("after core resets in a march start");

    // a head still checks after all of that
    clear_errors();
    lit_pair(0, 0, 5, 600);
    setup_list(4'b0001, 4, 8, 2, 2, 32'h40000);
    start_display(4'b0001, 1, 8, 100);
    wait_display_done(20000);
    drain_and_check("head after the resets");
  endtask

  //--------------------------------------------------------------------------
  // bist: TAP instructions, march, march under traffic, resets mid-march
  //--------------------------------------------------------------------------

  task automatic tap_mbist_status(output logic [15:0] status);
    logic [63:0] data;
    tap_data(16, 64'd0, data);
    status = data[15:0];
  endtask

  // A march takes about 10,300 cycles, and dl_ready is checked low for the
  // part of it that is certain.
  localparam int MARCH_CYCLES = 9000;

  // Load MBIST at a random tck phase and wait for the march to show as
  // running. Returns whether it did.
  task automatic start_march(output bit started);
    logic [3:0] captured;
    logic [31:0] data;
    longint begun;
    tap_idle(random_range(0, 40));
    #(real'(random_range(0, 40)));
    for (int h = 0; h < 4; h++) begin
      allow_any[h] = 1'b1;
      drop_from[h] = cycle - 24;
      drop_to[h] = 64'h7FFF_FFFF_FFFF_FFFF;
    end
    tap_instruction(IR_MBIST, captured);
    if (captured != 4'b0001)
      fail($sformatf("Capture-IR gives %04b", captured));
    begun = cycle;
    started = 1'b0;
    while (!started && cycle - begun < 1000) begin
      reg_read32(REG_BIST_STATUS, data);
      started = data[15];
    end
    if (started) begin
      bist_model();
      bist_check_until = cycle + MARCH_CYCLES;
    end else begin
      for (int h = 0; h < 4; h++) begin
        allow_any[h] = 1'b0;
        drop_to[h] = cycle;
      end
    end
  endtask

  task automatic wait_march_done(input int limit_tck, input logic [13:0] expected_fail);
    logic [15:0] status;
    logic [31:0] data;
    int waited;
    waited = 0;
    forever begin
      tap_idle(20);
      waited += 42;
      tap_mbist_status(status);
      if (status[14] && !status[15])
        break;
      if (waited > limit_tck) begin
        fail($sformatf("march not done, MBIST register 0x%04h", status));
        break;
      end
    end
    if (status[13:0] != expected_fail)
      fail($sformatf("march fails on SRAMs 0x%04h, expected 0x%04h", status[13:0], expected_fail));
    reg_read32(REG_BIST_STATUS, data);
    if (data != {16'd0, 2'b01, expected_fail})
      fail($sformatf("BIST_STATUS 0x%08h after the march, expected fails 0x%04h", data, expected_fail));
  endtask

  // March with one read-data bit of one SRAM stuck, whose fail bit alone
  // must be set. A bit stuck at one in a band SRAM also shows a march that
  // writes only the ones background, which no fault-free SRAM can.
  task automatic faulty_march(input int sram, input int bit_index, input logic value);
    bit started;
    note($sformatf("march with bit %0d of SRAM %0d stuck at %0d", bit_index, sram, value));
    ssv_sram_fault::stuck_sram = sram;
    ssv_sram_fault::stuck_bit = bit_index;
    ssv_sram_fault::stuck_value = value;
    start_march(started);
    if (!started)
      fail($sformatf("no march with SRAM %0d faulty", sram));
    else
      wait_march_done(6000, 14'd1 << sram);
    ssv_sram_fault::stuck_sram = -1;

    wait_link_ready(SWEEP_CYCLES + 3000);
    for (int h = 0; h < 4; h++) begin
      allow_any[h] = 1'b0;
      drop_to[h] = cycle;
    end
  endtask

  // The list again and the heads enabled, then a whole frame checked. A
  // march leaves the head registers as they were, and only a core reset
  // needs them written again.
  task automatic after_march(input string phase, input bit core_reset);
    wait_link_ready(SWEEP_CYCLES + 3000);
    for (int h = 0; h < 4; h++) begin
      allow_any[h] = 1'b0;
      drop_to[h] = cycle;
    end
    drop_frames(4'b1111);
    if (core_reset) begin
      restore_heads(1, 8);
    end else begin
      send_list(1);
      enable_heads(4'b1111);
    end
    wait_checked_frames(4'b1111, 1, 40000);
    drain_and_check(phase);
  endtask

  task automatic test_bist();
    bit started;
    bit unused;
    bit bit_out;
    logic [31:0] code;
    logic [3:0] captured;
    logic [63:0] data;
    logic [63:0] pattern;
    logic [31:0] status;

    reset_all(1'b0);
    tap_start();

    // IDCODE after Test-Logic-Reset, Capture-IR, BYPASS for its code and others
    tap_read_idcode(code);
    if (code != IDCODE_VALUE)
      fail($sformatf("IDCODE after reset 0x%08h", code));
    for (int i = 0; i < 3; i++) begin
      logic [3:0] instruction;
      instruction = i == 0 ? IR_BYPASS : i == 1 ? 4'b0101 : 4'b0000;
      tap_instruction(instruction, captured);
      if (captured != 4'b0001)
        fail($sformatf("Capture-IR gives %04b", captured));
      pattern = {32'd0, random32()};
      tap_data(24, pattern, data);
      if (data[23:0] != {pattern[22:0], 1'b0})
        fail($sformatf("instruction %04b: 24 bits through BYPASS give 0x%06h for 0x%06h", instruction, data[23:0],
                       pattern[23:0]));
    end
    tap_instruction(IR_IDCODE, captured);
    tap_read_idcode(code);
    if (code != IDCODE_VALUE)
      fail($sformatf("IDCODE 0x%08h", code));

    // BYPASS loaded with a pause in Shift-IR
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_clock(i == 1 || i == 3, 1'b1, captured[i]);
      if (i == 1) begin
        tap_clock(1'b0, 1'b0, unused);
        tap_clock(1'b0, 1'b0, unused);
        tap_clock(1'b1, 1'b0, unused);
        tap_clock(1'b0, 1'b0, unused);
      end
    end
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    if (captured != 4'b0001)
      fail($sformatf("Capture-IR gives %04b in a shift with a pause", captured));
    pattern = {32'd0, random32()};
    tap_data(16, pattern, data);
    if (data[15:0] != {pattern[14:0], 1'b0})
      fail("BYPASS not selected after a shift with a pause");

    // Capture-DR straight to Exit1-DR leaves BYPASS as it was
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_data(16, pattern, data);
    if (data[15:0] != {pattern[14:0], 1'b0})
      fail("BYPASS lost after a Capture-DR without a shift");

    // Update-IR without a shift loads the captured 0001, which is IDCODE
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);

    // IDCODE read in two halves with a pause in between
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    for (int i = 0; i < 32; i++) begin
      tap_clock(i == 15 || i == 31, 1'b0, bit_out);
      code[i] = bit_out;
      if (i == 15) begin
        tap_clock(1'b0, 1'b0, unused);
        tap_clock(1'b0, 1'b0, unused);
        tap_clock(1'b1, 1'b0, unused);
        tap_clock(1'b0, 1'b0, unused);
      end
    end
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    if (code != IDCODE_VALUE)
      fail($sformatf("IDCODE 0x%08h after an Update-IR without a shift, read with a pause", code));

    // traffic, with streams that are in flight when the march drains the
    // distributor
    list_clear(1);
    list_box(1, 4'b1111, 3, 100, 300, 0, 5);
    list_box(1, 4'b1111, 9, 600, 700, 3, 7);
    list_stream_load(1, 8, 256, 0);
    list_close(1);
    list_draw(1);
    list_clear(2);
    for (int i = 0; i < 400; i++)
      list_word[2][i] = '0;
    list_length[2] = 400;
    setup_list(4'b1111, 1, 8, 2, 2, 32'h40000);
    clear_errors();
    for (int f = 0; f < 40; f++)
      for (int h = 0; h < 4; h++) begin
        lit_pair(h, f, 1, 800 + 8 * h);
        symbol_pair(h, f, 2, 150 + 10 * h);
      end
    start_display(4'b1111, 60, 8, 300);
    traffic_on = 1'b1;
    fork
      register_traffic();
    join_none

    // Full march under traffic, then a clean frame without a reset. The
    // march starts just after a start of frame, while every head's stream
    // for its next frame runs.
    wait_frame_line(0, 0, 0, 60000);
    note("march under traffic");
    fork
      send_words(2, 0, 300, 1'b0, 50, 200000);
    join_none
    start_march(started);
    if (!started)
      fail("no march after MBIST was loaded");

    // A held head sweeps and holds no bank, and it clears its own enable
    // only when the hold falls at the end of the exit.
    wait_cycles(200);
    reg_expect(REG_HEAD_STATUS, 32'h0000_1111, '1, "HEAD_STATUS in a march");
    for (int h = 0; h < heads; h++)
      reg_expect(head_address(h, CTRL), 32'd1, '1, $sformatf("head %0d CTRL in a march", h));
    wait_march_done(6000, 14'd0);
    wait_cycles(SWEEP_CYCLES + 200);
    reg_read32(REG_HEAD_STATUS, status);
    if (status != 32'd0)
      fail($sformatf("HEAD_STATUS 0x%08h after the march", status));
    reg_read32(REG_LIST_STATUS, status);
    if (status[0] != 1'b0)
      fail("bank 1 current after the march");
    link_active = 1'b0;
    after_march("march under traffic", 1'b0);

    // MBIST loaded again while it is the instruction, then a change of
    // instruction in the middle of that march
    note("MBIST loaded again");
    start_march(started);
    if (!started) begin
      fail("no march after MBIST was loaded a second time");
    end else begin
      wait_cycles(random_range(1000, 3000));
      bist_check_until = 0;
      tap_instruction(IR_IDCODE, captured);
      wait_cycles(400);
      reg_read32(REG_BIST_STATUS, status);
      if (status[15])
        fail("march still running after a change of instruction");
      after_march("change of instruction in a march", 1'b0);
    end
    tap_instruction(IR_IDCODE, captured);

    // trst_n alone in the middle of a march
    note("trst_n in a march");
    start_march(started);
    if (!started)
      fail("no march after MBIST was loaded");
    wait_cycles(random_range(500, 4000));
    trst_pulse(random_range(4, 8));
    tap_start();
    tap_read_idcode(code);
    if (code != IDCODE_VALUE)
      fail($sformatf("IDCODE 0x%08h after trst_n in a march", code));
    wait_cycles(400);
    reg_read32(REG_BIST_STATUS, status);
    if (status[15])
      fail("march still running after trst_n");
    if (started)
      after_march("trst_n in a march", 1'b0);

    // core reset alone in the middle of a march
    note("core reset in a march");
    start_march(started);
    if (!started)
      fail("no march after MBIST was loaded");
    wait_cycles(random_range(500, 4000));
    core_reset_pulse(random_range(4, 10));
    for (int h = 0; h < 4; h++)
      allow_any[h] = 1'b1;
    wait_cycles(40);
    reg_read32(REG_BIST_STATUS, status);
    if (status[15])
      fail("march running after the core reset");
    after_march("core reset in a march", 1'b1);

    traffic_on = 1'b0;
    for (int h = 0; h < 4; h++)
      drive_on[h] = 1'b0;

    // stuck bits in head 1's band SRAM 1 and in display-list bank 0
    tap_instruction(IR_IDCODE, captured);
    faulty_march(6, 41, 1'b1);
    tap_instruction(IR_IDCODE, captured);
    faulty_march(0, 17, 1'b0);
    drain_and_check("bist end");
  endtask

  //--------------------------------------------------------------------------
  // sync_restart: first frame from random SRAMs, sync faults and the next frame
  //--------------------------------------------------------------------------

  // Hold a head's tap at one pixel until it is reached, then read STATUS
  // and let the pixel go out at the given core_clk edge after the one that
  // takes the request into the core. The reg_clk edge that registers the
  // request must not meet a core_clk edge, or the count is off by one.
  task automatic held_status_read(input int head, input int frame, input int y, input int x, input int offset,
                                  output logic [31:0] data, output bit valid);
    int waited;
    bit clash;
    realtime taken;
    hold_frame[head] = frame;
    hold_y[head] = y;
    hold_x[head] = x;
    hold_release[head] = 64'h7FFF_FFFF_FFFF_FFFF;
    hold_reached[head] = 1'b0;
    waited = 0;
    while (!hold_reached[head] && waited < 40000) begin
      @(posedge core_clk);
      waited++;
    end
    next_tick();
    valid = hold_reached[head];
    if (!valid) begin
      fail($sformatf("bench: tap of head %0d never reached line %0d pixel %0d of frame %0d", head, y, x, frame));
      hold_release[head] = 0;
      data = '0;
      return;
    end
    clash = 1'b0;
    fork
      head_read(head, STATUS, data);
      begin
        @(posedge reg_req);
        @(posedge reg_clk);
        taken = $realtime;
        clash = core_rise == taken;
        @(posedge core_clk);
        clash = clash || $realtime == taken;
        hold_release[head] = cycle + longint'(offset);
      end
    join
    if (clash)
      valid = 1'b0;
  endtask

  // The line field counts up and clears at a sync fault at the same edge
  // after the pixel. The offset at which a read still sees a line end is
  // found on line ends, and a start of frame in the middle of a frame must
  // then show as line 0 at that offset.
  task automatic status_line_timing(input int head, input int fault_frame, input int fault_y, input int fault_x);
    logic [31:0] data;
    int low;
    int high;
    int middle;
    int y;
    bit valid;
    bit moved;

    low = 1;
    high = 48;
    y = 1;
    for (int probe = 0; probe < 2; probe++) begin
      middle = probe == 0 ? low : high;
      held_status_read(head, 0, y, LINE - 1, middle, data, valid);
      if (valid && (data[12:3] != 10'(y) + 10'd1) == (probe == 0))
        fail($sformatf("head %0d STATUS line %0d for a line end %0d cycles after the request, expected %0d", head,
                       data[12:3], middle, probe == 0 ? y + 1 : y));
      y++;
    end
    while (high - low > 1 && y < 12) begin
      middle = (low + high) / 2;
      held_status_read(head, 0, y, LINE - 1, middle, data, valid);
      if (valid) begin
        moved = data[12:3] == 10'(y) + 10'd1;
        if (!moved && data[12:3] != 10'(y))
          fail($sformatf("head %0d STATUS line %0d around the end of line %0d", head, data[12:3], y));
        if (moved)
          low = middle;
        else
          high = middle;
      end
      y++;
    end
    if (high - low > 1) begin
      fail("bench: no line end offset found for the STATUS timing");
      return;
    end
    note($sformatf("head %0d STATUS shows a line end at most %0d cycles after the request", head, low));

    held_status_read(head, fault_frame, fault_y, fault_x, low, data, valid);
    if (!valid)
      note("STATUS read at the sync fault met a core_clk edge, so it was not judged");
    else if (data[12:3] != 10'd0)
      fail($sformatf("head %0d STATUS line %0d at the edge at which a sync fault clears it, expected 0", head,
                     data[12:3]));
  endtask

  task automatic test_sync_restart();
    logic [31:0] data;
    int waited;

    reset_all(1'b0);
    list_clear(1);
    list_box(1, 4'b1111, 5, 100, 300, 0, 7);
    list_box(1, 4'b1111, 9, 400, 600, 8, 15);
    list_box(1, 4'b1111, 11, 0, 63, 8, 15);
    list_box(1, 4'b1111, 13, 700, 900, 0, 7);
    list_record(1, 4'b1111, 21, 450, 560, 8, 15, edge_word(1, 0, -450), edge_word(-1, 2, 500), '0);

    // The last span of symbol 30 and the first of symbol 25 cover the same
    // pixels of one word, and the second merge reads that word before the
    // first one's write has landed.
    list_box(1, 4'b1111, 30, 0, 71, 0, 3);
    list_box(1, 4'b1111, 25, 64, 71, 3, 6);

    // The list ends inside a record that would cover both bands, so the
    // distributor must drop it.
    list_cut_record(1, 4'b1111, 40, 0, LINE - 1, 0, 15, 3);
    list_draw(1);
    setup_list(4'b1111, 1, 16, 2, 2, 32'h40000);
    clear_errors();
    for (int f = 0; f < 6; f++)
      for (int h = 0; h < 4; h++) begin
        symbol_pair(h, f, 4, 150 + 4 * h);
        lit_pair(h, f, 12, 950);
      end
    clear_hooks();
    hook_kind[0] = HOOK_EARLY_SOF;
    hook_frame[0] = 1;
    hook_y[0] = 12;
    hook_x[0] = 0;
    hook_kind[1] = HOOK_EOL_EARLY;
    hook_frame[1] = 1;
    hook_y[1] = 5;
    hook_x[1] = 600;
    hook_kind[2] = HOOK_EOL_MISSING;
    hook_frame[2] = 1;
    hook_y[2] = 13;
    hook_kind[3] = HOOK_EARLY_SOF;
    hook_frame[3] = 1;
    hook_y[3] = 9;
    hook_x[3] = 700;
    start_display(4'b1111, 2, 8, 600);
    status_line_timing(0, 1, 12, 0);

    // A start of frame in the middle of a frame is not accepted, so the
    // counters keep the partial frame until the next start of frame.
    waited = 0;
    while (hook_kind[0] != HOOK_NONE && waited < 4 * 16 * (LINE + 8)) begin
      @(posedge core_clk);
      waited++;
    end
    next_tick();
    head_read(0, COUNT + 8'd5, data);
    if (hook_kind[0] != HOOK_NONE || frame_index[0] != 1 || drive_in_frame[0])
      fail("bench: head 0 counter read not between the early start of frame and the next frame");
    else if (data != 32'd2)
      fail($sformatf("head 0 COUNT[5] reads %0d after an early start of frame, expected 2", data));

    wait_display_done(4 * 16 * (LINE + 8) + 20000);
    drain_and_check("sync faults and restarts");
    for (int h = 0; h < 4; h++)
      if (hook_kind[h] != HOOK_NONE)
        fail($sformatf("bench: display fault of head %0d not made", h));
  endtask

  //--------------------------------------------------------------------------
  // band_overrun: the model's certain overrun, then the prefetch window
  //--------------------------------------------------------------------------

  // Wait until every head in mask has reached a line of a frame.
  task automatic wait_all_heads(input logic [3:0] mask, input int frame, input int line, input int limit);
    for (int h = 0; h < 4; h++)
      if (mask[h])
        wait_frame_line(h, frame, line, limit);
  endtask

  // The span width is not a port, so it is taken from SPAN_COUNT after a
  // fully covered record of 256 pixels on one line.
  task automatic measure_span_width(output int width);
    logic [31:0] spans;
    list_clear(1);
    list_box(1, 4'b0001, 1, 0, 255, 0, 0);
    list_close(1);
    list_draw(1);
    configure_head(0, 16, 2, 24'h000000, 2, 2, 0, 3, 1, 0);
    head_write(0, COLOR + 8'd1, {8'd0, plain_color(0, 1)});
    send_list(1);
    head_write(0, SPAN_COUNT, 32'd0);
    enable_heads(4'b0001);
    wait_cycles(SWEEP_CYCLES + 400);
    head_read(0, SPAN_COUNT, spans);
    head_write(0, CTRL, 32'd0);
    width = spans == 32'd32 ? 8 : spans == 32'd16 ? 16 : spans == 32'd8 ? 32 : 0;
    if (width == 0) begin
      fail($sformatf("%0d spans for 256 covered pixels fits no span width", spans));
      width = 16;
    end
    note($sformatf("span width %0d", width));
  endtask

  task automatic test_band_overrun();
    int stall [4];
    int width;
    int spans;
    int guess;
    int low;
    int high;
    bit certain;
    bit overrun_seen;
    bit fill_seen;

    model_mode = 1'b0;
    use_palette = 1'b0;
    for (int h = 0; h < 4; h++) begin
      expect_count[h] = dut_count[h];
      compare_count[h] = dut_count[h];
    end
    reset_all(1'b0);
    measure_span_width(width);

    // Band 2 of head 0 holds eight full-width records. Heads 1 to 3 hold
    // half the span width of them, about one band of spans at the stated
    // rate, then a last span on word 0 of line 16.
    list_clear(2);
    list_box(2, 4'b1111, 3, 200, 300, 0, 7);
    list_box(2, 4'b1111, 5, 400, 500, 8, 15);
    list_box(2, 4'b1111, 50, 600, 620, 18, 22);
    for (int i = 0; i < 8; i++)
      list_box(2, 4'b0001, 20 + i, 0, LINE - 1, 16, 23);
    for (int i = 0; i < width / 2; i++)
      list_box(2, 4'b1110, 30 + i, 0, LINE - 1, 16, 23);
    list_box(2, 4'b1110, 48, 0, 7, 16, 16);
    list_close(2);
    list_draw(2);
    setup_list(4'b1111, 2, 24, 2, 2, 32'h40000);
    clear_errors();
    for (int f = 0; f < 8; f++)
      for (int h = 0; h < 4; h++)
        symbol_pair(h, f, 20, 610);
    clear_hooks();

    // The comparator's last pixel of band 1 moves with a stall in line 15.
    // Eight full-width records need 65,536 pixels of fill in one band, more
    // than a band holds at 8 or 16 pixels a span, less at 32. The stall at
    // which band 2 of heads 1 to 3 just fills in time is first guessed from
    // the stated rate, one span in 32/15 cycles while pixels arrive, and then
    // narrowed by one frame each.
    certain = width < 32;
    spans = 8 * (LINE / width) * (width / 2) + 1 + 5 * (620 / width - 600 / width + 1);
    guess = (spans * 32) / 15 - 8 * (LINE + 16);
    low = guess > 600 ? guess - 600 : 0;
    high = guess + 600;
    for (int h = 0; h < 4; h++) begin
      stall_y[h] = 15;
      stall_x[h] = 960;
      stall[h] = h == 0 ? 0 : low + ((high - low) * h) / 4;
      stall_cycles[h][0] = stall[h];
      allow_overrun[h][2] = h != 0;
    end
    if (certain)
      push_control(0, OVERRUN, 12'd2, 0, 0);
    start_display(4'b1111, 4, 16, 16);

    // In frame 2 band 2 fills with as little time to spare as the search
    // allows, and surely in time on head 3. Frame 3 stops after its band 1,
    // which takes the half of frame 2's band 2 again, so that IDs left there
    // would show.
    overrun_seen = 1'b0;
    fill_seen = 1'b0;
    for (int f = 0; f < 2; f++) begin
      wait_all_heads(4'b1111, f, 18, 60000);
      allow_overrun[0][2] = 1'b1;
      for (int h = 1; h < 4; h++) begin
        if (overrun_frame[h][2] == f) begin
          overrun_seen = 1'b1;
          if (stall[h] > low)
            low = stall[h];
        end else begin
          fill_seen = 1'b1;
          if (stall[h] < high)
            high = stall[h];
        end
      end
      if (high < low)
        high = low;
      for (int h = 1; h < 4; h++) begin
        stall[h] = f == 0 ? low + ((high - low) * h) / 4 : low + ((high - low) * h) / 3;
        stall_cycles[h][f + 1] = stall[h];
      end
    end
    if (!overrun_seen)
      fail($sformatf("bench: the stall search from %0d cycles never saw band 2 overrun", guess));
    if (!fill_seen)
      fail($sformatf("bench: the stall search from %0d cycles never saw band 2 fill in time", guess));
    note($sformatf("band 2 overruns with a stall of %0d cycles and fills in time with %0d", low, high));
    for (int h = 0; h < 4; h++) begin
      hook_kind[h] = HOOK_STOP;
      hook_frame[h] = 3;
      hook_y[h] = 16;
      hook_x[h] = 0;
    end
    wait_display_done(4 * 24 * (LINE + 16) + 20000);
    drain_and_check("prefetch window");
  endtask

  //--------------------------------------------------------------------------
  // silent_head: a head without pixels never holds back the list
  //--------------------------------------------------------------------------

  task automatic silent_list(input int slot, input int number);
    list_clear(slot);
    list_box(slot, 4'b1111, 2, 50, 120, 0, 15);
    list_box(slot, 4'b1111, 10 + number, 200 + 100 * number, 260 + 100 * number, 2, 13);
    list_box(slot, 4'b1111, 30 + number, 900 - 20 * number, 940, 9, 12);
    list_close(slot);
    list_draw(slot);
  endtask

  // Spans that a head's span engine walks for one fill of every band of a
  // frame: each span of a record's box in the frame, for the records that
  // the head draws.
  function automatic int frame_spans(input int slot, input int head, input int lines, input int width);
    logic [63:0] header;
    int total;
    int x_min, x_max, y_min, y_max;
    total = 0;
    for (int start = 0; start + 4 <= list_length[slot] && start + 4 <= BANK_WORDS; start += 4) begin
      header = list_word[slot][start];
      x_min = int'(header[19:10]);
      x_max = int'(header[29:20]);
      y_min = int'(header[39:30]);
      y_max = int'(header[49:40]);
      if (y_max > lines - 1)
        y_max = lines - 1;
      if (header[head] && header[9:4] != 6'd0 && x_min <= x_max && y_min <= y_max)
        total += (y_max - y_min + 1) * (x_max / width - x_min / width + 1);
      if (header[63])
        break;
    end
    return total;
  endfunction

  // SPAN_COUNT of the heads in mask after the given number of fills of the
  // whole frame. The span width is whichever of 8, 16 and 32 fits every head.
  task automatic check_spans(input logic [3:0] mask, input int slot, input int lines, input int fills,
                             input string phase);
    logic [31:0] spans [4];
    bit fits;
    bit found;
    found = 1'b0;
    for (int h = 0; h < 4; h++)
      if (mask[h])
        head_read(h, SPAN_COUNT, spans[h]);
    for (int width = 8; width <= 32; width *= 2) begin
      fits = 1'b1;
      for (int h = 0; h < 4; h++)
        if (mask[h] && spans[h] != 32'(fills * frame_spans(slot, h, lines, width)))
          fits = 1'b0;
      found = found || fits;
    end
    if (!found)
      for (int h = 0; h < 4; h++)
        if (mask[h] && spans[h] != 32'(fills * frame_spans(slot, h, lines, 8)))
          fail($sformatf("%s: head %0d SPAN_COUNT %0d, expected %0d at a span width of 8", phase, h, spans[h],
                         fills * frame_spans(slot, h, lines, 8)));
  endtask

  // Heads 1 to 3 take streams that their own span engines hold back, are
  // restarted by sync faults and by commits while a stream is in flight, and
  // every record must reach each head of its mask once: the pixels are
  // checked and SPAN_COUNT counts the spans walked.
  task automatic distributor_streams();
    int delays [8];
    int first;
    int second;
    longint committed;

    // backpressure
    note("distributor streams under backpressure");
    for (int h = 1; h < 4; h++)
      head_write(h, CTRL, 32'd0);
    list_clear(1);
    list_stream_load(1, 16, LINE, 0);
    list_close(1);
    list_draw(1);
    list_clear(2);
    list_stream_load(2, 16, LINE, 1);
    list_close(2);
    list_draw(2);
    for (int h = 1; h < 4; h++) begin
      configure_head(h, 16, 2, 24'h000000, 2, 2, 0, 3, 1, 0);
      write_colors(h, 1, 0);
      head_write(h, SPAN_COUNT, 32'd0);
    end
    send_list(1);
    clear_errors();
    clear_hooks();
    for (int f = 0; f < 4; f++)
      for (int h = 1; h < 4; h++) begin
        symbol_pair(h, f, 9, 20 + 4 * h);
        lit_pair(h, f, 3, 990);
      end
    enable_heads(4'b1110);
    wait_heads_ready(4'b1110, 40000);
    start_display(4'b1110, 2, 8, 400);
    wait_display_done(3 * 16 * (LINE + 8) + 20000);
    wait_cycles(4000);
    drain_and_check_heads("streams under backpressure", 4'b1110);
    check_spans(4'b1110, 1, 16, 3, "streams under backpressure");

    // Sync faults in band 1, while band 0 of the next frame streams in
    // behind its wide record.
    note("sync restarts with a stream in flight");
    hook_kind[2] = HOOK_EOL_EARLY;
    hook_frame[2] = 0;
    hook_y[2] = 9;
    hook_x[2] = 300;
    hook_kind[3] = HOOK_EARLY_SOF;
    hook_frame[3] = 0;
    hook_y[3] = 9;
    hook_x[3] = 700;
    start_display(4'b1110, 2, 8, 400);
    wait_display_done(4 * 16 * (LINE + 8) + 20000);
    drain_and_check_heads("sync restarts with a stream in flight", 4'b1110);

    // Commits that restart the heads at set points of their band 0 stream.
    // The first commit of each pair starts a fresh stream, the second cuts
    // it, and the refill that follows must walk every span once.
    note("restarts with a stream in flight");
    for (int h = 1; h < 4; h++)
      head_write(h, CTRL, 32'd0);
    for (int h = 1; h < 4; h++) begin
      head_write(h, FRAME_LINES, 32'd8);
      display_lines[h] = 8;
    end
    enable_heads(4'b1110);
    delays = '{2, 19, 47, 110, 290, 700, 1400, 2100};
    for (int i = 0; i < 8; i++) begin
      first = i % 2 == 0 ? 2 : 1;
      second = 3 - first;
      send_list(first);
      committed = cycle;
      send_words(second, 0, list_length[second] - 1, 1'b0, 0, 4000);
      while (cycle < committed + longint'(SWEEP_CYCLES + delays[i]))
        @(posedge core_clk);
      next_tick();
      send_words(second, list_length[second] - 1, 1, 1'b1, 0, 4000);
      for (int h = 1; h < 4; h++)
        head_write(h, SPAN_COUNT, 32'd0);
      wait_heads_ready(4'b1110, 20000);
      check_spans(4'b1110, second, 8, 1, $sformatf("restart %0d cycles into a stream", delays[i]));
    end
    for (int h = 1; h < 4; h++)
      head_write(h, CTRL, 32'd0);
  endtask

  // The other runs draw at most 24 lines, so the band field of their tile
  // and overrun events never reaches bit 2. Heads 1 to 3 draw one frame of
  // 40 lines in the time that head 0 waits for its watchdog. Head 1 gets
  // eight full-width records in band 4, twice what a band's scanout leaves
  // the span engine, so band 4 overruns there and its lit pair is not
  // counted. On heads 2 and 3 the lit pair of band 4 raises a tile alarm.
  task automatic band_four_frame();
    note("a frame of 40 lines");
    list_clear(1);
    list_box(1, 4'b1110, 6, 200, 260, 2, 5);
    list_box(1, 4'b1100, 7, 500, 540, 33, 37);
    for (int i = 0; i < 8; i++)
      list_box(1, 4'b0010, 20 + i, 0, LINE - 1, 32, 39);
    list_close(1);
    list_draw(1);
    for (int h = 1; h < 4; h++) begin
      configure_head(h, 40, 2, 24'h000000, 2, 2, 0, 3, 1, 0);
      write_colors(h, 1, 0);
    end
    send_list(1);
    clear_errors();
    clear_hooks();
    for (int h = 1; h < 4; h++) begin
      symbol_pair(h, 0, 4, 220);
      lit_pair(h, 0, 9, 100 + 40 * h);
      lit_pair(h, 0, 35, 700 + 8 * h);
    end
    symbol_pair(2, 0, 34, 510);
    symbol_pair(3, 0, 36, 530);
    push_control(1, OVERRUN, 12'd4, 0, 0);
    enable_heads(4'b1110);
    wait_heads_ready(4'b1110, 20000);
    start_display(4'b1110, 1, 0, 100);
    wait_display_done(40 * LINE + 20000);
    drain_and_check_heads("a frame of 40 lines", 4'b1110);
    for (int h = 1; h < 4; h++)
      head_write(h, CTRL, 32'd0);
  endtask

  task automatic test_silent_head();
    int back;
    int period;
    int watchdog;
    logic [31:0] status;
    longint started;
    longint ended;

    watchdog = 2500;
    period = 16 * LINE + 300;
    reset_all(1'b0);

    // Head 0 keeps every register at its reset value, so its watchdog
    // expires 2^18 cycles after the enable, near the end of the run.
    for (int h = 1; h < 4; h++) begin
      configure_head(h, 16, 2, 24'h000000, 2, 2, 0, 3, 1, 0);
      head_write(h, COLOR + 8'd2, {6'd0, 2'd0, plain_color(h, 2)});
      for (int n = 0; n < 5; n++) begin
        head_write(h, COLOR + 8'(10 + n), {6'd0, 2'd0, plain_color(h, 10 + n)});
        head_write(h, COLOR + 8'(30 + n), {6'd0, 2'd0, plain_color(h, 30 + n)});
      end
    end
    silent_list(1, 0);
    send_list(1);
    clear_errors();
    for (int f = 0; f < 30; f++)
      for (int h = 1; h < 4; h++) begin
        symbol_pair(h, f, 3, 70 + 2 * h);
        lit_pair(h, f, 14, 700);
      end

    // head 0 enabled with its tap silent
    started = cycle;
    enable_heads(4'b1111);
    ended = cycle;
    push_control(0, SYNC, 12'd2, started + 64'h4_0000 - 8, ended + 64'h4_0000 + 64);
    wait_heads_ready(4'b1110, 30000);
    start_display(4'b1110, 30, 0, 300);
    wait_all_heads(4'b1110, 0, 1, 40000);
    for (int h = 1; h < 4; h++)
      head_write(h, WATCHDOG, 32'(watchdog));

    // the second list, committed in band 0
    silent_list(2, 1);
    wait_commit_window(12, 40000);
    send_list(2);
    reg_read32(REG_LIST_STATUS, status);
    if (!status[20])
      note("LIST_STATUS shows no wait for the heads right after a commit");
    wait_link_back(2 * period, back);
    if (back > period + 1000)
      fail($sformatf("list 2 reached every head %0d cycles after its commit", back));

    // the third, committed in vertical blanking while head 1's tap stops
    // inside the next frame
    hook_kind[1] = HOOK_STOP;
    hook_frame[1] = frame_index[1] + 1;
    hook_y[1] = 5;
    hook_x[1] = 300;
    hook_watchdog[1] = 1'b1;
    silent_list(3, 2);
    wait_blanking_window(4'b1110, 12, 40000);
    send_list(3);
    wait_link_back(watchdog + 2 * period, back);
    if (back > watchdog + period + 1000)
      fail($sformatf("list 3 reached every head %0d cycles after its commit", back));

    // the fourth in vertical blanking after the band 0 request, so the next
    // frame is still drawn from the third
    silent_list(4, 3);
    wait_blanking_window(4'b1100, 12, 40000);
    send_list(4);
    wait_link_back(2 * period, back);
    if (back > period + 1000)
      fail($sformatf("list 4 reached every head %0d cycles after its commit", back));

    // head 2 stops after this frame, and head 3 loses its next start of
    // frame and stops a few lines later
    drive_frames[2] = 1;
    watchdog_at_end[2] = 1'b1;
    hook_kind[3] = HOOK_NO_SOF;
    hook_frame[3] = frame_index[3] + 1;
    hook_watchdog[3] = 1'b1;
    drive_frames[3] = 2;
    wait_frame_line(3, frame_index[3] + 1, 3, 2 * period);
    drive_on[3] = 1'b0;
    wait_display_done(period);
    for (int h = 1; h < 4; h++)
      allow_watchdog[h] = 1'b1;
    wait_cycles(watchdog + 100);
    distributor_streams();
    band_four_frame();

    // head 0 still silent until its watchdog expires
    note("heads 1 to 3 done, head 0 waits for its watchdog");
    while (watchdog_seen[0] < ended && cycle < ended + 64'h4_0000 + 200)
      @(posedge core_clk);
    next_tick();
    if (watchdog_seen[0] < ended)
      fail("head 0 raised no watchdog alarm with WATCHDOG at its reset value");
    for (int h = 0; h < 4; h++)
      head_write(h, CTRL, 32'd0);
    drain_and_check("silent head");
  endtask

  //--------------------------------------------------------------------------
  // color_staging: color and class writes take effect with the next list
  //--------------------------------------------------------------------------

  task automatic same_list(input int slot, input int shift);
    list_clear(slot);
    list_box(slot, 4'b1111, 3, 100, 200, 0, 15);
    list_box(slot, 4'b1111, 5, 300, 400, 0, 15);
    list_box(slot, 4'b1111, 7, 500 + shift, 600 + shift, 2, 9);
    list_close(slot);
    list_draw(slot);
  endtask

  // ways to lose a frame
  localparam int LOSS_DISABLE = 0;
  localparam int LOSS_TOGGLE = 1;
  localparam int LOSS_SOF = 2;
  localparam int LOSS_EOL = 3;
  localparam int LOSS_WATCHDOG = 4;
  localparam int SHORT_WATCHDOG = 240;

  // One 16-pixel column a symbol over both bands. The extra records of the
  // second list stay inside their columns and only lengthen its band 0 stream.
  task automatic column_list(input int slot, input int extra);
    list_clear(slot);
    for (int s = 1; s < symbols; s++)
      list_box(slot, 4'b0001, s, 16 * (s - 1), 16 * (s - 1) + 15, 0, 15);
    for (int s = 1; s <= extra; s++)
      list_box(slot, 4'b0001, s, 16 * (s - 1), 16 * (s - 1) + 7, 2, 2);
    list_close(slot);
    list_draw(slot);
  endtask

  // Color set 0 is the plain one. The others flip bits of every channel,
  // which keeps the red of any two sets at least 32 apart, and move the class.
  function automatic logic [31:0] color_entry(input int head, input int symbol, input int set);
    if (set == 0)
      return {6'd0, 2'd0, plain_color(head, symbol)};
    return {6'd0, 2'(symbol + set), plain_color(head, symbol) ^ {8'(set << 5), 8'(set << 4), 8'(set << 3)}};
  endfunction

  task automatic stage_color_set(input int head, input int set);
    for (int s = 1; s < symbols; s++)
      head_write(head, COLOR + 8'(s), color_entry(head, s, set));
  endtask

  task automatic expect_live_set(input int head, input int set, input string phase);
    logic [31:0] data;
    logic [31:0] first_data;
    int first;
    int wrong;
    wrong = 0;
    first = 0;
    first_data = '0;
    for (int s = 1; s < symbols; s++) begin
      head_read(head, LIVE_COLOR + 8'(s), data);
      if (data != color_entry(head, s, set)) begin
        if (wrong == 0) begin
          first = s;
          first_data = data;
        end
        wrong++;
      end
    end
    if (wrong != 0)
      fail($sformatf("%s: %0d of 63 live colors of head %0d are not the staged set, COLOR[%0d] reads 0x%08h, %s",
                     phase, wrong, head, first, first_data,
                     $sformatf("expected 0x%08h", color_entry(head, first, set))));
  endtask

  task automatic wait_tap_pixel(input int head, input int frame, input int line, input int x, input int limit);
    int waited;
    waited = 0;
    while (!(frame_index[head] > frame || (frame_index[head] == frame && drive_in_frame[head] &&
             (drive_y[head] > line || (drive_y[head] == line && drive_x[head] >= x))))) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("head %0d did not reach frame %0d line %0d pixel %0d", head, frame, line, x));
        break;
      end
    end
    next_tick();
  endtask

  // The head loses its frame after its band 0 request from a new list and
  // before the end marker of that stream. It then holds no bank, so the
  // marker's new-list bit must still copy the staging table. The stream of
  // 123 records takes at least 984 cycles, since a head receives at most one
  // word every two cycles, and the loss comes about 250 cycles after the
  // request.
  task automatic lose_frame(input int way, input int set, input string phase);
    logic [31:0] old_entry;
    logic [31:0] loss_entry;
    int frame;
    int loss_x;
    int waited;
    longint expired;

    // new set staged in the blanking, list committed in band 0
    if (drive_in_frame[0])
      fail($sformatf("bench: %s starts inside a frame", phase));
    frame = frame_index[0] + 1;
    stage_color_set(0, set);
    wait_frame_line(0, frame, 0, 40000);
    wait_commit_window(list_length[2], 40000);
    send_list(2);
    if (frame_index[0] != frame || !drive_in_frame[0] || drive_y[0] >= 7)
      fail($sformatf("bench: %s: list not committed in band 0 of frame %0d", phase, frame));
    if (way == LOSS_WATCHDOG)
      head_write(0, WATCHDOG, 32'(SHORT_WATCHDOG));

    // still on the old list in band 0
    wait_frame_line(0, frame, 7, 20000);
    if (dl_ready)
      fail($sformatf("%s: dl_ready high at line 7, before head 0 asked for band 0", phase));
    head_read(0, LIVE_COLOR + 8'd1, old_entry);

    loss_x = way == LOSS_WATCHDOG ? 50 : 250;
    hook_frame[0] = frame;
    hook_y[0] = 8;
    hook_x[0] = loss_x;
    hook_watchdog[0] = 1'b0;
    if (way == LOSS_SOF)
      hook_kind[0] = HOOK_EARLY_SOF;
    else if (way == LOSS_EOL)
      hook_kind[0] = HOOK_EOL_EARLY;
    else if (way == LOSS_WATCHDOG) begin
      hook_kind[0] = HOOK_STOP;
      hook_watchdog[0] = 1'b1;
    end

    // band 0 request from the new list, then the loss
    wait_tap_pixel(0, frame, 8, loss_x - 10, 20000);
    if (!dl_ready)
      fail($sformatf("%s: head 0 has not moved to the new list at line 8 pixel %0d", phase, loss_x - 10));
    expired = watchdog_seen[0];
    if (way == LOSS_DISABLE || way == LOSS_TOGGLE) begin
      head_write(0, CTRL, 32'd0);
      drop_frames(4'b0001);

      // The disabled head takes the new colors with the marker.
      head_take_current(0, cycle);
      if (way == LOSS_TOGGLE)
        head_write(0, CTRL, 32'd1);
    end else begin
      waited = 0;
      while ((hook_kind[0] != HOOK_NONE || (way == LOSS_WATCHDOG && watchdog_seen[0] == expired)) &&
             waited < 4 * SHORT_WATCHDOG) begin
        @(posedge core_clk);
        waited++;
      end
      next_tick();
      if (hook_kind[0] != HOOK_NONE)
        fail($sformatf("bench: %s: display fault not made", phase));

      // The short watchdog would expire again in the sweep, so the reset
      // value goes back at once.
      if (way == LOSS_WATCHDOG) begin
        if (watchdog_seen[0] == expired)
          fail($sformatf("%s: no watchdog expiry within %0d cycles of the stop", phase, 4 * SHORT_WATCHDOG));
        expired = watchdog_seen[0];
        head_write(0, WATCHDOG, 32'h40000);
      end
    end

    // The copy must still be ahead here, or the case tests nothing.
    head_read(0, LIVE_COLOR + 8'd1, loss_entry);
    if (loss_entry != old_entry)
      fail($sformatf("%s: live COLOR[1] changed from 0x%08h to 0x%08h before the end marker was due", phase,
                     old_entry, loss_entry));

    // A dropping head takes a word every two cycles, so the marker is in by
    // now. The disabled head is then enabled again, as a user would.
    wait_cycles(4 * list_length[2]);
    if (way == LOSS_DISABLE)
      head_write(0, CTRL, 32'd1);
    expect_live_set(0, set, phase);
    if (way == LOSS_WATCHDOG) begin
      if (watchdog_seen[0] != expired)
        fail($sformatf("%s: the watchdog expired again after WATCHDOG was restored", phase));
      allow_watchdog[0] = 1'b0;
      start_display(4'b0001, 1, 0, 2000);
    end

    // the next frame in the new set
    wait_checked_frames(4'b0001, 1, 60000);
    drain_and_check(phase);
  endtask

  task automatic test_lost_frames();
    reset_all(1'b0);
    column_list(1, 0);
    column_list(2, 60);
    configure_head(0, 16, 2, 24'h000000, 0, 1, 1, 1, 1, 32'h40000);
    stage_color_set(0, 0);
    send_list(1);
    enable_heads(4'b0001);
    wait_heads_ready(4'b0001, 30000);
    clear_errors();
    clear_hooks();
    start_display(4'b0001, 64, 0, 2000);

    lose_frame(LOSS_DISABLE, 1, "frame lost to a disable");
    lose_frame(LOSS_TOGGLE, 2, "frame lost to a disable and enable");
    lose_frame(LOSS_SOF, 3, "frame lost to a start of frame");
    lose_frame(LOSS_EOL, 4, "frame lost to a misplaced end of line");
    lose_frame(LOSS_WATCHDOG, 5, "frame lost to the watchdog");
    wait_display_done(40000);
  endtask

  task automatic test_color_staging();
    reset_all(1'b0);
    same_list(1, 0);
    for (int h = 0; h < 4; h++) begin
      configure_head(h, 16, 2, 24'h000000, 2, 2, 0, 3, 1, 32'h40000);
      write_colors(h, 1, 0);
    end
    send_list(1);
    enable_heads(4'b0111);
    wait_heads_ready(4'b0111, 30000);
    clear_errors();
    for (int f = 0; f < 4; f++)
      for (int h = 0; h < 4; h++) begin
        symbol_pair(h, f, 4, 150);
        symbol_pair(h, f, 6, 550);
      end
    start_display(4'b0111, 4, 0, 300);

    // staged writes before the commit: a color and two classes
    wait_frame_line(0, 0, 1, 30000);
    for (int h = 0; h < 3; h++) begin
      head_write(h, COLOR + 8'd5, {6'd0, 2'd0, plain_color(h, 5) ^ 24'h405020});
      head_write(h, COLOR + 8'd3, {6'd0, 2'd1, plain_color(h, 3)});
      head_write(h, COLOR + 8'd7, {6'd0, 2'd3, plain_color(h, 7)});
    end
    head_write(3, COLOR + 8'd5, {6'd0, 2'd0, plain_color(3, 5) ^ 24'h204080});
    reg_expect(head_address(1, COLOR + 8'd5), {6'd0, 2'd0, plain_color(1, 5) ^ 24'h405020}, '1,
               "staged COLOR[5] after the write");
    reg_expect(head_address(1, LIVE_COLOR + 8'd5), {6'd0, 2'd0, plain_color(1, 5)}, '1,
               "live COLOR[5] before the next list");

    // list 2, committed in band 0 of frame 0, is drawn from frame 1, and the
    // disabled head 3 takes it at once
    same_list(2, 0);
    wait_commit_window(12, 40000);
    send_list(2);
    reg_expect(head_address(3, LIVE_COLOR + 8'd5), {6'd0, 2'd0, plain_color(3, 5) ^ 24'h204080}, '1,
               "live COLOR[5] of a disabled head after a commit");

    // writes after the commit, in band 0 and after the band 0 request
    head_write(0, COLOR + 8'd5, {6'd0, 2'd0, plain_color(0, 5) ^ 24'h102030});
    head_write(3, COLOR + 8'd5, {6'd0, 2'd0, plain_color(3, 5) ^ 24'h0C0C0C});
    wait_frame_line(0, 0, 10, 40000);
    for (int h = 0; h < 3; h++)
      head_write(h, COLOR + 8'd7, {6'd0, 2'd3, plain_color(h, 7) ^ 24'h300030});
    reg_expect(head_address(1, LIVE_COLOR + 8'd5), {6'd0, 2'd0, plain_color(1, 5)}, '1,
               "live COLOR[5] in the last band before the next list");
    reg_expect(head_address(3, LIVE_COLOR + 8'd5), {6'd0, 2'd0, plain_color(3, 5) ^ 24'h204080}, '1,
               "live COLOR[5] of a disabled head after a write without a commit");

    // frame 1 takes the whole staging table
    wait_frame_line(0, 1, 1, 40000);
    reg_expect(head_address(1, LIVE_COLOR + 8'd5), {6'd0, 2'd0, plain_color(1, 5) ^ 24'h405020}, '1,
               "live COLOR[5] in the first frame from the next list");
    reg_expect(head_address(1, LIVE_COLOR + 8'd3), {6'd0, 2'd1, plain_color(1, 3)}, '1,
               "live COLOR[3] in the first frame from the next list");
    reg_expect(head_address(0, LIVE_COLOR + 8'd5), {6'd0, 2'd0, plain_color(0, 5) ^ 24'h102030}, '1,
               "live COLOR[5] written after the commit");
    reg_expect(head_address(1, LIVE_COLOR + 8'd7), {6'd0, 2'd3, plain_color(1, 7) ^ 24'h300030}, '1,
               "live COLOR[7] written after the band 0 request");

    // frame 2 keeps the table, since it has no new list
    for (int h = 0; h < 3; h++)
      head_write(h, COLOR + 8'd3, {6'd0, 2'd0, plain_color(h, 3) ^ 24'h0A0B0C});
    wait_frame_line(0, 2, 1, 40000);
    reg_expect(head_address(1, LIVE_COLOR + 8'd3), {6'd0, 2'd1, plain_color(1, 3)}, '1,
               "live COLOR[3] in a frame without a new list");

    // list 3, committed in band 0 of frame 2 with symbol 7 moved, is drawn
    // from frame 3 with the writes made in frame 1
    same_list(3, 200);
    wait_commit_window(12, 40000);
    send_list(3);
    reg_expect(head_address(3, LIVE_COLOR + 8'd5), {6'd0, 2'd0, plain_color(3, 5) ^ 24'h0C0C0C}, '1,
               "live COLOR[5] of a disabled head after the next commit");
    wait_frame_line(0, 3, 1, 40000);
    reg_expect(head_address(1, LIVE_COLOR + 8'd3), {6'd0, 2'd0, plain_color(1, 3) ^ 24'h0A0B0C}, '1,
               "live COLOR[3] in the first frame from the third list");
    wait_display_done(40000);
    drain_and_check("color staging");
    test_lost_frames();
  endtask

  //--------------------------------------------------------------------------
  // restart_list: a restart with a stream open, band 0 overrun, a new list
  //--------------------------------------------------------------------------

  // The first list fills the bank. Its 122 one-line records in band 1 keep
  // that band's stream open long after a frame's last pixel, since their
  // spans wait for the half that the last pixel frees. The second list draws
  // other symbols in other places.
  task automatic restart_lists();
    list_clear(1);
    for (int k = 0; k < 6; k++)
      list_box(1, 4'b0001, 1 + k, 128 * k, 128 * k + 63, 0, 7);
    for (int i = 0; i < 122; i++)
      list_box(1, 4'b0001, 9, 64 * (i / 8), 64 * (i / 8) + 7, 8 + i % 8, 8 + i % 8);
    list_close(1);
    list_draw(1);
    list_clear(2);
    for (int k = 0; k < 3; k++)
      list_box(2, 4'b0001, 20 + k, 64 + 192 * k, 159 + 192 * k, 0, 15);
    list_close(2);
    list_draw(2);
  endtask

  task automatic test_restart_list();
    logic [31:0] data;
    int state;
    int first_event;

    reset_all(1'b0);
    restart_lists();
    configure_head(0, 16, 2, 24'h000000, 2, 2, 0, 3, 1, 32'h40000);
    write_colors(0, 1, 0);
    write_colors(0, 2, 0);
    send_list(1);
    enable_heads(4'b0001);
    wait_heads_ready(4'b0001, 30000);

    // band 1 of frame 1 checked against list 1, frame 2 against list 2
    clear_errors();
    clear_hooks();
    symbol_pair(0, 1, 11, 2);
    symbol_pair(0, 2, 3, 300);
    lit_pair(0, 2, 12, 1000);
    first_event = expect_count[0];
    start_display(4'b0001, 3, 8, 60000);

    // disable and enable in the blanking after frame 0
    wait_checked_frames(4'b0001, 1, 30000);
    head_write(0, CTRL, 32'd0);
    head_write(0, CTRL, 32'd1);

    // The start of frame goes out as soon as the head waits, while the old
    // stream still holds back its band 0 request. The head takes it, and
    // band 0 must overrun.
    wait_cycles(SWEEP_CYCLES - 64);
    state = 0;
    for (int poll = 0; poll < 16 && state != 2; poll++) begin
      reg_read32(REG_HEAD_STATUS, data);
      state = int'(data[1:0]);
    end
    if (state != 2)
      fail($sformatf("head 0 state %0d after its sweep, expected waiting", state));
    hstate[0] = 1;
    push_control(0, OVERRUN, 12'd0, cycle, cycle + 64);
    vblank[0] = 600;
    drive_gap[0] = 0;

    // list 2 committed in band 0 of frame 1
    wait_frame_line(0, 1, 5, 8000);
    if (overrun_frame[0][0] != 1)
      fail("band 0 of the first frame after the restart did not overrun, so the case tests nothing");
    wait_commit_window(list_length[2], 2000);
    send_list(2);
    if (frame_index[0] != 1 || drive_y[0] >= 6)
      fail("bench: list 2 not committed in band 0 of frame 1");

    // list 1's bank held until the band 0 request in the last band
    wait_frame_line(0, 1, 7, 4000);
    if (dl_ready)
      fail("dl_ready high at line 7 of frame 1, before head 0 asked for band 0");
    reg_expect(REG_LIST_STATUS, 32'h0010_2000, 32'h001F_F000, "LIST_STATUS at line 7 of frame 1");
    wait_tap_pixel(0, 1, 8, 400, 4000);
    if (!dl_ready)
      fail("dl_ready low at line 8 pixel 400 of frame 1, so head 0 has not moved to list 2");
    reg_expect(REG_LIST_STATUS, 32'h0000_2000, 32'h001F_F000, "LIST_STATUS in the last band of frame 1");

    // every error pair must have reached the reference
    wait_display_done(2 * 16 * (LINE + 8) + 4000);
    wait_cycles(LAG + 96);
    service(SERVICE_FLUSH, 0);
    if (expect_count[0] - first_event != 3)
      fail($sformatf("bench: %0d events expected from frames 1 and 2, not 3", expect_count[0] - first_event));
    drain_and_check("frame from the list committed after the restart");
  endtask

  //--------------------------------------------------------------------------
  // Main
  //--------------------------------------------------------------------------

  initial begin
    real core_phase;
    real reg_phase;
    real tck_phase;
    longint limit_ns;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fail_limit=%d", fail_limit));
    void'($value$plusargs("period_ns=%f", core_period));
    if (!$value$plusargs("case=%s", case_name))
      case_name = test_name;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    void'(random32());

    for (int h = 0; h < 4; h++) begin
      tap_rgb[h] = '0;
      drive_on[h] = 1'b0;
      wait_enable[h] = 1'b0;
      ring_write[h] = 0;
      ring_read[h] = 0;
      pending[h] = -1;
      dut_count[h] = 0;
      expect_count[h] = 0;
      compare_count[h] = 0;
      own_count[h] = 0;
      own_compare[h] = 0;
      control_count[h] = 0;
      control_pointer[h] = 0;
      watchdog_seen[h] = 0;
      overrun_seen_count[h] = 0;
      drop_from[h] = -1;
      drop_to[h] = -1;
      frame_index[h] = -1;
      frames_checked[h] = 0;
      display_lines[h] = 768;
      last_accept[h] = 0;
      ready_at[h] = 0;
      for (int b = 0; b < MAX_BANDS; b++)
        overrun_frame[h][b] = -1;
    end
    list_clear(0);
    list_draw(0);
    for (int s = 1; s < SLOTS; s++)
      list_clear(s);
    clear_errors();
    clear_hooks();
    reset_model();

    // resets asserted at power-up, before any clock edge, so that nothing
    // is judged from the random state
    #0.5;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;

    // clocks at non-harmonic phases
    core_phase = 1.0 + real'(random_range(0, 700)) / 100.0;
    reg_phase = 3.0 + real'(random_range(0, 3500)) / 100.0;
    tck_phase = 5.0 + real'(random_range(0, 4500)) / 100.0;
    fork
      run_core_clock(core_phase);
      run_reg_clock(reg_phase);
      run_tck(tck_phase);
    join_none

    // A frame of 768 lines takes about 6.8 ms.
    limit_ns = test_name == "full_frame" ? 8_000_000 : 4_000_000;
    fork
      begin
        #(real'(limit_ns));
        fail($sformatf("bench watchdog: run %s did not end within %0d ns", test_name, limit_ns));
        finish_run();
      end
    join_none

    tests_start = 1'b1;
  end

  // Each run has its own process, which keeps every generated function small.

  function automatic bit is_case_run();
    return test_name == "workload" || test_name == "band_overrun" || test_name == "tile_bands" ||
           test_name == "span_clip" || test_name == "random_errors" || test_name == "full_frame";
  endfunction

  initial begin : model_case_runs
    wait (tests_start);
    if (is_case_run()) begin
      tap_in_use = 1'b0;
      reg_clock_parks = 1'b1;
      // The taps may pause anywhere, so the random case also has gaps inside its lines.
      if (test_name == "random_errors")
        pixel_gaps = 5;
      run_case(case_name, test_name == "workload");
      if (test_name == "band_overrun")
        test_band_overrun();
      finish_run();
    end
  end

  initial begin : regs_run
    wait (tests_start);
    if (test_name == "regs") begin
      tap_clock_parks = 1'b1;
      test_regs();
      finish_run();
    end
  end

  initial begin : reset_alone_run
    wait (tests_start);
    if (test_name == "reset_alone") begin
      test_reset_alone();
      finish_run();
    end
  end

  initial begin : reset_min_run
    wait (tests_start);
    if (test_name == "reset_min") begin
      test_reset_min();
      finish_run();
    end
  end

  initial begin : bist_run
    wait (tests_start);
    if (test_name == "bist") begin
      tap_clock_parks = 1'b1;
      reg_clock_parks = 1'b1;
      test_bist();
      finish_run();
    end
  end

  initial begin : sync_restart_run
    wait (tests_start);
    if (test_name == "sync_restart") begin
      tap_in_use = 1'b0;
      reg_clock_parks = 1'b1;
      test_sync_restart();
      finish_run();
    end
  end

  initial begin : silent_head_run
    wait (tests_start);
    if (test_name == "silent_head") begin
      tap_in_use = 1'b0;
      reg_clock_parks = 1'b1;
      test_silent_head();
      finish_run();
    end
  end

  initial begin : color_staging_run
    wait (tests_start);
    if (test_name == "color_staging") begin
      tap_in_use = 1'b0;
      reg_clock_parks = 1'b1;
      test_color_staging();
      finish_run();
    end
  end

  initial begin : restart_list_run
    wait (tests_start);
    if (test_name == "restart_list") begin
      tap_in_use = 1'b0;
      reg_clock_parks = 1'b1;
      test_restart_list();
      finish_run();
    end
  end

  initial begin : unknown_run
    wait (tests_start);
    if (!is_case_run() && test_name != "regs" && test_name != "reset_alone" && test_name != "reset_min" &&
        test_name != "bist" && test_name != "sync_restart" && test_name != "silent_head" &&
        test_name != "color_staging" && test_name != "restart_list") begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  task automatic finish_run();
    finished = 1'b1;
    $display("bench: run %s ended at cycle %0d", test_name, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

endmodule
