module cfr_lane_booth_encode (
    input  wire [15:0] value,
    output wire [23:0] digits
);

    // radix-4 digits, three bits each: one, two, negative
    wire [16:0] padded = {value, 1'b0};

    genvar j;
    generate
        for (j = 0; j < 8; j = j + 1) begin : digit
            wire low = padded[2 * j];
            wire middle = padded[2 * j + 1];
            wire high = padded[2 * j + 2];

            assign digits[3 * j] = middle ^ low;
            assign digits[3 * j + 1] = (high & !middle & !low) | (!high & middle & low);
            assign digits[3 * j + 2] = high;
        end
    endgenerate

endmodule
