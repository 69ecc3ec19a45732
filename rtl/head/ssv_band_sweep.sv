// Band sweep: writes zero to all 512 words of the band buffer, one a cycle,
// once the port has no operation in flight and is not held for memory BIST.
module ssv_band_sweep (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       start,
    input  logic       cancel,
    input  logic       hold,
    input  logic       port_idle,
    output logic       sweep_valid,
    output logic [8:0] sweep_addr,
    output logic       pending,
    output logic       done
);

    // A start while a sweep runs begins it again from word 0.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b1;
            sweep_valid <= 1'b0;
            sweep_addr <= 9'd0;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            if (cancel) begin
                pending <= 1'b0;
                sweep_valid <= 1'b0;
            end else if (start || hold) begin
                pending <= 1'b1;
                sweep_valid <= 1'b0;
            end else if (pending && !sweep_valid) begin
                if (port_idle) begin
                    sweep_valid <= 1'b1;
                    sweep_addr <= 9'd0;
                end
            end else if (sweep_valid) begin
                sweep_addr <= sweep_addr + 9'd1;
                if (sweep_addr == 9'h1FF) begin
                    sweep_valid <= 1'b0;
                    pending <= 1'b0;
                    done <= 1'b1;
                end
            end
        end
    end

endmodule
