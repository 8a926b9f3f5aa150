module cfr_fft_stage #(
    parameter STAGE = 0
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
    output reg         out_clip,
    output wire        delay_shift,
    output reg  [8:0]  position,
    output wire [31:0] delay_push,
    input  wire [31:0] delay_pop
);

    // The earlier stages hold 2^STAGE - 1 samples in their delays, so this
    // stage's first sample after reset is element -(2^STAGE - 1) of a frame.
    localparam integer SPAN = 1 << STAGE;
    localparam [31:0] START_COUNT = 512 - SPAN + 1;
    localparam [8:0] START = START_COUNT[8:0];

    wire lower = position[STAGE];

    // round1 of u - v reaches 32768 at most, so sat16 only clamps from above
    function automatic [15:0] halve;
        input [17:0] value;
        begin
            if (!value[17] && value[16]) begin
                halve = 16'h7fff;
            end else begin
                halve = value[16:1];
            end
        end
    endfunction

    // butterfly, the lower element arriving, the upper one leaving the delay
    wire [17:0] upper_i = {{2{delay_pop[15]}}, delay_pop[15:0]};
    wire [17:0] upper_q = {{2{delay_pop[31]}}, delay_pop[31:16]};
    wire [17:0] lower_i = {{2{in_data[15]}}, in_data[15:0]};
    wire [17:0] lower_q = {{2{in_data[31]}}, in_data[31:16]};
    wire [17:0] sum_i = upper_i + lower_i + 18'd1;
    wire [17:0] sum_q = upper_q + lower_q + 18'd1;
    wire [17:0] difference_i = upper_i - lower_i + 18'd1;
    wire [17:0] difference_q = upper_q - lower_q + 18'd1;

    // round1 of u + v always lies within 16 bits
    wire [31:0] sum = {sum_q[16:1], sum_i[16:1]};
    wire [31:0] difference = {halve(difference_q), halve(difference_i)};

    // flags of the block whose differences wait in the delay
    reg held_inverse;
    reg held_clip;

    // An even stage turns the elements that the next stage rotates by W(128)
    // as they leave its delay, where they come from a register.
    wire [31:0] leaving;

    generate
        if (STAGE % 2 == 0 && STAGE < 8) begin : rotation
            wire rotate = !lower && !position[STAGE + 1];
            wire [15:0] source = held_inverse ? delay_pop[31:16] : delay_pop[15:0];
            wire [15:0] negated = (source == 16'h8000) ? 16'h7fff : ~source + 16'd1;
            wire [31:0] rotated = held_inverse ? {delay_pop[15:0], negated} : {negated, delay_pop[31:16]};

            assign leaving = rotate ? rotated : delay_pop;
        end else begin : plain
            assign leaving = delay_pop;
        end
    endgenerate

    assign delay_shift = in_valid & en;
    assign delay_push = lower ? difference : in_data;

    always @(posedge clk) begin
        if (en) begin
            out_data <= lower ? sum : leaving;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            position <= START;
            held_inverse <= 1'b0;
            held_clip <= 1'b0;
            out_valid <= 1'b0;
            out_inverse <= 1'b0;
            out_clip <= 1'b0;
        end else if (en) begin
            out_valid <= in_valid;
            out_inverse <= lower ? in_inverse : held_inverse;
            out_clip <= lower ? in_clip : held_clip;
            if (in_valid) begin
                position <= position + 9'd1;
            end
            if (in_valid && lower) begin
                held_inverse <= in_inverse;
                held_clip <= in_clip;
            end
        end
    end

endmodule
