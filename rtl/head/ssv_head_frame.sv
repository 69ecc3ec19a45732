// Frame control of the head. It takes the pixel tap, tracks the frame, line
// and pixel position, accepts or ignores each pixel and hands accepted pixels
// with their symbol ID to the pixel path. It runs the head's states (disabled,
// sweep, waiting, in frame), raises sync and overrun events, runs the frame
// watchdog and restarts the band side after every fault, bank change or BIST.
module ssv_head_frame (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        tap_valid,
    input  logic [23:0] tap_rgb,
    input  logic        tap_sof,
    input  logic        tap_eol,
    input  logic        band_restart,
    output logic        band_hold,

    input  logic        enable,
    input  logic [23:0] watchdog,
    input  logic [9:0]  frame_lines,
    input  logic        bist_hold,
    output logic        enable_clear,

    output logic        flush,
    output logic        sweep_start,
    output logic        sweep_cancel,
    input  logic        sweep_done,
    output logic        band_run,
    output logic        band_zero_open,
    output logic        abandon,
    output logic        abandon_half,
    input  logic        new_list,

    output logic        word_start,
    output logic [4:0]  word_pixel,
    input  logic [5:0]  fetch_id,
    input  logic        next_ready,
    input  logic        next_half,

    output logic        pixel_valid,
    output logic [23:0] pixel_rgb,
    output logic [5:0]  pixel_id,
    output logic [9:0]  pixel_x,
    output logic        pixel_first_line,
    output logic [6:0]  pixel_band,
    output logic        pixel_band_start,
    output logic        pixel_frame_start,
    output logic        pixel_overrun,
    output logic        event_overrun,
    output logic [6:0]  event_band,
    output logic        event_sync,
    output logic [1:0]  event_cause,
    output logic        table_copy,

    output logic [1:0]  state,
    output logic [9:0]  line
);

    typedef enum logic [1:0] {
        DISABLED,
        SWEEP,
        WAITING,
        IN_FRAME
    } state_t;

    localparam logic [1:0] CAUSE_START = 2'd0;
    localparam logic [1:0] CAUSE_END = 2'd1;
    localparam logic [1:0] CAUSE_WATCHDOG = 2'd2;

    // Tap registers
    logic        tap_valid_q;
    logic [23:0] tap_rgb_q;
    logic        tap_sof_q;
    logic        tap_eol_q;
    logic        band_restart_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_valid_q <= 1'b0;
            tap_sof_q <= 1'b0;
            tap_eol_q <= 1'b0;
            band_restart_q <= 1'b0;
        end else begin
            tap_valid_q <= tap_valid;
            tap_sof_q <= tap_sof;
            tap_eol_q <= tap_eol;
            band_restart_q <= band_restart;
        end
    end

    always_ff @(posedge clk) begin
        tap_rgb_q <= tap_rgb;
    end

    // Enable and BIST edges
    // Every BIST exit, a stop before the collars switched too, ends with the
    // hold falling; the head then disables itself and sweeps. The enable that
    // falls after our own clear must not cancel the sweep that the exit started.
    logic enable_q;
    logic bist_hold_q;
    logic clear_sent;
    logic enable_rise;
    logic enable_fall;
    logic bist_exit;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q <= 1'b0;
            bist_hold_q <= 1'b0;
            enable_clear <= 1'b0;
            clear_sent <= 1'b0;
        end else begin
            enable_q <= enable;
            bist_hold_q <= bist_hold;
            enable_clear <= bist_exit;
            clear_sent <= enable_clear;
        end
    end

    assign enable_rise = enable && !enable_q;
    assign enable_fall = !enable && enable_q && !clear_sent;
    assign bist_exit = !bist_hold && bist_hold_q;

    // Position
    // The line and frame ends are kept decoded in flops. A line changes only
    // at its end, a whole line before the compare is used again.
    state_t     state_q;
    logic [9:0] x;
    logic       x_last;
    logic       line_last;
    logic       frame_done;
    logic       band_overrun;
    logic       line_end;
    logic       band_end;
    logic       frame_end;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_last <= 1'b0;
        end else begin
            line_last <= line == frame_lines - 10'd1;
        end
    end

    assign line_end = x_last;
    assign band_end = line_end && (line[2:0] == 3'd7);
    assign frame_end = line_end && line_last;

    // Pixel acceptance
    // After the last pixel of a frame only a start of frame is taken.
    // Other pixels there are ignored and do not feed the watchdog.
    logic in_frame;
    logic expect_start;
    logic start_accept;
    logic start_error;
    logic end_error;
    logic accept;
    logic watchdog_expired;
    logic sync_alarm;
    logic [1:0] sync_cause;

    assign in_frame = state_q == IN_FRAME;
    assign expect_start = (state_q == WAITING) || (in_frame && frame_done);
    assign start_accept = tap_valid_q && tap_sof_q && expect_start;
    assign start_error = tap_valid_q && tap_sof_q && in_frame && !frame_done;
    assign end_error = tap_valid_q && (tap_eol_q != line_end) && (start_accept || (in_frame && !frame_done && !tap_sof_q));
    assign accept = tap_valid_q && !end_error && (start_accept || (in_frame && !frame_done && !tap_sof_q));

    assign sync_alarm = start_error || end_error || watchdog_expired;
    assign sync_cause = start_error ? CAUSE_START : (end_error ? CAUSE_END : CAUSE_WATCHDOG);

    // Overrun check
    // Band 0 is checked when a start of frame is taken, every later band at
    // the last pixel of the band before it.
    logic check_band;
    logic overrun_now;
    logic [6:0] check_index;

    assign check_band = accept && (start_accept || (band_end && !frame_end));
    assign overrun_now = check_band && !next_ready;
    assign check_index = start_accept ? 7'd0 : line[9:3] + 7'd1;

    assign word_start = accept && (x[4:0] == 5'd0);
    assign word_pixel = x[4:0];

    // Frame watchdog
    logic [23:0] idle_cycles;

    assign watchdog_expired = (state_q != DISABLED) && (watchdog != 24'd0) && (idle_cycles == watchdog);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_cycles <= 24'd0;
        end else if (state_q == DISABLED || accept || watchdog_expired || !enable) begin
            idle_cycles <= 24'd0;
        end else begin
            idle_cycles <= idle_cycles + 24'd1;
        end
    end

    // Restart
    // The band side takes its flush from a flop one cycle later, because it
    // sits across the partition and fans out to every record register of the
    // span engine. It keeps running for that cycle, and the flush then
    // cancels whatever it started.
    logic restart;
    logic flush_now;

    assign restart = sync_alarm || (band_restart_q && enable) || enable_rise || bist_exit;
    assign flush_now = restart || enable_fall || bist_hold;
    assign sweep_start = restart;
    assign sweep_cancel = enable_fall;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush <= 1'b0;
        end else begin
            flush <= flush_now;
        end
    end

    // Head state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= SWEEP;
        end else if (enable_fall) begin
            state_q <= DISABLED;
        end else if (restart || bist_hold) begin
            state_q <= SWEEP;
        end else begin
            case (state_q)
                SWEEP: begin
                    if (sweep_done && enable) begin
                        state_q <= WAITING;
                    end else if (sweep_done) begin
                        state_q <= DISABLED;
                    end
                end
                WAITING: begin
                    if (start_accept && accept) begin
                        state_q <= IN_FRAME;
                    end
                end
                default: ;
            endcase
        end
    end

    assign band_run = state_q == WAITING || state_q == IN_FRAME;

    // Band 0 of the next frame
    // A head asks for band 0 of its next frame only while it scans the
    // frame's last band or the blanking after it, so that the bank it gets is
    // the one current then. The span engine asks for the first band 0 after a
    // restart without waiting for this, unless a frame has started before
    // that request, and for one band 0 in each frame.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            band_zero_open <= 1'b0;
        end else begin
            band_zero_open <= in_frame && !start_accept && (frame_done || (line[9:3] == frame_lines[9:3] - 7'd1));
        end
    end

    // Position counters
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x <= 10'd0;
            x_last <= 1'b0;
            line <= 10'd0;
            frame_done <= 1'b0;
            band_overrun <= 1'b0;
        end else if (flush_now || state_q != IN_FRAME && !accept) begin
            x <= 10'd0;
            x_last <= 1'b0;
            line <= 10'd0;
            frame_done <= 1'b0;
            band_overrun <= 1'b0;
        end else if (accept) begin
            frame_done <= frame_end;
            if (check_band) begin
                band_overrun <= overrun_now;
            end
            if (line_end) begin
                x <= 10'd0;
                x_last <= 1'b0;
                line <= frame_end ? 10'd0 : line + 10'd1;
            end else begin
                x <= x + 10'd1;
                x_last <= x == 10'd1022;
            end
        end
    end

    // Table copy
    // The live table takes the copy at the end of the cycle, so a copy that
    // goes out with the last pixel of a frame still leaves it the old colors.
    logic copy_pending;
    logic copy_now;

    assign copy_now = (copy_pending || new_list || band_restart_q)
                   && (!in_frame || frame_done || (accept && frame_end) || band_restart_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_pending <= 1'b0;
        end else if (copy_now) begin
            copy_pending <= 1'b0;
        end else if (new_list) begin
            copy_pending <= 1'b1;
        end
    end

    // Pixel path outputs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_valid <= 1'b0;
            pixel_frame_start <= 1'b0;
            pixel_band_start <= 1'b0;
            pixel_first_line <= 1'b0;
            pixel_overrun <= 1'b0;
            event_overrun <= 1'b0;
            event_band <= 7'd0;
            event_sync <= 1'b0;
            event_cause <= 2'd0;
            table_copy <= 1'b0;
            abandon <= 1'b0;
            abandon_half <= 1'b0;
            band_hold <= 1'b0;
            state <= 2'd0;
        end else begin
            pixel_valid <= accept;
            pixel_frame_start <= accept && start_accept;
            pixel_band_start <= accept && (x == 10'd0) && (line[2:0] == 3'd0);
            pixel_first_line <= line == 10'd0;
            pixel_overrun <= start_accept ? overrun_now : band_overrun;
            event_overrun <= overrun_now;
            event_band <= check_index;
            event_sync <= sync_alarm && (state_q != DISABLED);
            event_cause <= sync_cause;
            table_copy <= copy_now;
            abandon <= overrun_now;
            abandon_half <= next_half;
            band_hold <= state_q == IN_FRAME;
            state <= state_q;
        end
    end

    always_ff @(posedge clk) begin
        pixel_rgb <= tap_rgb_q;
        pixel_id <= fetch_id;
        pixel_x <= x;
        pixel_band <= line[9:3];
    end

endmodule
