module cfr_fft_delay #(
    parameter LENGTH = 1
) (
    input  wire        clk,
    input  wire        shift,
    input  wire [31:0] push,
    output wire [31:0] pop
);

    // Every second word of the line holds the complement, so each flop's
    // inverted output feeds the next one without an inverter.
    localparam [31:0] FLIP = (LENGTH % 2 == 0) ? 32'hffffffff : 32'h00000000;

    reg [32*LENGTH-1:0] line;

    generate
        if (LENGTH == 1) begin : single
            always @(posedge clk) begin
                if (shift) begin
                    line <= push;
                end
            end
        end else begin : chain
            always @(posedge clk) begin
                if (shift) begin
                    line <= {~line[32*LENGTH-33:0], push};
                end
            end
        end
    endgenerate

    assign pop = line[32*LENGTH-1 -: 32] ^ FLIP;

endmodule
