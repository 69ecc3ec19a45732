// Bank of saturating event counters with one alarm flag each. A count reads
// its counter in the first stage, with a bypass from the second, and writes
// the incremented value in the second, so a run of counts on one counter adds
// every count. The counter that becomes equal to its threshold raises one
// event until the bank is cleared.
module ssv_counter_bank #(
    parameter int FIRST       = 1,
    parameter int LAST        = 63,
    parameter int WIDTH       = 16,
    parameter int INDEX_WIDTH = 6,
    parameter int INFO_WIDTH  = 6
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    input  logic                   count,
    input  logic [INDEX_WIDTH-1:0] index,
    input  logic [WIDTH-1:0]       threshold,
    input  logic [INFO_WIDTH-1:0]  info,
    input  logic                   clear,

    output logic                   event_valid,
    output logic [INFO_WIDTH-1:0]  event_info,

    input  logic [INDEX_WIDTH-1:0] read_index,
    output logic [WIDTH-1:0]       read_value
);

    localparam int ENTRIES = 2 ** INDEX_WIDTH;

    logic [ENTRIES-1:0][WIDTH-1:0] value;
    logic [ENTRIES-1:0]            flag;

    logic [WIDTH-1:0]              current;
    logic                          current_flag;

    logic                          update_valid;
    logic [INDEX_WIDTH-1:0]        update_index;
    logic [WIDTH-1:0]              update_value;
    logic                          update_flag;
    logic [WIDTH-1:0]              update_threshold;
    logic                          update_clear;

    logic                          saturated;
    logic [WIDTH-1:0]              next_value;
    logic                          next_flag;
    logic                          hit;

    // Read with bypass
    always_comb begin
        // A clear in the update stage lands at the end of this cycle, so the
        // count behind it must see zero whatever its index.
        if (update_clear) begin
            current      = '0;
            current_flag = 1'b0;
        end else if (update_valid && update_index == index) begin
            current      = next_value;
            current_flag = next_flag;
        end else begin
            current      = value[index];
            current_flag = flag[index];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_valid     <= 1'b0;
            update_index     <= '0;
            update_value     <= '0;
            update_flag      <= 1'b0;
            update_threshold <= '0;
            event_info       <= '0;
            update_clear     <= 1'b0;
        end else begin
            update_valid     <= count;
            update_index     <= index;
            update_value     <= current;
            update_flag      <= current_flag;
            update_threshold <= threshold;
            event_info       <= info;
            update_clear     <= clear;
        end
    end

    // Increment and threshold
    assign saturated   = &update_value;
    assign next_value  = saturated ? update_value : update_value + 1'b1;

    // A threshold of 0 never matches, because an incremented value is never 0.
    assign hit         = update_valid && !saturated && !update_flag && next_value == update_threshold;
    assign next_flag   = update_flag || hit;
    assign event_valid = hit;

    // Counters, one gated clock each
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
        if (e < FIRST || e > LAST) begin : g_unused
            assign value[e] = '0;
            assign flag[e]  = 1'b0;
        end else begin : g_counter
            logic             entry_clk;
            logic [WIDTH-1:0] entry_value;
            logic             entry_flag;

            ssv_clock_gate u_gate (
                .clk         (clk),
                .enable      (update_clear || (update_valid && update_index == INDEX_WIDTH'(e))),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always_ff @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    entry_value <= '0;
                    entry_flag  <= 1'b0;
                end else if (update_clear) begin
                    entry_value <= '0;
                    entry_flag  <= 1'b0;
                end else begin
                    entry_value <= next_value;
                    entry_flag  <= next_flag;
                end
            end

            assign value[e] = entry_value;
            assign flag[e]  = entry_flag;
        end
    end

    // Register window read
    // The read takes two cycles. Each group of eight counters is read into a
    // register of its own first, because the counters spread over the
    // partition and one wide mux across all of them does not close.
    localparam int GROUPS = ENTRIES / 8;

    logic [GROUPS-1:0][WIDTH-1:0] group_value;
    logic [INDEX_WIDTH-4:0]       group_select;

    for (genvar g = 0; g < GROUPS; g++) begin : g_read
        logic [WIDTH-1:0] selected;

        always_ff @(posedge clk) begin
            selected <= value[8 * g + int'(read_index[2:0])];
        end

        assign group_value[g] = selected;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_select <= '0;
            read_value <= '0;
        end else begin
            group_select <= read_index[INDEX_WIDTH-1:3];
            read_value <= group_value[group_select];
        end
    end

endmodule
