module cfr_clip (
    input  wire        clk,
    input  wire        rst,
    input  wire        en,
    input  wire        in_valid,
    input  wire [31:0] in_data,
    input  wire [15:0] clip_level,
    input  wire [3:0]  gain,
    output wire        res_valid,
    output reg  [8:0]  res_index,
    output reg  [31:0] res_data
);

    localparam integer WIDTH = 33;
    localparam integer DEPTH = 21;

    // Two Booth products, each 1431633920 high (see cfr_lane_booth_rows).
    localparam [WIDTH-1:0] POWER_CONSTANT = 33'd0 - 33'd2863267840;

    // One Booth product, the 2^15 bias of the q0 row, and half an LSB for round15.
    localparam [WIDTH-1:0] RESIDUAL_CONSTANT = 33'd0 - 33'd1431633920 - 33'd16384;

    // valid bits and samples, register c of the pipeline in bit c
    reg [DEPTH:1]  valid;
    reg [18*32-1:0] samples;

    always @(posedge clk) begin
        if (rst) begin
            valid <= {DEPTH{1'b0}};
        end else if (en) begin
            valid <= {valid[DEPTH-1:1], in_valid};
        end
    end

    // every second sample is held inverted, as in the engine's delays
    always @(posedge clk) begin
        if (en) begin
            samples <= {~samples[17*32-1:0], in_data};
        end
    end

    // 1: squares in carry-save form
    wire [23:0]        digits_i;
    wire [23:0]        digits_q;
    wire [9*WIDTH-1:0] square_i;
    wire [9*WIDTH-1:0] square_q;
    wire [2*WIDTH-1:0] power_sums;
    reg  [2*WIDTH-1:0] power_rows;

    cfr_lane_booth_encode u_encode_i (
        .value(in_data[15:0]),
        .digits(digits_i)
    );

    cfr_lane_booth_encode u_encode_q (
        .value(in_data[31:16]),
        .digits(digits_q)
    );

    cfr_lane_booth_rows #(.WIDTH(WIDTH)) u_square_i (
        .multiplicand(in_data[15:0]),
        .digits(digits_i),
        .rows(square_i)
    );

    cfr_lane_booth_rows #(.WIDTH(WIDTH)) u_square_q (
        .multiplicand(in_data[31:16]),
        .digits(digits_q),
        .rows(square_q)
    );

    cfr_lane_csa #(.ROWS(19), .WIDTH(WIDTH), .KEEP(2)) u_power_tree (
        .rows({POWER_CONSTANT, square_q, square_i}),
        .sums(power_sums)
    );

    always @(posedge clk) begin
        if (en) begin
            power_rows <= power_sums;
        end
    end

    // 2: P = I^2 + Q^2
    reg [31:0] power;
    wire [WIDTH-1:0] power_total = power_rows[WIDTH-1:0] + power_rows[2*WIDTH-1:WIDTH];

    always @(posedge clk) begin
        if (en) begin
            power <= power_total[31:0];
        end
    end

    // 3 to 10: floor square root, two bits a cycle
    function automatic [32:0] root_step;
        input [16:0] remainder;
        input [15:0] root;
        input [1:0]  pair;
        reg   [18:0] current;
        reg   [18:0] trial;
        begin
            current = {remainder, pair};
            trial = {1'b0, root, 2'b01};
            if (current >= trial) begin
                root_step = {current[16:0] - trial[16:0], root[14:0], 1'b1};
            end else begin
                root_step = {current[16:0], root[14:0], 1'b0};
            end
        end
    endfunction

    genvar cycle;
    generate
        for (cycle = 1; cycle <= 8; cycle = cycle + 1) begin : root
            localparam integer BITS = 2 * cycle;
            localparam integer LEFT = 32 - 4 * cycle;

            reg  [BITS:0]   remainder;
            reg  [BITS-1:0] value;
            wire [16:0]     remainder_in;
            wire [15:0]     value_in;
            wire [31:0]     pairs_in;

            if (cycle == 1) begin : first
                assign remainder_in = 17'd0;
                assign value_in = 16'd0;
                assign pairs_in = power;
            end else begin : later
                assign remainder_in = {{(18 - BITS){1'b0}}, root[cycle - 1].remainder};
                assign value_in = {{(18 - BITS){1'b0}}, root[cycle - 1].value};
                assign pairs_in = {root[cycle - 1].rest.pairs, {(4 * (cycle - 1)){1'b0}}};
            end

            wire [32:0] upper = root_step(remainder_in, value_in, pairs_in[31:30]);
            wire [32:0] lower = root_step(upper[32:16], upper[15:0], pairs_in[29:28]);

            always @(posedge clk) begin
                if (en) begin
                    remainder <= lower[16 + BITS:16];
                    value <= lower[BITS-1:0];
                end
            end

            if (LEFT > 0) begin : rest
                reg [LEFT-1:0] pairs;

                always @(posedge clk) begin
                    if (en) begin
                        pairs <= pairs_in[27 -: LEFT];
                    end
                end
            end
        end
    endgenerate

    wire [15:0] magnitude = root[8].value;

    // 11 to 18: q = floor(C * 2^16 / mag), two bits a cycle
    function automatic [16:0] divide_step;
        input [15:0] remainder;
        input [15:0] divisor;
        reg   [16:0] doubled;
        reg   [16:0] difference;
        begin
            doubled = {remainder, 1'b0};
            difference = doubled - {1'b0, divisor};
            if (!difference[16]) begin
                divide_step = {difference[15:0], 1'b1};
            end else begin
                divide_step = {doubled[15:0], 1'b0};
            end
        end
    endfunction

    // the sample is clipped once mag > C; the quotient is unused otherwise
    reg [20:11] over;

    always @(posedge clk) begin
        if (rst) begin
            over <= 10'd0;
        end else if (en) begin
            over <= {over[19:11], magnitude > clip_level};
        end
    end

    generate
        for (cycle = 1; cycle <= 8; cycle = cycle + 1) begin : divide
            localparam integer BITS = 2 * cycle;

            reg  [15:0]     remainder;
            reg  [15:0]     divisor;
            reg  [BITS-1:0] quotient;
            wire [15:0]     remainder_in;
            wire [15:0]     divisor_in;
            wire [15:0]     quotient_in;

            if (cycle == 1) begin : first
                assign remainder_in = clip_level;
                assign divisor_in = magnitude;
                assign quotient_in = 16'd0;
            end else begin : later
                assign remainder_in = divide[cycle - 1].remainder;
                assign divisor_in = divide[cycle - 1].divisor;
                assign quotient_in = {{(18 - BITS){1'b0}}, divide[cycle - 1].quotient};
            end

            wire [16:0] upper = divide_step(remainder_in, divisor_in);
            wire [16:0] lower = divide_step(upper[16:1], divisor_in);

            wire [17:0] quotient_next = {quotient_in, upper[0], lower[0]};

            always @(posedge clk) begin
                if (en) begin
                    remainder <= lower[16:1];
                    divisor <= divisor_in;
                    quotient <= quotient_next[BITS-1:0];
                end
            end
        end
    endgenerate

    wire [15:0] quotient = divide[8].quotient;

    // 19: r = y - x = round15(x * (scale - 2^15)) with scale = q[15:1] + q[0],
    // in carry-save form; scale - 2^15 is {1, q[15:1]} plus the q0 row.
    wire [31:0]        sample = ~samples[17*32 +: 32];
    wire [23:0]        factor_digits;
    wire [9*WIDTH-1:0] product_i;
    wire [9*WIDTH-1:0] product_q;
    wire [WIDTH-1:0]   odd_i = quotient[0] ? {17'd0, !sample[15], sample[14:0]} : 33'h8000;
    wire [WIDTH-1:0]   odd_q = quotient[0] ? {17'd0, !sample[31], sample[30:16]} : 33'h8000;
    wire [2*WIDTH-1:0] residual_sums_i;
    wire [2*WIDTH-1:0] residual_sums_q;
    reg  [2*WIDTH-1:0] residual_rows_i;
    reg  [2*WIDTH-1:0] residual_rows_q;

    cfr_lane_booth_encode u_encode_factor (
        .value({1'b1, quotient[15:1]}),
        .digits(factor_digits)
    );

    cfr_lane_booth_rows #(.WIDTH(WIDTH)) u_product_i (
        .multiplicand(sample[15:0]),
        .digits(factor_digits),
        .rows(product_i)
    );

    cfr_lane_booth_rows #(.WIDTH(WIDTH)) u_product_q (
        .multiplicand(sample[31:16]),
        .digits(factor_digits),
        .rows(product_q)
    );

    cfr_lane_csa #(.ROWS(11), .WIDTH(WIDTH), .KEEP(2)) u_residual_tree_i (
        .rows({RESIDUAL_CONSTANT, odd_i, product_i}),
        .sums(residual_sums_i)
    );

    cfr_lane_csa #(.ROWS(11), .WIDTH(WIDTH), .KEEP(2)) u_residual_tree_q (
        .rows({RESIDUAL_CONSTANT, odd_q, product_q}),
        .sums(residual_sums_q)
    );

    always @(posedge clk) begin
        if (en) begin
            residual_rows_i <= residual_sums_i;
            residual_rows_q <= residual_sums_q;
        end
    end

    // 20: r in 17 bits
    reg  [16:0]      residual_i;
    reg  [16:0]      residual_q;
    wire [WIDTH-1:0] residual_total_i = residual_rows_i[WIDTH-1:0] + residual_rows_i[2*WIDTH-1:WIDTH];
    wire [WIDTH-1:0] residual_total_q = residual_rows_q[WIDTH-1:0] + residual_rows_q[2*WIDTH-1:WIDTH];

    always @(posedge clk) begin
        if (en) begin
            residual_i <= residual_total_i[31:15];
            residual_q <= residual_total_q[31:15];
        end
    end

    // 21: sat16(r * 2^G), zero for a sample within the clip level
    function automatic [15:0] gained;
        input [16:0] value;
        input [3:0]  amount;
        reg   [25:0] shifted;
        begin
            shifted = {{9{value[16]}}, value} << amount;
            if (shifted[25:15] == 11'h000 || shifted[25:15] == 11'h7ff) begin
                gained = shifted[15:0];
            end else begin
                gained = shifted[25] ? 16'h8000 : 16'h7fff;
            end
        end
    endfunction

    always @(posedge clk) begin
        if (en) begin
            if (over[20]) begin
                res_data <= {gained(residual_q, gain), gained(residual_i, gain)};
            end else begin
                res_data <= 32'd0;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            res_index <= 9'd511;
        end else if (en && valid[20]) begin
            res_index <= res_index + 9'd1;
        end
    end

    assign res_valid = valid[DEPTH] & en;

endmodule
