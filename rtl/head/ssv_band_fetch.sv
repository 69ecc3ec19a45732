// Comparator side of the band buffer. The words of the bands are read and
// cleared in order, one word ahead of the pixel position, into a buffer of
// the next word, which moves to the current word at the first pixel of each
// word. Only the current pixel's 6-bit ID leaves this unit.
module ssv_band_fetch (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              flush,
    input  logic              run,

    output logic              fetch_request,
    output logic [8:0]        fetch_addr,
    input  logic              fetch_grant,
    input  logic              fetch_data_valid,
    input  logic [2:0][63:0]  sram_rdata,

    input  logic              word_start,
    input  logic [4:0]        pixel,
    output logic [5:0]        pixel_id,
    output logic              next_ready,
    output logic              next_half
);

    // Word sequence
    // Sequence numbers run through both halves, the half being bit 8. The
    // current word starts one before word 0 of half 0.
    logic [8:0] current;
    logic [8:0] fetched;
    logic [8:0] ahead;
    logic [8:0] current_next;
    logic       outstanding;
    logic       next_valid;

    assign ahead = fetched - current;
    assign current_next = current + {8'd0, word_start};
    assign fetch_request = run && !outstanding && (ahead == 9'd0 || ahead == 9'd1 || ahead[8]);
    assign fetch_addr = fetched;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current <= 9'h1FF;
            fetched <= 9'h000;
            outstanding <= 1'b0;
            next_valid <= 1'b0;
        end else if (flush) begin
            current <= 9'h1FF;
            fetched <= 9'h000;
            outstanding <= 1'b0;
            next_valid <= 1'b0;
        end else begin
            current <= current_next;

            if (fetch_grant) begin
                fetched <= fetched + 9'd1;
                outstanding <= 1'b1;
            end else if (fetch_data_valid) begin
                outstanding <= 1'b0;
            end

            // Data of a word that is already current comes only after an
            // overrun, whose IDs are never used, so it is dropped.
            if (fetch_data_valid && outstanding && (fetched == current_next + 9'd2)) begin
                next_valid <= 1'b1;
            end else if (word_start) begin
                next_valid <= 1'b0;
            end
        end
    end

    assign next_ready = next_valid;
    assign next_half = current[8] ^ 1'b1;

    // Word buffers
    logic [2:0][63:0] current_word;
    logic [2:0][63:0] next_word;

    always_ff @(posedge clk) begin
        if (fetch_data_valid) begin
            next_word <= sram_rdata;
        end
        if (word_start) begin
            current_word <= next_word;
        end
    end

    // Unpack
    // The first pixel of a word is read from the next word, which moves
    // to the current word at the same edge.
    for (genvar j = 0; j < 3; j++) begin : g_plane
        assign pixel_id[2 * j +: 2] = (pixel == 5'd0) ? next_word[j][1:0] : current_word[j][2 * pixel +: 2];
    end

endmodule
