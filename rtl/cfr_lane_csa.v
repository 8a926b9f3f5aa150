module cfr_lane_csa #(
    parameter ROWS = 3,
    parameter WIDTH = 33,
    parameter KEEP = 2
) (
    input  wire [ROWS*WIDTH-1:0] rows,
    output wire [KEEP*WIDTH-1:0] sums
);

    // Wallace reduction by full adders, modulo 2^WIDTH, down to KEEP rows
    function automatic integer rows_after;
        input integer levels;
        integer count;
        integer level;
        begin
            count = ROWS;
            for (level = 0; level < levels; level = level + 1) begin
                if (count > KEEP) begin
                    count = count - count / 3;
                end
            end
            rows_after = count;
        end
    endfunction

    function automatic integer level_count;
        input integer limit;
        integer count;
        integer level;
        begin
            count = ROWS;
            level_count = 0;
            for (level = 0; level < limit; level = level + 1) begin
                if (count > KEEP) begin
                    count = count - count / 3;
                    level_count = level_count + 1;
                end
            end
        end
    endfunction

    localparam integer LEVELS = level_count(16);

    genvar level;
    genvar group;
    genvar row;
    generate
        if (LEVELS == 0) begin : direct
            assign sums = rows;
        end else begin : tree
            for (level = 0; level < LEVELS; level = level + 1) begin : reduce
                localparam integer IN = rows_after(level);
                localparam integer GROUPS = IN / 3;
                localparam integer OUT = IN - GROUPS;

                wire [ROWS*WIDTH-1:0] source;
                wire [ROWS*WIDTH-1:0] result;

                if (level == 0) begin : first
                    assign source = rows;
                end else begin : later
                    assign source = reduce[level - 1].result;
                end

                for (group = 0; group < GROUPS; group = group + 1) begin : adder
                    wire [WIDTH-1:0] a = source[(3 * group) * WIDTH +: WIDTH];
                    wire [WIDTH-1:0] b = source[(3 * group + 1) * WIDTH +: WIDTH];
                    wire [WIDTH-1:0] c = source[(3 * group + 2) * WIDTH +: WIDTH];
                    wire [WIDTH-1:0] carry = (a & b) | (a & c) | (b & c);

                    assign result[(2 * group) * WIDTH +: WIDTH] = a ^ b ^ c;
                    assign result[(2 * group + 1) * WIDTH +: WIDTH] = {carry[WIDTH-2:0], 1'b0};
                end

                for (row = 3 * GROUPS; row < IN; row = row + 1) begin : pass
                    assign result[(row - GROUPS) * WIDTH +: WIDTH] = source[row * WIDTH +: WIDTH];
                end

                if (OUT < ROWS) begin : unused
                    assign result[ROWS*WIDTH-1:OUT*WIDTH] = {((ROWS - OUT) * WIDTH){1'b0}};
                end
            end

            assign sums = reduce[LEVELS - 1].result[KEEP*WIDTH-1:0];
        end
    endgenerate

endmodule
