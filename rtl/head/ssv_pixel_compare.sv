// Pixel class against its reference color, one register stage
module ssv_pixel_compare (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        pixel_valid,
    input  logic [23:0] pixel_rgb,
    input  logic [5:0]  pixel_id,
    input  logic [9:0]  pixel_x,
    input  logic        pixel_first_line,
    input  logic [6:0]  pixel_band,
    input  logic        pixel_band_start,
    input  logic        pixel_frame_start,
    input  logic        pixel_overrun,
    input  logic [23:0] reference,
    input  logic [1:0]  reference_class,
    input  logic [7:0]  tolerance,

    output logic        out_valid,
    output logic        out_mismatch,
    output logic [5:0]  out_id,
    output logic [1:0]  out_class,
    output logic [9:0]  out_x,
    output logic        out_first_line,
    output logic [6:0]  out_band,
    output logic        out_band_start,
    output logic        out_frame_start
);

    logic [23:0] rgb;
    logic [23:0] color;
    logic        overrun;
    logic [2:0]  channel_far;

    // Lookup stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid       <= 1'b0;
            rgb             <= '0;
            color           <= '0;
            overrun         <= 1'b0;
            out_id          <= '0;
            out_class       <= '0;
            out_x           <= '0;
            out_first_line  <= 1'b0;
            out_band        <= '0;
            out_band_start  <= 1'b0;
            out_frame_start <= 1'b0;
        end else begin
            out_valid       <= pixel_valid;
            rgb             <= pixel_rgb;
            color           <= reference;
            overrun         <= pixel_overrun;
            out_id          <= pixel_id;
            out_class       <= reference_class;
            out_x           <= pixel_x;
            out_first_line  <= pixel_first_line;
            out_band        <= pixel_band;
            out_band_start  <= pixel_band_start;
            out_frame_start <= pixel_frame_start;
        end
    end

    // Channel distance against tolerance
    for (genvar c = 0; c < 3; c++) begin : g_channel
        logic [8:0] pixel_limit;
        logic [8:0] color_limit;

        assign pixel_limit = {1'b0, rgb[8*c +: 8]} + {1'b0, tolerance};
        assign color_limit = {1'b0, color[8*c +: 8]} + {1'b0, tolerance};
        assign channel_far[c] = {1'b0, rgb[8*c +: 8]} > color_limit || {1'b0, color[8*c +: 8]} > pixel_limit;
    end

    // A symbol pixel mismatches when it is far from its color, a background
    // pixel when it is lit. Pixels of an overrun band are taken as matching.
    assign out_mismatch = |channel_far && !overrun;

endmodule
