// The head's pixel-side datapath. Each accepted pixel is compared with the live
// color of its symbol ID, or with the background for ID 0, and the mismatch
// passes an adjacency filter against its left, right and upper neighbors. A
// counted pixel goes to its symbol counter or tile counter, and a counter that
// reaches its threshold sends one event down the alarm lane, which also carries
// the frame control's overrun and sync events.
module ssv_pixel_path (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    // accepted pixels
    input  logic             pixel_valid,
    input  logic [23:0]      pixel_rgb,
    input  logic [5:0]       pixel_id,
    input  logic [9:0]       pixel_x,
    input  logic             pixel_first_line,
    input  logic [6:0]       pixel_band,
    input  logic             pixel_band_start,
    input  logic             pixel_frame_start,
    input  logic             pixel_overrun,

    // frame control events
    input  logic             event_overrun,
    input  logic [6:0]       event_band,
    input  logic             event_sync,
    input  logic [1:0]       event_cause,
    input  logic             table_copy,

    // configuration
    input  logic [7:0]       tolerance,
    input  logic [23:0]      background,
    input  logic [7:0]       tile_threshold,
    input  logic [3:0][15:0] class_threshold,

    // table and counter access
    input  logic             entry_write,
    input  logic             entry_read,
    input  logic [1:0]       entry_space,
    input  logic [5:0]       entry_symbol,
    input  logic [25:0]      entry_wdata,
    output logic             entry_ack,
    output logic [25:0]      entry_rdata,

    // alarm lane
    output logic             alarm_valid,
    output logic [1:0]       alarm_kind,
    output logic [11:0]      alarm_info
);

    localparam logic [1:0] SPACE_COUNT = 2'd2;
    localparam logic [1:0] SPACE_LIVE  = 2'd3;

    logic [23:0] reference;
    logic [1:0]  reference_class;
    logic [25:0] table_data;

    logic        compared_valid;
    logic        compared_mismatch;
    logic [5:0]  compared_id;
    logic [1:0]  compared_class;
    logic [9:0]  compared_x;
    logic        compared_first_line;
    logic [6:0]  compared_band;
    logic        compared_band_start;
    logic        compared_frame_start;

    logic        count_symbol;
    logic        count_tile;
    logic [5:0]  count_id;
    logic [1:0]  count_class;
    logic [4:0]  count_column;
    logic [6:0]  count_band;
    logic        clear_symbols;
    logic        clear_tiles;

    logic        symbol_event;
    logic [5:0]  symbol_event_id;
    logic [15:0] symbol_count;
    logic        tile_event;
    logic [11:0] tile_event_info;
    logic [7:0]  tile_count_unused;

    logic        access_read;
    logic [1:0]  access_space;
    logic [5:0]  access_symbol;
    logic        table_read;
    logic [1:0]  table_space;
    logic [5:0]  table_symbol;
    logic        read_count;

    // Color table
    ssv_color_table u_color_table (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .write         (entry_write),
        .write_symbol  (entry_symbol),
        .write_data    (entry_wdata),
        .copy          (table_copy),
        .lookup_symbol (pixel_id),
        .background    (background),
        .lookup_color  (reference),
        .lookup_class  (reference_class),
        .read          (table_read),
        .read_live     (table_space == SPACE_LIVE),
        .read_symbol   (table_symbol),
        .read_data     (table_data)
    );

    // Class and mismatch
    ssv_pixel_compare u_compare (
        .clk               (clk),
        .rst_n             (rst_n),
        .pixel_valid       (pixel_valid),
        .pixel_rgb         (pixel_rgb),
        .pixel_id          (pixel_id),
        .pixel_x           (pixel_x),
        .pixel_first_line  (pixel_first_line),
        .pixel_band        (pixel_band),
        .pixel_band_start  (pixel_band_start),
        .pixel_frame_start (pixel_frame_start),
        .pixel_overrun     (pixel_overrun),
        .reference         (reference),
        .reference_class   (reference_class),
        .tolerance         (tolerance),
        .out_valid         (compared_valid),
        .out_mismatch      (compared_mismatch),
        .out_id            (compared_id),
        .out_class         (compared_class),
        .out_x             (compared_x),
        .out_first_line    (compared_first_line),
        .out_band          (compared_band),
        .out_band_start    (compared_band_start),
        .out_frame_start   (compared_frame_start)
    );

    // Adjacency filter
    ssv_adjacency_filter u_filter (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .in_valid       (compared_valid),
        .in_mismatch    (compared_mismatch),
        .in_id          (compared_id),
        .in_class       (compared_class),
        .in_x           (compared_x),
        .in_first_line  (compared_first_line),
        .in_band        (compared_band),
        .in_band_start  (compared_band_start),
        .in_frame_start (compared_frame_start),
        .count_symbol   (count_symbol),
        .count_tile     (count_tile),
        .count_id       (count_id),
        .count_class    (count_class),
        .count_column   (count_column),
        .count_band     (count_band),
        .clear_symbols  (clear_symbols),
        .clear_tiles    (clear_tiles)
    );

    // Symbol counters
    ssv_counter_bank #(
        .FIRST       (1),
        .LAST        (63),
        .WIDTH       (16),
        .INDEX_WIDTH (6),
        .INFO_WIDTH  (6)
    ) u_symbol_counters (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .count       (count_symbol),
        .index       (count_id),
        .threshold   (class_threshold[count_class]),
        .info        (count_id),
        .clear       (clear_symbols),
        .event_valid (symbol_event),
        .event_info  (symbol_event_id),
        .read_index  (access_symbol),
        .read_value  (symbol_count)
    );

    // Tile counters
    ssv_counter_bank #(
        .FIRST       (0),
        .LAST        (31),
        .WIDTH       (8),
        .INDEX_WIDTH (5),
        .INFO_WIDTH  (12)
    ) u_tile_counters (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .count       (count_tile),
        .index       (count_column),
        .threshold   (tile_threshold),
        .info        ({count_band, count_column}),
        .clear       (clear_tiles),
        .event_valid (tile_event),
        .event_info  (tile_event_info),
        .read_index  (5'd0),
        .read_value  (tile_count_unused)
    );

    // Alarm lane
    ssv_alarm_lane u_alarm_lane (
        .clk           (clk),
        .rst_n         (rst_n),
        .symbol_event  (symbol_event),
        .symbol_id     (symbol_event_id),
        .tile_event    (tile_event),
        .tile_band     (tile_event_info[11:5]),
        .tile_column   (tile_event_info[4:0]),
        .event_overrun (event_overrun),
        .event_band    (event_band),
        .event_sync    (event_sync),
        .event_cause   (event_cause),
        .alarm_valid   (alarm_valid),
        .alarm_kind    (alarm_kind),
        .alarm_info    (alarm_info)
    );

    // Table and counter reads
    // The address is registered next to the tables before it fans out to every
    // entry, because it comes from the configuration window across the partition.
    // A counter read takes two cycles, so the table read starts a cycle later
    // from a second copy of the address and both end together.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_read   <= 1'b0;
            access_space  <= '0;
            access_symbol <= '0;
            table_read    <= 1'b0;
            table_space   <= '0;
            table_symbol  <= '0;
            entry_ack     <= 1'b0;
            read_count    <= 1'b0;
        end else begin
            access_read <= entry_read;
            if (entry_read) begin
                access_space  <= entry_space;
                access_symbol <= entry_symbol;
            end
            table_read <= access_read;
            if (access_read) begin
                table_space  <= access_space;
                table_symbol <= access_symbol;
            end
            entry_ack  <= table_read;
            read_count <= table_space == SPACE_COUNT;
        end
    end

    assign entry_rdata = read_count ? {10'd0, symbol_count} : table_data;

endmodule
