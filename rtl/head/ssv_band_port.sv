// Schedule of the single port of the band buffer. Every operation is a read
// in an even cycle and a write three cycles later, in an odd cycle, and two
// operations overlap. The comparator's read-and-clear comes first and the
// span engine takes every other read slot for its max-ID merge. The port
// also keeps the owner of each half of the buffer.
module ssv_band_port #(
    parameter int SPAN_WIDTH = 16,
    parameter int SLOT_BITS = 1
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    hold,
    input  logic                    flush,

    input  logic                    span_valid,
    input  logic                    span_half,
    input  logic [7:0]              span_addr,
    input  logic [SLOT_BITS-1:0]    span_slot,
    input  logic [SPAN_WIDTH-1:0]   span_mask,
    input  logic [5:0]              span_symbol,
    output logic                    span_grant,
    input  logic                    band_done,
    input  logic                    band_done_half,
    output logic                    band_done_ack,
    output logic [1:0]              half_empty,

    input  logic                    fetch_request,
    input  logic [8:0]              fetch_addr,
    output logic                    fetch_grant,
    output logic                    fetch_data_valid,

    input  logic                    sweep_valid,
    input  logic [8:0]              sweep_addr,
    output logic                    idle,
    output logic                    span_written,

    output logic                    sram_req,
    output logic                    sram_write,
    output logic [8:0]              sram_addr,
    output logic [2:0][63:0]        sram_wdata,
    output logic [2:0][63:0]        sram_wmask,
    input  logic [2:0][63:0]        sram_rdata
);

    typedef enum logic [1:0] {
        NONE,
        SPAN,
        CLEAR,
        SWEEP
    } kind_t;

    typedef enum logic [1:0] {
        EMPTY,
        FINISHED,
        READING
    } owner_t;

    // Slot phase
    logic odd;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            odd <= 1'b0;
        end else begin
            odd <= !odd;
        end
    end

    // Half owners
    owner_t [1:0] owner;
    logic         span_in_flight;
    kind_t        sram_kind;
    kind_t        s0_kind;
    kind_t        s1_kind;
    kind_t        s2_kind;

    assign span_in_flight = (s0_kind == SPAN) || (s1_kind == SPAN) || (s2_kind == SPAN);
    assign band_done_ack = band_done && !span_in_flight && !flush && owner[band_done_half] == EMPTY;

    // No span operation may touch a half once the comparator has read it,
    // and no comparator operation a half that the span engine owns.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            owner <= {EMPTY, EMPTY};
        end else begin
            if (sram_req) begin
                a_span_owns_half : assert (!(sram_kind == SPAN && owner[sram_addr[8]] != EMPTY));
                a_comparator_owns_half : assert (!(sram_kind == CLEAR && owner[sram_addr[8]] == EMPTY));
            end

            if (flush) begin
                owner <= {EMPTY, EMPTY};
            end else begin
                if (band_done_ack) begin
                    owner[band_done_half] <= FINISHED;
                end
                if (fetch_grant && owner[fetch_addr[8]] == FINISHED) begin
                    owner[fetch_addr[8]] <= READING;
                end
                if (sram_req && sram_write && sram_kind == CLEAR && sram_addr[7:0] == 8'hFF) begin
                    owner[sram_addr[8]] <= EMPTY;
                end
            end
        end
    end

    assign half_empty[0] = owner[0] == EMPTY;
    assign half_empty[1] = owner[1] == EMPTY;

    // Read slot arbitration
    logic slot_open;
    logic fetch_allowed;
    logic span_allowed;

    assign slot_open = odd && !hold && !flush && !sweep_valid;
    assign fetch_allowed = fetch_request && owner[fetch_addr[8]] != EMPTY;
    assign span_allowed = span_valid && owner[span_half] == EMPTY;
    assign fetch_grant = slot_open && fetch_allowed;
    assign span_grant = slot_open && !fetch_allowed && span_allowed;

    // Operation stages
    // s0 holds the operation whose read is on the port, s2 the one whose
    // read data is in the wrapper registers.
    logic [8:0]              s0_addr;
    logic [SLOT_BITS-1:0]    s0_slot;
    logic [SPAN_WIDTH-1:0]   s0_mask;
    logic [5:0]              s0_symbol;
    logic [8:0]              s1_addr;
    logic [SLOT_BITS-1:0]    s1_slot;
    logic [SPAN_WIDTH-1:0]   s1_mask;
    logic [5:0]              s1_symbol;
    logic [8:0]              s2_addr;
    logic [SLOT_BITS-1:0]    s2_slot;
    logic [SPAN_WIDTH-1:0]   s2_mask;
    logic [5:0]              s2_symbol;
    logic                    s2_forward;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s0_kind <= NONE;
            s1_kind <= NONE;
            s2_kind <= NONE;
            s2_forward <= 1'b0;
        end else begin
            if (flush) begin
                s0_kind <= NONE;
                s1_kind <= NONE;
                s2_kind <= NONE;
            end else begin
                if (fetch_grant) begin
                    s0_kind <= CLEAR;
                end else if (span_grant) begin
                    s0_kind <= SPAN;
                end else begin
                    s0_kind <= NONE;
                end
                s1_kind <= s0_kind;
                s2_kind <= s1_kind;
            end
            s2_forward <= (s1_kind == SPAN) && sram_req && sram_write && (sram_kind == SPAN) && (sram_addr == s1_addr);
        end
    end

    always_ff @(posedge clk) begin
        s0_addr <= fetch_grant ? fetch_addr : {span_half, span_addr};
        s0_slot <= span_slot;
        s0_mask <= span_mask;
        s0_symbol <= span_symbol;
        s1_addr <= s0_addr;
        s1_slot <= s0_slot;
        s1_mask <= s0_mask;
        s1_symbol <= s0_symbol;
        s2_addr <= s1_addr;
        s2_slot <= s1_slot;
        s2_mask <= s1_mask;
        s2_symbol <= s1_symbol;
    end

    assign fetch_data_valid = s2_kind == CLEAR;

    // Merge
    // Only the span's own pixels are taken from the read word. When the
    // operation before wrote the same word, its write has not landed yet and
    // the pixels it won are taken from the write register instead.
    logic [5:0]              sram_symbol;
    logic [31:0]             sram_update;
    logic [SPAN_WIDTH-1:0]   win;
    logic [31:0]             merge_update;

    always_comb begin
        for (int i = 0; i < SPAN_WIDTH; i++) begin
            logic [4:0] pixel;
            logic [5:0] old_id;

            pixel = 5'(int'(s2_slot) * SPAN_WIDTH + i);
            old_id = {sram_rdata[2][2 * pixel +: 2], sram_rdata[1][2 * pixel +: 2], sram_rdata[0][2 * pixel +: 2]};
            if (s2_forward && sram_update[pixel]) begin
                old_id = sram_symbol;
            end
            win[i] = s2_mask[i] && (s2_symbol > old_id);
        end
        for (int p = 0; p < 32; p++) begin
            merge_update[p] = (p / SPAN_WIDTH == int'(s2_slot)) && win[p % SPAN_WIDTH];
        end
    end

    // Port registers
    logic load_read;
    logic load_write;

    assign load_read = odd && !sweep_valid;
    assign load_write = !odd && !sweep_valid && (s2_kind != NONE) && !flush;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_req <= 1'b0;
            sram_write <= 1'b0;
            sram_kind <= NONE;
            span_written <= 1'b0;
        end else begin
            span_written <= load_write && (s2_kind == SPAN);
            if (sweep_valid) begin
                sram_req <= 1'b1;
                sram_write <= 1'b1;
                sram_kind <= SWEEP;
            end else if (load_read && fetch_grant) begin
                sram_req <= 1'b1;
                sram_write <= 1'b0;
                sram_kind <= CLEAR;
            end else if (load_read && span_grant) begin
                sram_req <= 1'b1;
                sram_write <= 1'b0;
                sram_kind <= SPAN;
            end else if (load_write) begin
                sram_req <= 1'b1;
                sram_write <= 1'b1;
                sram_kind <= s2_kind;
            end else begin
                sram_req <= 1'b0;
                sram_write <= 1'b0;
                sram_kind <= NONE;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (sweep_valid) begin
            sram_addr <= sweep_addr;
        end else if (load_read) begin
            sram_addr <= fetch_grant ? fetch_addr : {span_half, span_addr};
        end else if (load_write) begin
            sram_addr <= s2_addr;
        end
    end

    always_ff @(posedge clk) begin
        if (sweep_valid || (load_write && s2_kind == CLEAR)) begin
            sram_symbol <= 6'd0;
            sram_update <= '1;
        end else if (load_write) begin
            sram_symbol <= s2_symbol;
            sram_update <= merge_update;
        end
    end

    // Bit planes
    // SRAM j holds bits 2j+1:2j of each pixel's ID.
    logic [63:0] update_bits;

    always_comb begin
        for (int p = 0; p < 32; p++) begin
            update_bits[2 * p +: 2] = {2{sram_update[p]}};
        end
    end

    for (genvar j = 0; j < 3; j++) begin : g_plane
        assign sram_wdata[j] = {32{sram_symbol[2 * j +: 2]}};
        assign sram_wmask[j] = update_bits;
    end

    assign idle = !sram_req && (s0_kind == NONE) && (s1_kind == NONE) && (s2_kind == NONE) && !sweep_valid;

endmodule
