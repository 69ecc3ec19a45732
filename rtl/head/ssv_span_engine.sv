// The span engine asks the distributor for the records of each band, sets
// each record up, walks its bounding box in aligned spans and hands one span
// at a time to the band port for a max-ID merge. Bands are filled in
// order, alternating between the two halves of the band buffer, and a band
// is finished once its end marker is in and its last span is granted.
module ssv_span_engine #(
    parameter int SPAN_WIDTH = 16,
    parameter int SLOT_BITS = 1
) (
    input  logic                    clk,
    input  logic                    rst_n,

    input  logic                    run,
    input  logic                    band_zero_open,
    input  logic                    frame_start,
    input  logic                    restart,
    input  logic                    abandon,
    input  logic                    abandon_half,
    input  logic [6:0]              band_last,
    output logic                    new_list,

    output logic                    band_req,
    output logic [6:0]              band_index,
    input  logic                    prim_valid,
    input  logic [63:0]             prim_data,
    input  logic                    prim_end,
    output logic                    prim_ready,

    output logic                    span_valid,
    output logic                    span_half,
    output logic [7:0]              span_addr,
    output logic [SLOT_BITS-1:0]    span_slot,
    output logic [SPAN_WIDTH-1:0]   span_mask,
    output logic [5:0]              span_symbol,
    input  logic                    span_grant,

    output logic                    band_done,
    output logic                    band_done_half,
    input  logic                    band_done_ack,
    input  logic                    fill_writable,
    output logic                    span_busy
);

    localparam int SPAN_BITS = $clog2(SPAN_WIDTH);
    localparam int ODD_COUNT = (SPAN_WIDTH == 32) ? 3 : 1;
    localparam int SUM_BITS = SPAN_BITS + 16;

    // Input registers
    // A word can still arrive in the cycle after prim_ready falls, because
    // prim_ready leaves a flop. ready_sent keeps the value that was on the port.
    logic        prim_valid_q;
    logic [63:0] prim_data_q;
    logic        prim_end_q;
    logic        ready_sent;
    logic        in_valid;
    logic        in_word;
    logic        in_marker;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prim_valid_q <= 1'b0;
            prim_end_q <= 1'b0;
            ready_sent <= 1'b0;
        end else begin
            prim_valid_q <= prim_valid;
            prim_end_q <= prim_end;
            ready_sent <= prim_ready;
        end
    end

    always_ff @(posedge clk) begin
        prim_data_q <= prim_data;
    end

    assign in_valid = prim_valid_q && ready_sent;
    assign in_word = in_valid && !prim_end_q;
    assign in_marker = in_valid && prim_end_q;

    // Band sequencing
    typedef enum logic [1:0] {
        IDLE,
        STREAM,
        FINISH
    } fill_t;

    fill_t      fill_state;
    fill_t      fill_state_next;
    logic       fill_half_q;
    logic [6:0] fill_band;
    logic       outstanding;
    logic       outstanding_next;
    logic       dropping;
    logic       dropping_next;
    logic       end_seen;
    logic       end_seen_next;
    logic       stop_band;
    logic       pipeline_empty;
    logic       request;
    logic       request_pending;
    logic       request_sent;

    logic                    first_band;
    logic                    zero_taken;
    logic                    setup_busy;
    logic [2:0]              setup_count;
    logic                    walker_active;
    logic                    b_valid;

    // A request waits one cycle in request_pending before it goes out, so
    // that a restart, which reaches us a cycle late, can still cancel it.
    assign stop_band = abandon && (abandon_half == fill_half_q) && (fill_state != FINISH);
    assign request = (fill_state == IDLE) && run && !outstanding && !restart && !stop_band
                  && ((fill_band != 7'd0) || first_band || (band_zero_open && !zero_taken));
    assign request_sent = request_pending && !restart;
    assign pipeline_empty = !setup_busy && !walker_active && !b_valid;

    always_comb begin
        fill_state_next = fill_state;
        outstanding_next = outstanding;
        dropping_next = dropping;
        end_seen_next = end_seen;

        if (in_marker) begin
            outstanding_next = 1'b0;
            dropping_next = 1'b0;
            if (!dropping && fill_state == STREAM) begin
                end_seen_next = 1'b1;
            end
        end

        if (request_sent) begin
            outstanding_next = 1'b1;
        end

        if (restart) begin
            fill_state_next = IDLE;
            dropping_next = outstanding_next;
            end_seen_next = 1'b0;
        end else if (stop_band) begin
            fill_state_next = FINISH;
            dropping_next = outstanding_next;
            end_seen_next = 1'b0;
        end else begin
            case (fill_state)
                IDLE: begin
                    if (request) begin
                        fill_state_next = STREAM;
                    end
                end
                STREAM: begin
                    if (end_seen && pipeline_empty) begin
                        fill_state_next = FINISH;
                    end
                end
                default: begin
                    if (band_done_ack) begin
                        fill_state_next = IDLE;
                        end_seen_next = 1'b0;
                    end
                end
            endcase
        end
    end

    // Band 0 requests
    // first_band lets the first band 0 after a restart go out without
    // band_zero_open. A frame that starts before that request has overrun
    // its band 0, so the start of frame clears first_band, and band 0 of the
    // next frame waits for band_zero_open like every later one.
    // With frames of one or two bands the fill can reach band 0 again in the
    // blanking before the frame that it has just filled; zero_taken keeps
    // that request back until the comparator has started the next frame.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_band <= 1'b1;
            zero_taken <= 1'b0;
        end else if (restart) begin
            first_band <= 1'b1;
            zero_taken <= 1'b0;
        end else if (request_sent && (fill_band == 7'd0)) begin
            first_band <= 1'b0;
            zero_taken <= !first_band;
        end else if (frame_start) begin
            first_band <= 1'b0;
            zero_taken <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_state <= IDLE;
            fill_half_q <= 1'b0;
            fill_band <= 7'd0;
            outstanding <= 1'b0;
            dropping <= 1'b0;
            end_seen <= 1'b0;
            request_pending <= 1'b0;
            band_req <= 1'b0;
            band_index <= 7'd0;
            new_list <= 1'b0;
        end else begin
            fill_state <= fill_state_next;
            outstanding <= outstanding_next;
            dropping <= dropping_next;
            end_seen <= end_seen_next;
            request_pending <= request;
            band_req <= request_sent;
            // The new-list bit of an end marker is passed on also in a
            // stream that the head drops, since no later marker carries it.
            new_list <= in_marker && prim_data_q[0];

            if (request_sent) begin
                band_index <= fill_band;
            end

            if (restart) begin
                fill_half_q <= 1'b0;
                fill_band <= 7'd0;
            end else if (fill_state == FINISH && band_done_ack) begin
                fill_half_q <= !fill_half_q;
                fill_band <= (fill_band >= band_last) ? 7'd0 : fill_band + 7'd1;
            end
        end
    end

    assign band_done = fill_state == FINISH;
    assign band_done_half = fill_half_q;

    // Flow control
    // The word taken on the port in this cycle is counted from prim_valid
    // itself, ahead of its boundary register. Counting prim_ready instead
    // would drop ready every other cycle while one slot is left.
    logic       ready_next;
    logic       port_taken;
    logic [2:0] words_held;

    assign port_taken = prim_valid && prim_ready;
    assign words_held = setup_count + {2'b00, in_word} + {2'b00, port_taken};
    assign ready_next = dropping_next
                     || (fill_state_next == STREAM && !end_seen_next && words_held < 3'd4);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prim_ready <= 1'b0;
        end else begin
            prim_ready <= ready_next && !restart && !stop_band;
        end
    end

    // Record setup
    logic                flush;
    logic                setup_valid;
    logic                take;
    logic                walker_free;
    logic [5:0]          record_symbol;
    logic [9:0]          record_x_min;
    logic [9:0]          record_x_max;
    logic [2:0]          record_line_first;
    logic [2:0]          record_line_last;
    logic [2:0][15:0]    record_a;
    logic [2:0][15:0]    record_b;
    logic [2:0][33:0]    record_e;

    assign flush = restart || stop_band;
    assign take = setup_valid && walker_free;

    ssv_span_setup #(
        .SPAN_WIDTH (SPAN_WIDTH)
    ) u_setup (
        .clk               (clk),
        .rst_n             (rst_n),
        .flush             (flush),
        .drop              (in_marker),
        .word_valid        (in_word && fill_state == STREAM && !dropping),
        .word_data         (prim_data_q),
        .band              (band_index),
        .word_count        (setup_count),
        .busy              (setup_busy),
        .record_valid      (setup_valid),
        .record_take       (take),
        .record_symbol     (record_symbol),
        .record_x_min      (record_x_min),
        .record_x_max      (record_x_max),
        .record_line_first (record_line_first),
        .record_line_last  (record_line_last),
        .record_a          (record_a),
        .record_b          (record_b),
        .record_e          (record_e)
    );

    // Span walk
    logic                                advance;
    logic [2:0][SUM_BITS-1:0]            walk_e;
    logic [2:0][15:0]                    walk_a;
    logic [2:0][ODD_COUNT-1:0][19:0]     walk_multiple;
    logic [SPAN_WIDTH-1:0]               walk_clip;
    logic [2:0]                          walk_line;
    logic [4:0]                          walk_word;
    logic [SLOT_BITS-1:0]                walk_slot;
    logic [5:0]                          walk_symbol;

    assign advance = !b_valid || span_grant;

    ssv_span_walk #(
        .SPAN_WIDTH (SPAN_WIDTH),
        .SLOT_BITS  (SLOT_BITS),
        .ODD_COUNT  (ODD_COUNT),
        .SUM_BITS   (SUM_BITS)
    ) u_walk (
        .clk             (clk),
        .rst_n           (rst_n),
        .flush           (flush),
        .load            (take),
        .load_symbol     (record_symbol),
        .load_x_min      (record_x_min),
        .load_x_max      (record_x_max),
        .load_line_first (record_line_first),
        .load_line_last  (record_line_last),
        .load_a          (record_a),
        .load_b          (record_b),
        .load_e          (record_e),
        .advance         (advance),
        .active          (walker_active),
        .free            (walker_free),
        .span_e          (walk_e),
        .span_a          (walk_a),
        .span_multiple   (walk_multiple),
        .span_clip       (walk_clip),
        .span_line       (walk_line),
        .span_word       (walk_word),
        .span_slot       (walk_slot),
        .span_symbol     (walk_symbol)
    );

    // Coverage
    logic [SPAN_WIDTH-1:0] coverage;

    ssv_span_eval #(
        .SPAN_WIDTH (SPAN_WIDTH),
        .ODD_COUNT  (ODD_COUNT),
        .SUM_BITS   (SUM_BITS)
    ) u_eval (
        .e        (walk_e),
        .a        (walk_a),
        .multiple (walk_multiple),
        .clip     (walk_clip),
        .coverage (coverage)
    );

    // Mask register
    // The coverage comes straight from the walker state, and the walker steps
    // only when this register is free or being granted.
    logic [7:0]              b_addr;
    logic [SLOT_BITS-1:0]    b_slot;
    logic [SPAN_WIDTH-1:0]   b_mask;
    logic [5:0]              b_symbol;

    always_ff @(posedge clk) begin
        if (advance) begin
            b_addr <= {walk_line, walk_word};
            b_slot <= walk_slot;
            b_mask <= coverage;
            b_symbol <= walk_symbol;
        end
    end

    // A record counts for SPAN_CYCLES from its first word in the buffer to
    // its last span here, while the half that it fills can be written.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b_valid <= 1'b0;
            span_busy <= 1'b0;
        end else begin
            if (flush) begin
                b_valid <= 1'b0;
            end else if (advance) begin
                b_valid <= walker_active;
            end
            span_busy <= (setup_busy || walker_active || b_valid) && fill_writable;
        end
    end

    assign span_valid = b_valid;
    assign span_half = fill_half_q;
    assign span_addr = b_addr;
    assign span_slot = b_slot;
    assign span_mask = b_mask;
    assign span_symbol = b_symbol;

endmodule
