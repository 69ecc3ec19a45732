// Span walker: steps through a record's bounding box inside the band, one
// aligned span per advance, left to right and line by line. The three edge
// functions are carried incrementally, adding SPAN_WIDTH*A along a line and
// B from line to line, so no multiplier is needed.
module ssv_span_walk #(
    parameter int SPAN_WIDTH = 16,
    parameter int SLOT_BITS = 1,
    parameter int ODD_COUNT = 1,
    parameter int SUM_BITS = 20
) (
    input  logic                                clk,
    input  logic                                rst_n,
    input  logic                                flush,

    input  logic                                load,
    input  logic [5:0]                          load_symbol,
    input  logic [9:0]                          load_x_min,
    input  logic [9:0]                          load_x_max,
    input  logic [2:0]                          load_line_first,
    input  logic [2:0]                          load_line_last,
    input  logic [2:0][15:0]                    load_a,
    input  logic [2:0][15:0]                    load_b,
    input  logic [2:0][33:0]                    load_e,

    input  logic                                advance,
    output logic                                active,
    output logic                                free,

    output logic [2:0][SUM_BITS-1:0]            span_e,
    output logic [2:0][15:0]                    span_a,
    output logic [2:0][ODD_COUNT-1:0][19:0]     span_multiple,
    output logic [SPAN_WIDTH-1:0]               span_clip,
    output logic [2:0]                          span_line,
    output logic [4:0]                          span_word,
    output logic [SLOT_BITS-1:0]                span_slot,
    output logic [5:0]                          span_symbol
);

    localparam int SPAN_BITS = $clog2(SPAN_WIDTH);

    logic [5:0]                      symbol;
    logic [9:0]                      x_span;
    logic [9:0]                      x_start;
    logic [SPAN_BITS-1:0]            x_min_low;
    logic [9:0]                      x_max;
    logic [2:0]                      line;
    logic [2:0]                      line_last;
    logic                            line_start;
    logic [2:0][33:0]                e_line;
    logic [2:0][33:0]                e_span;
    logic [2:0][15:0]                a;
    logic [2:0][15:0]                b;
    logic [2:0][ODD_COUNT-1:0][19:0] multiple;

    logic last_in_line;
    logic last_span;
    logic step;

    assign last_in_line = x_span[9:SPAN_BITS] == x_max[9:SPAN_BITS];
    assign last_span = last_in_line && (line == line_last);
    assign step = active && advance;
    assign free = !active || (step && last_span);

    // Odd multiples of A for the pixel evaluation
    logic [2:0][ODD_COUNT-1:0][19:0] load_multiple;

    for (genvar e = 0; e < 3; e++) begin : g_multiple
        logic [19:0] a_wide;

        assign a_wide = {{4{load_a[e][15]}}, load_a[e]};
        assign load_multiple[e][0] = a_wide + (a_wide <<< 1);

        if (ODD_COUNT > 1) begin : g_wide
            assign load_multiple[e][1] = a_wide + (a_wide <<< 2);
            assign load_multiple[e][2] = (a_wide <<< 3) - a_wide;
        end
    end

    // Edge step
    // One adder per edge: SPAN_WIDTH*A along the line, or B from the start
    // of this line to the start of the next.
    logic [2:0][33:0] e_next;

    for (genvar e = 0; e < 3; e++) begin : g_step
        assign e_next[e] = last_in_line ? e_line[e] + {{18{b[e][15]}}, b[e]}
                                        : e_span[e] + ({{18{a[e][15]}}, a[e]} <<< SPAN_BITS);
    end

    // Record and edge state
    always_ff @(posedge clk) begin
        if (load && free) begin
            symbol <= load_symbol;
            x_start <= {load_x_min[9:SPAN_BITS], {SPAN_BITS{1'b0}}};
            x_span <= {load_x_min[9:SPAN_BITS], {SPAN_BITS{1'b0}}};
            x_min_low <= load_x_min[SPAN_BITS-1:0];
            x_max <= load_x_max;
            line <= load_line_first;
            line_last <= load_line_last;
            line_start <= 1'b1;
            e_line <= load_e;
            e_span <= load_e;
            a <= load_a;
            b <= load_b;
            multiple <= load_multiple;
        end else if (step) begin
            for (int e = 0; e < 3; e++) begin
                if (last_in_line) begin
                    e_line[e] <= e_next[e];
                end
                e_span[e] <= e_next[e];
            end
            if (last_in_line) begin
                x_span <= x_start;
                line <= line + 3'd1;
                line_start <= 1'b1;
            end else begin
                x_span <= x_span + 10'(SPAN_WIDTH);
                line_start <= 1'b0;
            end
        end
    end

    // Spans start on a multiple of their width, so none may cross a word.
    logic [5:0] x_end_word;

    assign x_end_word = 6'(({1'b0, x_span} + 11'(SPAN_WIDTH - 1)) >> 5);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
        end else begin
            if (active) begin
                a_span_in_word : assert (x_span[SPAN_BITS-1:0] == '0 && x_end_word == {1'b0, x_span[9:5]});
            end

            if (flush) begin
                active <= 1'b0;
            end else if (load && free) begin
                active <= 1'b1;
            end else if (step && last_span) begin
                active <= 1'b0;
            end
        end
    end

    // Span outputs
    // E is clamped to SUM_BITS. The clamp keeps every covered-or-not
    // decision of the span, because SPAN_WIDTH*|A| stays below the clamp.
    logic [SPAN_BITS-1:0] clip_low;
    logic [SPAN_BITS-1:0] clip_high;

    for (genvar e = 0; e < 3; e++) begin : g_clamp
        logic in_range;

        assign in_range = &e_span[e][33:SUM_BITS-1] || ~|e_span[e][33:SUM_BITS-1];
        assign span_e[e] = in_range ? e_span[e][SUM_BITS-1:0] : {e_span[e][33], {(SUM_BITS - 1){~e_span[e][33]}}};
    end

    assign clip_low = line_start ? x_min_low : '0;
    assign clip_high = last_in_line ? x_max[SPAN_BITS-1:0] : '1;

    always_comb begin
        for (int i = 0; i < SPAN_WIDTH; i++) begin
            span_clip[i] = (SPAN_BITS'(i) >= clip_low) && (SPAN_BITS'(i) <= clip_high);
        end
    end

    assign span_a = a;
    assign span_multiple = multiple;
    assign span_line = line;
    assign span_word = x_span[9:5];
    assign span_slot = SLOT_BITS'(x_span[4:0] >> SPAN_BITS);
    assign span_symbol = symbol;

endmodule
