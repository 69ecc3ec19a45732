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
    localparam int MULTIPLES = (GROUPS > 4) ? GROUPS : 4;

    logic [2:0][SPAN_WIDTH-1:0] positive;

    for (genvar k = 0; k < 3; k++) begin : g_edge
        logic [MULTIPLES-1:0][WIDE-1:0] product;
        logic [WIDE-1:0]                start;

        // Multiples of A from 0 to 3, and to 7 for eight groups
        assign product[0] = '0;
        assign product[1] = WIDE'(signed'(a[k]));
        assign product[2] = WIDE'(signed'(a[k])) <<< 1;
        assign product[3] = WIDE'(signed'(multiple[k][0]));

        if (MULTIPLES > 4) begin : g_high
            assign product[4] = WIDE'(signed'(a[k])) <<< 2;
            assign product[5] = WIDE'(signed'(multiple[k][1]));
            assign product[6] = WIDE'(signed'(multiple[k][0])) <<< 1;
            assign product[7] = WIDE'(signed'(multiple[k][2]));
        end

        assign start = WIDE'(signed'(e[k]));

        // Group bases and pixel signs
        // Pixel 4j+b is E + 4jA + bA. Only the sign of the last sum is kept.
        for (genvar j = 0; j < GROUPS; j++) begin : g_group
            logic [WIDE-1:0] base;

            assign base = start + (product[j] <<< 2);

            for (genvar b = 0; b < 4; b++) begin : g_pixel
                logic [WIDE-1:0] total;

                assign total = base + product[b];
                assign positive[k][4 * j + b] = !total[WIDE-1];
            end
        end
    end

    assign coverage = clip & positive[0] & positive[1] & positive[2];

endmodule
