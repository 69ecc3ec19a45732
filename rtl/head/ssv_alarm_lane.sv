// Alarm lane of one head. Symbol and tile events go out in the cycle after
// they arrive. Sync and overrun events are kept pending until a cycle without
// a counter event, and a pending sync event goes out before an overrun.
module ssv_alarm_lane (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        symbol_event,
    input  logic [5:0]  symbol_id,
    input  logic        tile_event,
    input  logic [6:0]  tile_band,
    input  logic [4:0]  tile_column,
    input  logic        event_overrun,
    input  logic [6:0]  event_band,
    input  logic        event_sync,
    input  logic [1:0]  event_cause,

    output logic        alarm_valid,
    output logic [1:0]  alarm_kind,
    output logic [11:0] alarm_info
);

    localparam logic [1:0] KIND_SYMBOL  = 2'd0;
    localparam logic [1:0] KIND_TILE    = 2'd1;
    localparam logic [1:0] KIND_OVERRUN = 2'd2;
    localparam logic [1:0] KIND_SYNC    = 2'd3;

    logic       sync_pending;
    logic [1:0] sync_cause;
    logic       overrun_pending;
    logic [6:0] overrun_band;

    logic       lane_busy;
    logic       send_sync;
    logic       send_overrun;

    assign lane_busy    = symbol_event || tile_event;
    assign send_sync    = sync_pending && !lane_busy;
    assign send_overrun = overrun_pending && !sync_pending && !lane_busy;

    // Pending events, a newer one replacing a pending one of its kind
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_pending    <= 1'b0;
            sync_cause      <= '0;
            overrun_pending <= 1'b0;
            overrun_band    <= '0;
        end else begin
            if (event_sync) begin
                sync_pending <= 1'b1;
                sync_cause   <= event_cause;
            end else if (send_sync) begin
                sync_pending <= 1'b0;
            end

            if (event_overrun) begin
                overrun_pending <= 1'b1;
                overrun_band    <= event_band;
            end else if (send_overrun) begin
                overrun_pending <= 1'b0;
            end
        end
    end

    // Lane register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alarm_valid <= 1'b0;
            alarm_kind  <= '0;
            alarm_info  <= '0;
        end else if (symbol_event) begin
            alarm_valid <= 1'b1;
            alarm_kind  <= KIND_SYMBOL;
            alarm_info  <= {6'd0, symbol_id};
        end else if (tile_event) begin
            alarm_valid <= 1'b1;
            alarm_kind  <= KIND_TILE;
            alarm_info  <= {tile_band, tile_column};
        end else if (send_sync) begin
            alarm_valid <= 1'b1;
            alarm_kind  <= KIND_SYNC;
            alarm_info  <= {10'd0, sync_cause};
        end else if (send_overrun) begin
            alarm_valid <= 1'b1;
            alarm_kind  <= KIND_OVERRUN;
            alarm_info  <= {5'd0, overrun_band};
        end else begin
            alarm_valid <= 1'b0;
            alarm_kind  <= '0;
            alarm_info  <= '0;
        end
    end

endmodule
