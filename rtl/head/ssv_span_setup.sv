// Record buffer and edge setup of the span engine.
// The four words of a record land in a buffer, so that the next record can
// arrive while the one before it is set up. A full buffer moves to the setup
// registers with its box clipped to the band, and E(x, y) at the first span of
// the first line is then formed for each edge by a bit-serial Horner sum over
// x and y with one adder, then C.
module ssv_span_setup #(
    parameter int SPAN_WIDTH = 16
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                flush,
    input  logic                drop,

    input  logic                word_valid,
    input  logic [63:0]         word_data,
    input  logic [6:0]          band,
    output logic [2:0]          word_count,
    output logic                busy,

    output logic                record_valid,
    input  logic                record_take,
    output logic [5:0]          record_symbol,
    output logic [9:0]          record_x_min,
    output logic [9:0]          record_x_max,
    output logic [2:0]          record_line_first,
    output logic [2:0]          record_line_last,
    output logic [2:0][15:0]    record_a,
    output logic [2:0][15:0]    record_b,
    output logic [2:0][33:0]    record_e
);

    localparam int SPAN_BITS = $clog2(SPAN_WIDTH);

    typedef enum logic [1:0] {
        IDLE,
        SUM,
        DONE
    } phase_t;

    phase_t phase;

    // Record buffer
    // An end marker drops a record that is still short of words.
    logic [5:0]       buffer_symbol;
    logic [9:0]       buffer_x_min;
    logic [9:0]       buffer_x_max;
    logic [9:0]       buffer_y_min;
    logic [9:0]       buffer_y_max;
    logic [2:0][15:0] buffer_a;
    logic [2:0][15:0] buffer_b;
    logic [2:0][31:0] buffer_c;
    logic             buffer_full;
    logic             load;

    assign buffer_full = word_count == 3'd4;
    assign load = buffer_full && (phase == IDLE);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_count <= 3'd0;
        end else begin
            if (word_valid) begin
                a_buffer_room : assert (!buffer_full);
            end

            if (flush || drop || load) begin
                word_count <= 3'd0;
            end else if (word_valid) begin
                word_count <= word_count + 3'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (word_valid) begin
            case (word_count)
                3'd0: begin
                    buffer_symbol <= word_data[9:4];
                    buffer_x_min <= word_data[19:10];
                    buffer_x_max <= word_data[29:20];
                    buffer_y_min <= word_data[39:30];
                    buffer_y_max <= word_data[49:40];
                end
                3'd1: begin
                    buffer_a[0] <= word_data[15:0];
                    buffer_b[0] <= word_data[31:16];
                    buffer_c[0] <= word_data[63:32];
                end
                3'd2: begin
                    buffer_a[1] <= word_data[15:0];
                    buffer_b[1] <= word_data[31:16];
                    buffer_c[1] <= word_data[63:32];
                end
                default: begin
                    buffer_a[2] <= word_data[15:0];
                    buffer_b[2] <= word_data[31:16];
                    buffer_c[2] <= word_data[63:32];
                end
            endcase
        end
    end

    // Band limits
    // A record that draws nothing in this band is dropped at the move.
    logic [9:0] band_first;
    logic [9:0] band_last;
    logic [9:0] y_first;
    logic [9:0] y_last;
    logic       empty;
    logic       start;

    assign band_first = {band, 3'b000};
    assign band_last = {band, 3'b111};
    assign y_first = (buffer_y_min < band_first) ? band_first : buffer_y_min;
    assign y_last = (buffer_y_max > band_last) ? band_last : buffer_y_max;
    assign empty = (buffer_symbol == 6'd0) || (buffer_x_min > buffer_x_max) || (y_first > y_last);
    assign start = load && !empty;

    // Setup registers
    logic [5:0]       symbol;
    logic [9:0]       x_min;
    logic [9:0]       x_max;
    logic [9:0]       y_min;
    logic [2:0]       line_last;
    logic [2:0][15:0] edge_a;
    logic [2:0][15:0] edge_b;
    logic [2:0][31:0] edge_c;
    logic [2:0][33:0] sum;

    always_ff @(posedge clk) begin
        if (start) begin
            symbol <= buffer_symbol;
            x_min <= buffer_x_min;
            x_max <= buffer_x_max;
            y_min <= y_first;
            line_last <= y_last[2:0];
            edge_a <= buffer_a;
            edge_b <= buffer_b;
            edge_c <= buffer_c;
        end
    end

    // Horner steps
    // Each bit of y and x, from bit 9 down, takes two cycles: the sum is
    // doubled and B added, then A added. A last cycle adds C. The span
    // start is x_min rounded down to the span width.
    logic [9:0] x_start;
    logic [3:0] bit_index;
    logic [3:0] bit_select;
    logic       add_a;
    logic       add_c;
    logic       operand_on;

    assign x_start = {x_min[9:SPAN_BITS], {SPAN_BITS{1'b0}}};
    assign add_c = bit_index == 4'd15;
    assign bit_select = add_c ? 4'd0 : bit_index;
    assign operand_on = add_a ? x_start[bit_select] : y_min[bit_select];

    for (genvar e = 0; e < 3; e++) begin : g_edge
        logic [33:0] addend;
        logic [33:0] base;
        logic [33:0] edge_sum;

        always_comb begin
            if (add_c) begin
                addend = {{2{edge_c[e][31]}}, edge_c[e]};
            end else if (!operand_on) begin
                addend = '0;
            end else if (add_a) begin
                addend = {{18{edge_a[e][15]}}, edge_a[e]};
            end else begin
                addend = {{18{edge_b[e][15]}}, edge_b[e]};
            end
        end

        assign base = (add_a || add_c) ? edge_sum : {edge_sum[32:0], 1'b0};

        always_ff @(posedge clk) begin
            if (start) begin
                edge_sum <= '0;
            end else if (phase == SUM) begin
                edge_sum <= base + addend;
            end
        end

        assign sum[e] = edge_sum;
    end

    // Phase control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= IDLE;
            bit_index <= 4'd9;
            add_a <= 1'b0;
        end else if (flush) begin
            phase <= IDLE;
        end else if (start) begin
            phase <= SUM;
            bit_index <= 4'd9;
            add_a <= 1'b0;
        end else begin
            case (phase)
                SUM: begin
                    add_a <= !add_a;
                    if (add_c) begin
                        phase <= DONE;
                    end else if (add_a) begin
                        bit_index <= bit_index - 4'd1;
                    end
                end
                DONE: begin
                    if (record_take) begin
                        phase <= IDLE;
                    end
                end
                default: ;
            endcase
        end
    end

    assign busy = (word_count != 3'd0) || (phase != IDLE);
    assign record_valid = phase == DONE;
    assign record_symbol = symbol;
    assign record_x_min = x_min;
    assign record_x_max = x_max;
    assign record_line_first = y_min[2:0];
    assign record_line_last = line_last;
    assign record_a = edge_a;
    assign record_b = edge_b;
    assign record_e = sum;

endmodule
