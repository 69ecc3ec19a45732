// Coverage of one span: E(x + i) = E(x) + i*A for every pixel i of the span
// and each of the three edges, taken as E >= 0. The products i*A come from
// shifts of A and of its odd multiples, so each pixel costs two adders.
module ssv_span_eval #(
    parameter int SPAN_WIDTH = 16,
    parameter int ODD_COUNT = 1,
    parameter int SUM_BITS = 20
) (
    input  logic [2:0][SUM_BITS-1:0]          e,
    input  logic [2:0][15:0]                  a,
    input  logic [2:0][ODD_COUNT-1:0][19:0]   multiple,
    input  logic [SPAN_WIDTH-1:0]             clip,
    output logic [SPAN_WIDTH-1:0]             coverage
);

    localparam int WIDE = SUM_BITS + 1;
    localparam int GROUPS = SPAN_WIDTH / 4;

    // Multiples of A from 0 to 7
    logic [2:0][7:0][WIDE-1:0] product;

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            product[k][0] = '0;
            product[k][1] = WIDE'(signed'(a[k]));
            product[k][2] = WIDE'(signed'(a[k])) <<< 1;
            product[k][3] = WIDE'(signed'(multiple[k][0]));
            product[k][4] = WIDE'(signed'(a[k])) <<< 2;
            product[k][5] = WIDE'(signed'(multiple[k][ODD_COUNT > 1 ? 1 : 0]));
            product[k][6] = WIDE'(signed'(multiple[k][0])) <<< 1;
            product[k][7] = WIDE'(signed'(multiple[k][ODD_COUNT > 2 ? 2 : 0]));
        end
    end

    // Group bases and pixel signs
    // Pixel 4j+b is E + 4jA + bA. Only the sign of the last sum is kept.
    logic [2:0][GROUPS-1:0][WIDE-1:0]     base;
    logic [2:0][SPAN_WIDTH-1:0][WIDE-1:0] total;
    logic [2:0][SPAN_WIDTH-1:0]           positive;

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            for (int j = 0; j < GROUPS; j++) begin
                base[k][j] = WIDE'(signed'(e[k])) + (product[k][j] <<< 2);
                for (int b = 0; b < 4; b++) begin
                    total[k][4 * j + b] = base[k][j] + product[k][b];
                    positive[k][4 * j + b] = !total[k][4 * j + b][WIDE-1];
                end
            end
        end
    end

    assign coverage = clip & positive[0] & positive[1] & positive[2];

endmodule
