module cfr_fft_twiddle #(
    parameter STAGE = 2
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        en,
    input  wire        in_valid,
    input  wire [31:0] in_data,
    input  wire        in_inverse,
    input  wire        in_clip,
    output reg         out_valid,
    output reg  [31:0] out_data,
    output reg         out_inverse,
    output reg         out_clip
);

`include "cfr_twiddle.vh"

    localparam integer SPAN = 1 << STAGE;
    localparam integer WIDTH = 33;
    localparam [23:0] NEGATE = 24'h924924;
    localparam [23:0] UNIT = 24'h400000;

    // Two Booth products, each 1431633920 high, and half an LSB for round15.
    localparam [WIDTH-1:0] CONSTANT = 33'd16384 - 33'd2863267840;

    // The lookup runs three samples ahead of the multiplier, so the counter
    // starts three past the first sample that reaches this stage after reset.
    localparam [31:0] AHEAD_COUNT = 512 - SPAN + 4;
    localparam [8:0] AHEAD_START = AHEAD_COUNT[8:0];

    reg [8:0]  ahead;
    reg [8:0]  angle;
    reg [6:0]  index;
    reg        mirror;
    reg [1:0]  quadrant;
    reg        unit;
    reg [23:0] real_digits;
    reg [23:0] imag_digits;

    // twiddle index m of the sample three ahead
    wire [8:0] ahead_angle;

    generate
        if (STAGE == 8) begin : last
            assign ahead_angle = ahead[8] ? {1'b0, ahead[7:0]} : 9'd0;
        end else begin : quarter
            wire [STAGE-1:0] k = ahead[STAGE-1:0];
            reg  [STAGE+1:0] e;

            always @* begin
                case (ahead[STAGE+1:STAGE])
                    2'd0: e = {(STAGE + 2){1'b0}};
                    2'd1: e = {1'b0, k, 1'b0};
                    2'd2: e = {2'b00, k};
                    default: e = {1'b0, k, 1'b0} + {2'b00, k};
                endcase
            end

            assign ahead_angle = {{(7 - STAGE){1'b0}}, e} << (7 - STAGE);
        end
    endgenerate

    // octant of the angle, table index 0 to 64
    wire [6:0] residue = angle[6:0];
    wire beyond = residue[6] && (residue[5:0] != 6'd0);

    // cosine and sine of the residue, then the quadrant turn of the inverse twiddle
    wire [31:0] entry = cfr_twiddle(index);
    wire [15:0] along = mirror ? entry[31:16] : entry[15:0];
    wire [15:0] across = mirror ? entry[15:0] : entry[31:16];
    wire [23:0] along_digits;
    wire [23:0] across_digits;

    cfr_lane_booth_encode u_encode_along (
        .value(along),
        .digits(along_digits)
    );

    cfr_lane_booth_encode u_encode_across (
        .value(across),
        .digits(across_digits)
    );

    // residue 0 is the exact 32768, a digit of +2 at the top
    wire [23:0] first = unit ? UNIT : along_digits;
    wire [23:0] second = unit ? 24'd0 : across_digits;
    wire [23:0] real_next = (quadrant[0] ? second : first) ^ ((quadrant[0] ^ quadrant[1]) ? NEGATE : 24'd0);
    wire [23:0] imag_next = (quadrant[0] ? first : second) ^ (quadrant[1] ? NEGATE : 24'd0);

    always @(posedge clk) begin
        if (rst) begin
            ahead <= AHEAD_START;
        end else if (in_valid && en) begin
            ahead <= ahead + 9'd1;
        end
    end

    always @(posedge clk) begin
        if (in_valid && en) begin
            angle <= ahead_angle;
            index <= beyond ? 7'd0 - residue : residue;
            mirror <= beyond;
            quadrant <= angle[8:7];
            unit <= residue == 7'd0;
            real_digits <= real_next;
            imag_digits <= imag_next;
        end
    end

    // partial products, the forward twiddle being the conjugate
    wire [15:0] sample_i = in_data[15:0];
    wire [15:0] sample_q = in_data[31:16];
    wire [23:0] imag_used = in_inverse ? imag_digits : imag_digits ^ NEGATE;
    wire [9*WIDTH-1:0] i_by_real;
    wire [9*WIDTH-1:0] q_by_imag;
    wire [9*WIDTH-1:0] i_by_imag;
    wire [9*WIDTH-1:0] q_by_real;
    wire [2*WIDTH-1:0] real_sums;
    wire [2*WIDTH-1:0] imag_sums;

    cfr_lane_booth_rows #(.WIDTH(WIDTH)) u_i_by_real (
        .multiplicand(sample_i),
        .digits(real_digits),
        .rows(i_by_real)
    );

    cfr_lane_booth_rows #(.WIDTH(WIDTH)) u_q_by_imag (
        .multiplicand(sample_q),
        .digits(imag_used ^ NEGATE),
        .rows(q_by_imag)
    );

    cfr_lane_booth_rows #(.WIDTH(WIDTH)) u_i_by_imag (
        .multiplicand(sample_i),
        .digits(imag_used),
        .rows(i_by_imag)
    );

    cfr_lane_booth_rows #(.WIDTH(WIDTH)) u_q_by_real (
        .multiplicand(sample_q),
        .digits(real_digits),
        .rows(q_by_real)
    );

    cfr_lane_csa #(.ROWS(19), .WIDTH(WIDTH), .KEEP(2)) u_real_tree (
        .rows({CONSTANT, q_by_imag, i_by_real}),
        .sums(real_sums)
    );

    cfr_lane_csa #(.ROWS(19), .WIDTH(WIDTH), .KEEP(2)) u_imag_tree (
        .rows({CONSTANT, q_by_real, i_by_imag}),
        .sums(imag_sums)
    );

    reg [2*WIDTH-1:0] real_rows;
    reg [2*WIDTH-1:0] imag_rows;
    reg               product_valid;
    reg               product_inverse;
    reg               product_clip;

    always @(posedge clk) begin
        if (en) begin
            real_rows <= real_sums;
            imag_rows <= imag_sums;
        end
    end

    // carry-propagate add, round15 and sat16
    function automatic [15:0] saturate;
        input [17:0] value;
        begin
            if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
                saturate = value[15:0];
            end else begin
                saturate = value[17] ? 16'h8000 : 16'h7fff;
            end
        end
    endfunction

    wire [WIDTH-1:0] real_total = real_rows[WIDTH-1:0] + real_rows[2*WIDTH-1:WIDTH];
    wire [WIDTH-1:0] imag_total = imag_rows[WIDTH-1:0] + imag_rows[2*WIDTH-1:WIDTH];

    always @(posedge clk) begin
        if (en) begin
            out_data <= {saturate(imag_total[32:15]), saturate(real_total[32:15])};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            product_valid <= 1'b0;
            product_inverse <= 1'b0;
            product_clip <= 1'b0;
            out_valid <= 1'b0;
            out_inverse <= 1'b0;
            out_clip <= 1'b0;
        end else if (en) begin
            product_valid <= in_valid;
            product_inverse <= in_inverse;
            product_clip <= in_clip;
            out_valid <= product_valid;
            out_inverse <= product_inverse;
            out_clip <= product_clip;
        end
    end

endmodule
