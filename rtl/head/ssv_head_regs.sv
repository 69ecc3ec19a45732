// Head configuration window. A request on the cfg port is decoded into the
// configuration registers, the status and span statistics, or an access to the
// color tables and symbol counters in the pixel path, and is acknowledged with
// one pulse when it has completed.
module ssv_head_regs (
    input  logic             clk,
    input  logic             rst_n,

    // register access
    input  logic             cfg_req,
    input  logic             cfg_write,
    input  logic [7:0]       cfg_addr,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [31:0]      cfg_wdata,
    // verilator lint_on UNUSEDSIGNAL
    output logic             cfg_ack,
    output logic [31:0]      cfg_rdata,

    // configuration
    input  logic             enable_clear,
    output logic             enable,
    output logic [7:0]       tolerance,
    output logic [23:0]      background,
    output logic [7:0]       tile_threshold,
    output logic [3:0][15:0] class_threshold,
    output logic [23:0]      watchdog,
    output logic [9:0]       frame_lines,

    // status and span statistics
    input  logic [1:0]       state,
    input  logic             hold,
    input  logic [9:0]       line,
    input  logic             span_written,
    input  logic             span_busy,

    // table and counter access
    output logic             entry_write,
    output logic             entry_read,
    output logic [1:0]       entry_space,
    output logic [5:0]       entry_symbol,
    output logic [25:0]      entry_wdata,
    input  logic             entry_ack,
    input  logic [25:0]      entry_rdata
);

    localparam logic [7:0] ADDRESS_CTRL           = 8'h00;
    localparam logic [7:0] ADDRESS_TOLERANCE      = 8'h01;
    localparam logic [7:0] ADDRESS_BACKGROUND     = 8'h02;
    localparam logic [7:0] ADDRESS_TILE_THRESHOLD = 8'h03;
    localparam logic [7:0] ADDRESS_CLASS_0        = 8'h04;
    localparam logic [7:0] ADDRESS_CLASS_1        = 8'h05;
    localparam logic [7:0] ADDRESS_CLASS_2        = 8'h06;
    localparam logic [7:0] ADDRESS_CLASS_3        = 8'h07;
    localparam logic [7:0] ADDRESS_WATCHDOG       = 8'h08;
    localparam logic [7:0] ADDRESS_FRAME_LINES    = 8'h09;
    localparam logic [7:0] ADDRESS_STATUS         = 8'h0A;
    localparam logic [7:0] ADDRESS_SPAN_COUNT     = 8'h0B;
    localparam logic [7:0] ADDRESS_SPAN_CYCLES    = 8'h0C;

    localparam logic [1:0] SPACE_STAGED = 2'd1;

    logic        access_valid;
    logic        access_write;
    logic [7:0]  access_address;
    logic [25:0] access_data;
    logic        access_table_read;
    logic        write_strobe;

    logic [31:0] span_count;
    logic [31:0] span_cycles;
    logic [31:0] register_data;

    // Request capture
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_valid   <= 1'b0;
            access_write   <= 1'b0;
            access_address <= '0;
            access_data    <= '0;
            entry_write    <= 1'b0;
            entry_read     <= 1'b0;
        end else begin
            access_valid <= cfg_req;
            entry_write  <= cfg_req && cfg_write && cfg_addr[7:6] == SPACE_STAGED && cfg_addr[5:0] != '0;
            entry_read   <= cfg_req && !cfg_write && cfg_addr[7:6] != '0 && cfg_addr[5:0] != '0;
            if (cfg_req) begin
                access_write   <= cfg_write;
                access_address <= cfg_addr;
                access_data    <= cfg_wdata[25:0];
            end
        end
    end

    assign access_table_read = !access_write && access_address[7:6] != '0 && access_address[5:0] != '0;
    assign write_strobe      = access_valid && access_write;

    assign entry_space  = access_address[7:6];
    assign entry_symbol = access_address[5:0];
    assign entry_wdata  = access_data;

    // Configuration registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable          <= 1'b0;
            tolerance       <= '0;
            background      <= '0;
            tile_threshold  <= '0;
            class_threshold <= '0;
            watchdog        <= 24'h040000;
            frame_lines     <= 10'd768;
        end else begin
            // The clear after memory BIST wins over a write of CTRL in the same
            // cycle, so that the head always comes out of BIST disabled.
            if (enable_clear) begin
                enable <= 1'b0;
            end else if (write_strobe && access_address == ADDRESS_CTRL) begin
                enable <= access_data[0];
            end

            if (write_strobe) begin
                case (access_address)
                    ADDRESS_TOLERANCE:      tolerance          <= access_data[7:0];
                    ADDRESS_BACKGROUND:     background         <= access_data[23:0];
                    ADDRESS_TILE_THRESHOLD: tile_threshold     <= access_data[7:0];
                    ADDRESS_CLASS_0:        class_threshold[0] <= access_data[15:0];
                    ADDRESS_CLASS_1:        class_threshold[1] <= access_data[15:0];
                    ADDRESS_CLASS_2:        class_threshold[2] <= access_data[15:0];
                    ADDRESS_CLASS_3:        class_threshold[3] <= access_data[15:0];
                    ADDRESS_WATCHDOG:       watchdog           <= access_data[23:0];
                    ADDRESS_FRAME_LINES:    frame_lines        <= access_data[9:0];
                    default: ;
                endcase
            end
        end
    end

    // Span statistics
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            span_count  <= '0;
            span_cycles <= '0;
        end else begin
            if (write_strobe && access_address == ADDRESS_SPAN_COUNT) begin
                span_count <= '0;
            end else if (span_written && !(&span_count)) begin
                span_count <= span_count + 1'b1;
            end

            if (write_strobe && access_address == ADDRESS_SPAN_CYCLES) begin
                span_cycles <= '0;
            end else if (span_busy && !(&span_cycles)) begin
                span_cycles <= span_cycles + 1'b1;
            end
        end
    end

    // Read data
    always_comb begin
        case (access_address)
            ADDRESS_CTRL:           register_data = {31'd0, enable};
            ADDRESS_TOLERANCE:      register_data = {24'd0, tolerance};
            ADDRESS_BACKGROUND:     register_data = {8'd0, background};
            ADDRESS_TILE_THRESHOLD: register_data = {24'd0, tile_threshold};
            ADDRESS_CLASS_0:        register_data = {16'd0, class_threshold[0]};
            ADDRESS_CLASS_1:        register_data = {16'd0, class_threshold[1]};
            ADDRESS_CLASS_2:        register_data = {16'd0, class_threshold[2]};
            ADDRESS_CLASS_3:        register_data = {16'd0, class_threshold[3]};
            ADDRESS_WATCHDOG:       register_data = {8'd0, watchdog};
            ADDRESS_FRAME_LINES:    register_data = {22'd0, frame_lines};
            ADDRESS_STATUS:         register_data = {19'd0, line, hold, state};
            ADDRESS_SPAN_COUNT:     register_data = span_count;
            ADDRESS_SPAN_CYCLES:    register_data = span_cycles;
            default:                register_data = '0;
        endcase
    end

    // Acknowledge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_ack   <= 1'b0;
            cfg_rdata <= '0;
        end else if (entry_ack) begin
            cfg_ack   <= 1'b1;
            cfg_rdata <= {6'd0, entry_rdata};
        end else if (access_valid && !access_table_read) begin
            cfg_ack   <= 1'b1;
            cfg_rdata <= access_write ? '0 : register_data;
        end else begin
            cfg_ack   <= 1'b0;
            cfg_rdata <= '0;
        end
    end

endmodule
