module cfr_fft (
    input  wire        clk,
    input  wire        rst,
    input  wire        en,
    input  wire        scan_en,
    input  wire        in_valid,
    input  wire [31:0] in_data,
    input  wire        in_inverse,
    input  wire        in_clip,
    input  wire [3:0]  gain,
    output wire        out_valid,
    output reg  [8:0]  out_index,
    output reg         out_inverse,
    output reg         out_clip,
    output reg  [31:0] out_data
);

    // input register
    reg        first_valid;
    reg [31:0] first_data;
    reg        first_inverse;
    reg        first_clip;

    always @(posedge clk) begin
        if (en) begin
            first_data <= in_data;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            first_valid <= 1'b0;
            first_inverse <= 1'b0;
            first_clip <= 1'b0;
        end else if (en) begin
            first_valid <= in_valid;
            first_inverse <= in_inverse;
            first_clip <= in_clip;
        end
    end

    // stage links, stage s taking slice s
    wire [8:0]     stage_in_valid;
    wire [9*32-1:0] stage_in_data;
    wire [8:0]     stage_in_inverse;
    wire [8:0]     stage_in_clip;
    wire [8:0]     stage_out_valid;
    wire [9*32-1:0] stage_out_data;
    wire [8:0]     stage_out_inverse;
    wire [8:0]     stage_out_clip;

    // delay memories
    wire        delay128_wen;
    wire [5:0]  delay128_waddr;
    wire [63:0] delay128_wdata;
    wire        delay128_ren;
    wire [5:0]  delay128_raddr;
    wire [63:0] delay128_rdata;
    wire        delay256_wen;
    wire [6:0]  delay256_waddr;
    wire [63:0] delay256_wdata;
    wire        delay256_ren;
    wire [6:0]  delay256_raddr;
    wire [63:0] delay256_rdata;

    genvar s;
    generate
        for (s = 0; s < 9; s = s + 1) begin : stage
            wire        delay_shift;
            wire [8:0]  position;
            wire [31:0] delay_push;
            wire [31:0] delay_pop;

            if (s == 0) begin : entry
                assign stage_in_valid[0] = first_valid;
                assign stage_in_data[31:0] = first_data;
                assign stage_in_inverse[0] = first_inverse;
                assign stage_in_clip[0] = first_clip;
            end else if (s % 2 == 0) begin : twiddled
                cfr_fft_twiddle #(.STAGE(s)) u_twiddle (
                    .clk(clk),
                    .rst(rst),
                    .en(en),
                    .in_valid(stage_out_valid[s - 1]),
                    .in_data(stage_out_data[32 * (s - 1) +: 32]),
                    .in_inverse(stage_out_inverse[s - 1]),
                    .in_clip(stage_out_clip[s - 1]),
                    .out_valid(stage_in_valid[s]),
                    .out_data(stage_in_data[32 * s +: 32]),
                    .out_inverse(stage_in_inverse[s]),
                    .out_clip(stage_in_clip[s])
                );
            end else begin : direct
                assign stage_in_valid[s] = stage_out_valid[s - 1];
                assign stage_in_data[32 * s +: 32] = stage_out_data[32 * (s - 1) +: 32];
                assign stage_in_inverse[s] = stage_out_inverse[s - 1];
                assign stage_in_clip[s] = stage_out_clip[s - 1];
            end

            cfr_fft_stage #(.STAGE(s)) u_stage (
                .clk(clk),
                .rst(rst),
                .en(en),
                .in_valid(stage_in_valid[s]),
                .in_data(stage_in_data[32 * s +: 32]),
                .in_inverse(stage_in_inverse[s]),
                .in_clip(stage_in_clip[s]),
                .out_valid(stage_out_valid[s]),
                .out_data(stage_out_data[32 * s +: 32]),
                .out_inverse(stage_out_inverse[s]),
                .out_clip(stage_out_clip[s]),
                .delay_shift(delay_shift),
                .position(position),
                .delay_push(delay_push),
                .delay_pop(delay_pop)
            );

            if (s == 7) begin : memory128
                cfr_fft_delay_memory #(.ADDRESS_BITS(6)) u_line (
                    .clk(clk),
                    .rst(rst),
                    .en(en),
                    .shift(delay_shift),
                    .slot(position[6:0]),
                    .push(delay_push),
                    .pop(delay_pop),
                    .write_enable(delay128_wen),
                    .write_address(delay128_waddr),
                    .write_data(delay128_wdata),
                    .read_enable(delay128_ren),
                    .read_address(delay128_raddr),
                    .read_data(delay128_rdata)
                );
            end else if (s == 8) begin : memory256
                cfr_fft_delay_memory #(.ADDRESS_BITS(7)) u_line (
                    .clk(clk),
                    .rst(rst),
                    .en(en),
                    .shift(delay_shift),
                    .slot(position[7:0]),
                    .push(delay_push),
                    .pop(delay_pop),
                    .write_enable(delay256_wen),
                    .write_address(delay256_waddr),
                    .write_data(delay256_wdata),
                    .read_enable(delay256_ren),
                    .read_address(delay256_raddr),
                    .read_data(delay256_rdata)
                );
            end else begin : flops
                cfr_fft_delay #(.LENGTH(1 << s)) u_line (
                    .clk(clk),
                    .shift(delay_shift),
                    .push(delay_push),
                    .pop(delay_pop)
                );
            end
        end
    endgenerate

    cfr_regfile_64x64 u_delay128 (
        .clk(clk),
        .scan_en(scan_en),
        .wen(delay128_wen),
        .waddr(delay128_waddr),
        .wdata(delay128_wdata),
        .ren(delay128_ren),
        .raddr(delay128_raddr),
        .rdata(delay128_rdata)
    );

    cfr_regfile_128x64 u_delay256 (
        .clk(clk),
        .scan_en(scan_en),
        .wen(delay256_wen),
        .waddr(delay256_waddr),
        .wdata(delay256_wdata),
        .ren(delay256_ren),
        .raddr(delay256_raddr),
        .rdata(delay256_rdata)
    );

    // output register, forward bins scaled by 2^(9 - G)
    wire        last_valid = stage_out_valid[8];
    wire [31:0] last_data = stage_out_data[8*32 +: 32];
    reg  [3:0]  shift;

    always @(posedge clk) begin
        shift <= 4'd9 - gain;
    end

    function automatic [15:0] scale;
        input [15:0] value;
        input [3:0]  amount;
        reg   [24:0] shifted;
        begin
            shifted = {{9{value[15]}}, value} << amount;
            if (shifted[24:15] == 10'h000 || shifted[24:15] == 10'h3ff) begin
                scale = shifted[15:0];
            end else begin
                scale = shifted[24] ? 16'h8000 : 16'h7fff;
            end
        end
    endfunction

    // The first 511 samples after reset come from the empty delays. They
    // take indices 1 to 511 and never leave as valid.
    reg result_valid;
    reg primed;

    always @(posedge clk) begin
        if (en) begin
            if (stage_out_inverse[8]) begin
                out_data <= last_data;
            end else begin
                out_data <= {scale(last_data[31:16], shift), scale(last_data[15:0], shift)};
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            result_valid <= 1'b0;
            primed <= 1'b0;
            out_index <= 9'd0;
            out_inverse <= 1'b0;
            out_clip <= 1'b0;
        end else if (en) begin
            result_valid <= last_valid & primed;
            out_inverse <= stage_out_inverse[8];
            out_clip <= stage_out_clip[8];
            if (last_valid) begin
                out_index <= out_index + 9'd1;
            end
            if (last_valid && out_index == 9'd510) begin
                primed <= 1'b1;
            end
        end
    end

    assign out_valid = result_valid & en;

endmodule
