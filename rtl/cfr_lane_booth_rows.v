module cfr_lane_booth_rows #(
    parameter WIDTH = 33
) (
    input  wire [15:0]          multiplicand,
    input  wire [23:0]          digits,
    output wire [9*WIDTH-1:0]   rows
);

    // Each row holds its 17-bit partial product with the sign bit inverted, so
    // no row is sign-extended. The rows then sum to the product plus
    // 1431633920 (2^16 times 4^0 + 4^1 + .. + 4^7), which the parent's
    // constant row takes off again. Row 8 holds the carry-in of every
    // negative digit.
    wire [16:0] single = {multiplicand[15], multiplicand};
    wire [16:0] double = {multiplicand, 1'b0};
    wire [15:0] negative;

    genvar j;
    generate
        for (j = 0; j < 8; j = j + 1) begin : row
            wire one = digits[3 * j];
            wire two = digits[3 * j + 1];
            wire minus = digits[3 * j + 2];
            wire [16:0] magnitude = ({17{one}} & single) | ({17{two}} & double);
            wire [16:0] partial = magnitude ^ {17{minus}};
            wire [WIDTH-1:0] biased = {{(WIDTH - 17){1'b0}}, !partial[16], partial[15:0]};

            assign rows[j * WIDTH +: WIDTH] = biased << (2 * j);
            assign negative[2 * j] = minus;
            assign negative[2 * j + 1] = 1'b0;
        end
    endgenerate

    assign rows[8 * WIDTH +: WIDTH] = {{(WIDTH - 16){1'b0}}, negative};

endmodule
