// Color and class table of the 63 symbols. Register writes go to the staged
// table, and a copy loads every live entry from the staged one at once. The
// comparator looks up the live entry of the pixel's symbol, and ID 0 returns
// the background color.
module ssv_color_table (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        write,
    input  logic [5:0]  write_symbol,
    input  logic [25:0] write_data,
    input  logic        copy,

    input  logic [5:0]  lookup_symbol,
    input  logic [23:0] background,
    output logic [23:0] lookup_color,
    output logic [1:0]  lookup_class,

    input  logic        read,
    input  logic        read_live,
    input  logic [5:0]  read_symbol,
    output logic [25:0] read_data
);

    logic [63:0][25:0] staged;
    logic [63:0][25:0] live;
    logic [63:1]       staged_clk;
    logic              live_clk;

    assign staged[0] = '0;

    // Staged table, one gated clock per entry
    for (genvar s = 1; s < 64; s++) begin : g_staged
        logic [25:0] entry;

        ssv_clock_gate u_gate (
            .clk         (clk),
            .enable      (write && write_symbol == 6'(s)),
            .test_enable (scan_en),
            .gated_clk   (staged_clk[s])
        );

        always_ff @(posedge staged_clk[s] or negedge rst_n) begin
            if (!rst_n) begin
                entry <= '0;
            end else begin
                entry <= write_data;
            end
        end

        assign staged[s] = entry;
    end

    // Live table
    ssv_clock_gate u_live_gate (
        .clk         (clk),
        .enable      (copy),
        .test_enable (scan_en),
        .gated_clk   (live_clk)
    );

    assign live[0] = {2'b00, background};

    for (genvar s = 1; s < 64; s++) begin : g_live
        logic [25:0] entry;

        always_ff @(posedge live_clk or negedge rst_n) begin
            if (!rst_n) begin
                entry <= '0;
            end else begin
                entry <= staged[s];
            end
        end

        assign live[s] = entry;
    end

    assign {lookup_class, lookup_color} = live[lookup_symbol];

    // Register window read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= '0;
        end else if (read) begin
            read_data <= read_live ? live[read_symbol] : staged[read_symbol];
        end
    end

endmodule
