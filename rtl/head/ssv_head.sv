// Head partition, placed four times. The span engine rasterizes the records
// of each band into one half of the band buffer while the comparator reads
// and clears the other half as the pixel tap passes, and the pixel path
// checks every accepted pixel against its symbol's color and counts faults.
// Every port is registered at the boundary, mostly inside the unit that uses it.
module ssv_head #(
    parameter int SPAN_WIDTH = 8
) (
    input  logic        clk,
    input  logic        rst_n,

    output logic        band_req,
    output logic [6:0]  band_index,
    output logic        band_hold,
    input  logic        band_restart,

    input  logic        prim_valid,
    input  logic [63:0] prim_data,
    input  logic        prim_end,
    output logic        prim_ready,

    input  logic        cfg_req,
    input  logic        cfg_write,
    input  logic [7:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,

    input  logic        tap_valid,
    input  logic [23:0] tap_rgb,
    input  logic        tap_sof,
    input  logic        tap_eol,

    output logic        alarm_valid,
    output logic [1:0]  alarm_kind,
    output logic [11:0] alarm_info,

    input  logic        bist_hold,
    output logic        bist_idle,
    input  logic        bist_mode,
    input  logic        bist_req,
    input  logic        bist_write,
    input  logic [8:0]  bist_addr,
    input  logic        bist_data,
    input  logic        bist_check,
    input  logic        bist_clear,
    output logic [2:0]  bist_fail,

    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        test_mode,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [19:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [19:0] scan_out
);

    localparam int SLOT_BITS = (SPAN_WIDTH == 32) ? 1 : 5 - $clog2(SPAN_WIDTH);

    // Scan chains are stitched at scan insertion, which also drives scan_out.
    assign scan_out = '0;

    // Boundary registers
    logic        cfg_req_q;
    logic        cfg_write_q;
    logic [7:0]  cfg_addr_q;
    logic [31:0] cfg_wdata_q;
    logic        bist_hold_q;
    logic        bist_mode_q;
    logic        bist_req_q;
    logic        bist_write_q;
    logic [8:0]  bist_addr_q;
    logic        bist_data_q;
    logic        bist_check_q;
    logic        bist_clear_q;
    logic        port_idle;
    logic [2:0]  sram_fail;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_req_q <= 1'b0;
            bist_hold_q <= 1'b0;
            bist_mode_q <= 1'b0;
            bist_req_q <= 1'b0;
            bist_write_q <= 1'b0;
            bist_check_q <= 1'b0;
            bist_clear_q <= 1'b0;
            bist_idle <= 1'b0;
            bist_fail <= 3'b000;
        end else begin
            cfg_req_q <= cfg_req;
            bist_hold_q <= bist_hold;
            bist_mode_q <= bist_mode;
            bist_req_q <= bist_req;
            bist_write_q <= bist_write;
            bist_check_q <= bist_check;
            bist_clear_q <= bist_clear;
            bist_idle <= port_idle;
            bist_fail <= sram_fail;
        end
    end

    always_ff @(posedge clk) begin
        cfg_write_q <= cfg_write;
        cfg_addr_q <= cfg_addr;
        cfg_wdata_q <= cfg_wdata;
        bist_addr_q <= bist_addr;
        bist_data_q <= bist_data;
    end

    // Configuration window
    logic             enable;
    logic             enable_clear;
    logic [7:0]       tolerance;
    logic [23:0]      background;
    logic [7:0]       tile_threshold;
    logic [3:0][15:0] class_threshold;
    logic [23:0]      watchdog;
    logic [9:0]       frame_lines;
    logic [1:0]       state;
    logic [9:0]       line;
    logic             span_written;
    logic             span_busy;
    logic             entry_write;
    logic             entry_read;
    logic [1:0]       entry_space;
    logic [5:0]       entry_symbol;
    logic [25:0]      entry_wdata;
    logic             entry_ack;
    logic [25:0]      entry_rdata;

    ssv_head_regs u_regs (
        .clk             (clk),
        .rst_n           (rst_n),
        .cfg_req         (cfg_req_q),
        .cfg_write       (cfg_write_q),
        .cfg_addr        (cfg_addr_q),
        .cfg_wdata       (cfg_wdata_q),
        .cfg_ack         (cfg_ack),
        .cfg_rdata       (cfg_rdata),
        .enable_clear    (enable_clear),
        .enable          (enable),
        .tolerance       (tolerance),
        .background      (background),
        .tile_threshold  (tile_threshold),
        .class_threshold (class_threshold),
        .watchdog        (watchdog),
        .frame_lines     (frame_lines),
        .state           (state),
        .hold            (band_hold),
        .line            (line),
        .span_written    (span_written),
        .span_busy       (span_busy),
        .entry_write     (entry_write),
        .entry_read      (entry_read),
        .entry_space     (entry_space),
        .entry_symbol    (entry_symbol),
        .entry_wdata     (entry_wdata),
        .entry_ack       (entry_ack),
        .entry_rdata     (entry_rdata)
    );

    // Frame control
    logic        flush;
    logic        sweep_start;
    logic        sweep_cancel;
    logic        sweep_done;
    logic        band_run;
    logic        band_zero_open;
    logic        abandon;
    logic        abandon_half;
    logic        new_list;
    logic        word_start;
    logic [4:0]  word_pixel;
    logic [5:0]  fetch_id;
    logic        next_ready;
    logic        next_half;
    logic        pixel_valid;
    logic [23:0] pixel_rgb;
    logic [5:0]  pixel_id;
    logic [9:0]  pixel_x;
    logic        pixel_first_line;
    logic [6:0]  pixel_band;
    logic        pixel_band_start;
    logic        pixel_frame_start;
    logic        pixel_overrun;
    logic        event_overrun;
    logic [6:0]  event_band;
    logic        event_sync;
    logic [1:0]  event_cause;
    logic        table_copy;

    ssv_head_frame u_frame (
        .clk               (clk),
        .rst_n             (rst_n),
        .tap_valid         (tap_valid),
        .tap_rgb           (tap_rgb),
        .tap_sof           (tap_sof),
        .tap_eol           (tap_eol),
        .band_restart      (band_restart),
        .band_hold         (band_hold),
        .enable            (enable),
        .watchdog          (watchdog),
        .frame_lines       (frame_lines),
        .bist_hold         (bist_hold_q),
        .enable_clear      (enable_clear),
        .flush             (flush),
        .sweep_start       (sweep_start),
        .sweep_cancel      (sweep_cancel),
        .sweep_done        (sweep_done),
        .band_run          (band_run),
        .band_zero_open    (band_zero_open),
        .abandon           (abandon),
        .abandon_half      (abandon_half),
        .new_list          (new_list),
        .word_start        (word_start),
        .word_pixel        (word_pixel),
        .fetch_id          (fetch_id),
        .next_ready        (next_ready),
        .next_half         (next_half),
        .pixel_valid       (pixel_valid),
        .pixel_rgb         (pixel_rgb),
        .pixel_id          (pixel_id),
        .pixel_x           (pixel_x),
        .pixel_first_line  (pixel_first_line),
        .pixel_band        (pixel_band),
        .pixel_band_start  (pixel_band_start),
        .pixel_frame_start (pixel_frame_start),
        .pixel_overrun     (pixel_overrun),
        .event_overrun     (event_overrun),
        .event_band        (event_band),
        .event_sync        (event_sync),
        .event_cause       (event_cause),
        .table_copy        (table_copy),
        .state             (state),
        .line              (line)
    );

    // Span engine
    logic [6:0]              band_last;
    logic                    span_valid;
    logic                    span_half;
    logic [7:0]              span_addr;
    logic [SLOT_BITS-1:0]    span_slot;
    logic [SPAN_WIDTH-1:0]   span_mask;
    logic [5:0]              span_symbol;
    logic                    span_grant;
    logic                    band_done;
    logic                    band_done_half;
    logic                    band_done_ack;
    logic [1:0]              half_empty;

    assign band_last = frame_lines[9:3] - 7'd1;

    ssv_span_engine #(
        .SPAN_WIDTH (SPAN_WIDTH),
        .SLOT_BITS  (SLOT_BITS)
    ) u_span (
        .clk            (clk),
        .rst_n          (rst_n),
        .run            (band_run),
        .band_zero_open (band_zero_open),
        .frame_start    (pixel_valid && pixel_frame_start),
        .restart        (flush),
        .abandon        (abandon),
        .abandon_half   (abandon_half),
        .band_last      (band_last),
        .new_list       (new_list),
        .band_req       (band_req),
        .band_index     (band_index),
        .prim_valid     (prim_valid),
        .prim_data      (prim_data),
        .prim_end       (prim_end),
        .prim_ready     (prim_ready),
        .span_valid     (span_valid),
        .span_half      (span_half),
        .span_addr      (span_addr),
        .span_slot      (span_slot),
        .span_mask      (span_mask),
        .span_symbol    (span_symbol),
        .span_grant     (span_grant),
        .band_done      (band_done),
        .band_done_half (band_done_half),
        .band_done_ack  (band_done_ack),
        .fill_writable  (half_empty[span_half]),
        .span_busy      (span_busy)
    );

    // Band sweep
    logic       sweep_valid;
    logic [8:0] sweep_addr;
    logic       sweep_pending;

    ssv_band_sweep u_sweep (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (sweep_start),
        .cancel      (sweep_cancel),
        .hold        (bist_hold_q),
        .port_idle   (port_idle),
        .sweep_valid (sweep_valid),
        .sweep_addr  (sweep_addr),
        .pending     (sweep_pending),
        .done        (sweep_done)
    );

    // Band port
    logic             fetch_request;
    logic [8:0]       fetch_addr;
    logic             fetch_grant;
    logic             fetch_data_valid;
    logic             sram_req;
    logic             sram_write;
    logic [8:0]       sram_addr;
    logic [2:0][63:0] sram_wdata;
    logic [2:0][63:0] sram_wmask;
    logic [2:0][63:0] sram_rdata;

    ssv_band_port #(
        .SPAN_WIDTH (SPAN_WIDTH),
        .SLOT_BITS  (SLOT_BITS)
    ) u_port (
        .clk              (clk),
        .rst_n            (rst_n),
        .hold             (bist_hold_q || sweep_pending),
        .flush            (flush),
        .span_valid       (span_valid),
        .span_half        (span_half),
        .span_addr        (span_addr),
        .span_slot        (span_slot),
        .span_mask        (span_mask),
        .span_symbol      (span_symbol),
        .span_grant       (span_grant),
        .band_done        (band_done),
        .band_done_half   (band_done_half),
        .band_done_ack    (band_done_ack),
        .half_empty       (half_empty),
        .fetch_request    (fetch_request),
        .fetch_addr       (fetch_addr),
        .fetch_grant      (fetch_grant),
        .fetch_data_valid (fetch_data_valid),
        .sweep_valid      (sweep_valid),
        .sweep_addr       (sweep_addr),
        .idle             (port_idle),
        .span_written     (span_written),
        .sram_req         (sram_req),
        .sram_write       (sram_write),
        .sram_addr        (sram_addr),
        .sram_wdata       (sram_wdata),
        .sram_wmask       (sram_wmask),
        .sram_rdata       (sram_rdata)
    );

    // Comparator fetch
    ssv_band_fetch u_fetch (
        .clk              (clk),
        .rst_n            (rst_n),
        .flush            (flush),
        .run              (band_run),
        .fetch_request    (fetch_request),
        .fetch_addr       (fetch_addr),
        .fetch_grant      (fetch_grant),
        .fetch_data_valid (fetch_data_valid),
        .sram_rdata       (sram_rdata),
        .word_start       (word_start),
        .pixel            (word_pixel),
        .pixel_id         (fetch_id),
        .next_ready       (next_ready),
        .next_half        (next_half)
    );

    // Band SRAMs
    for (genvar j = 0; j < 3; j++) begin : g_band
        ssv_sram_512x64 u_sram (
            .clk        (clk),
            .rst_n      (rst_n),
            .req        (sram_req),
            .write      (sram_write),
            .addr       (sram_addr),
            .wdata      (sram_wdata[j]),
            .wmask      (sram_wmask[j]),
            .rdata      (sram_rdata[j]),
            .bist_mode  (bist_mode_q),
            .bist_req   (bist_req_q),
            .bist_write (bist_write_q),
            .bist_addr  (bist_addr_q),
            .bist_data  (bist_data_q),
            .bist_check (bist_check_q),
            .bist_clear (bist_clear_q),
            .bist_fail  (sram_fail[j])
        );
    end

    // Pixel path
    ssv_pixel_path u_pixel (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .pixel_valid       (pixel_valid),
        .pixel_rgb         (pixel_rgb),
        .pixel_id          (pixel_id),
        .pixel_x           (pixel_x),
        .pixel_first_line  (pixel_first_line),
        .pixel_band        (pixel_band),
        .pixel_band_start  (pixel_band_start),
        .pixel_frame_start (pixel_frame_start),
        .pixel_overrun     (pixel_overrun),
        .event_overrun     (event_overrun),
        .event_band        (event_band),
        .event_sync        (event_sync),
        .event_cause       (event_cause),
        .table_copy        (table_copy),
        .tolerance         (tolerance),
        .background        (background),
        .tile_threshold    (tile_threshold),
        .class_threshold   (class_threshold),
        .entry_write       (entry_write),
        .entry_read        (entry_read),
        .entry_space       (entry_space),
        .entry_symbol      (entry_symbol),
        .entry_wdata       (entry_wdata),
        .entry_ack         (entry_ack),
        .entry_rdata       (entry_rdata),
        .alarm_valid       (alarm_valid),
        .alarm_kind        (alarm_kind),
        .alarm_info        (alarm_info)
    );

endmodule
