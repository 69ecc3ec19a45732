// Adjacency filter of the mismatch bits. Every pixel is registered with its
// own mismatch and that of the pixel above, read from a 1024-bit line register,
// and is then held until its right neighbor arrives. The held pixel is decided
// in the cycle in which the next pixel of its line arrives, or in the cycle
// after it is held when it is the last of its line.
module ssv_adjacency_filter (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,

    input  logic       in_valid,
    input  logic       in_mismatch,
    input  logic [5:0] in_id,
    input  logic [1:0] in_class,
    input  logic [9:0] in_x,
    input  logic       in_first_line,
    input  logic [6:0] in_band,
    input  logic       in_band_start,
    input  logic       in_frame_start,

    output logic       count_symbol,
    output logic       count_tile,
    output logic [5:0] count_id,
    output logic [1:0] count_class,
    output logic [4:0] count_column,
    output logic [6:0] count_band,
    output logic       clear_symbols,
    output logic       clear_tiles
);

    logic [1023:0] line_above;
    logic          line_clk;

    logic          new_valid;
    logic          new_mismatch;
    logic          new_above;
    logic [5:0]    new_id;
    logic [1:0]    new_class;
    logic [9:0]    new_x;
    logic [6:0]    new_band;
    logic          new_band_start;
    logic          new_frame_start;

    logic          held_valid;
    logic          held_mismatch;
    logic          held_above;
    logic          held_left;
    logic [5:0]    held_id;
    logic [1:0]    held_class;
    logic [9:0]    held_x;
    logic [6:0]    held_band;

    logic          held_last;
    logic          new_continues;
    logic          decide;
    logic          right;
    logic          counted;

    // Line register
    ssv_clock_gate u_line_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
            line_above <= '0;
        end else begin
            line_above <= {line_above[1022:0], in_mismatch};
        end
    end

    // Newest pixel
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            new_valid       <= 1'b0;
            new_mismatch    <= 1'b0;
            new_above       <= 1'b0;
            new_id          <= '0;
            new_class       <= '0;
            new_x           <= '0;
            new_band        <= '0;
            new_band_start  <= 1'b0;
            new_frame_start <= 1'b0;
        end else begin
            new_valid       <= in_valid;
            new_mismatch    <= in_mismatch;
            new_above       <= line_above[1023] && !in_first_line;
            new_id          <= in_id;
            new_class       <= in_class;
            new_x           <= in_x;
            new_band        <= in_band;
            new_band_start  <= in_band_start;
            new_frame_start <= in_frame_start;
        end
    end

    // Decision on the held pixel
    assign held_last     = &held_x;
    assign new_continues = new_valid && new_x != '0;
    assign decide        = held_valid && (held_last || new_continues);
    assign right         = new_continues && !held_last && new_mismatch;
    assign counted       = decide && held_mismatch && (held_left || right || held_above);

    assign count_symbol  = counted && held_id != '0;
    assign count_tile    = counted && held_id == '0;
    assign count_id      = held_id;
    assign count_class   = held_class;
    assign count_column  = held_x[9:5];
    assign count_band    = held_band;
    assign clear_symbols = new_valid && new_frame_start;
    assign clear_tiles   = new_valid && (new_band_start || new_frame_start);

    // A held pixel that is not the last of its line is dropped without a
    // decision when a new line starts, because its line was cut short.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid    <= 1'b0;
            held_mismatch <= 1'b0;
            held_above    <= 1'b0;
            held_left     <= 1'b0;
            held_id       <= '0;
            held_class    <= '0;
            held_x        <= '0;
            held_band     <= '0;
        end else if (new_valid) begin
            held_valid    <= 1'b1;
            held_mismatch <= new_mismatch;
            held_above    <= new_above;
            held_left     <= new_continues && held_valid && held_mismatch;
            held_id       <= new_id;
            held_class    <= new_class;
            held_x        <= new_x;
            held_band     <= new_band;
        end else if (decide) begin
            held_valid    <= 1'b0;
        end
    end

endmodule
