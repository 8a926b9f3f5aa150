module cfr_lane (
    input  wire        clk,
    input  wire        rst,
    input  wire        en,
    input  wire        scan_en,
    input  wire        in_valid,
    input  wire [31:0] in_data,
    input  wire        in_inverse,
    input  wire        in_clip,
    input  wire [15:0] clip_level,
    input  wire [3:0]  gain,
    output wire        out_valid,
    output wire [8:0]  out_index,
    output wire        out_inverse,
    output wire        out_clip,
    output wire [31:0] out_data,
    output wire        res_valid,
    output wire [8:0]  res_index,
    output wire [31:0] res_data
);

    // C and G are steady through a symbol, so they are registered here to
    // keep their wide fan-out off the datapath. G over 9 counts as 9.
    reg [15:0] clip_level_held;
    reg [3:0]  gain_held;

    always @(posedge clk) begin
        clip_level_held <= clip_level;
        gain_held <= (gain > 4'd9) ? 4'd9 : gain;
    end

    cfr_fft u_fft (
        .clk(clk),
        .rst(rst),
        .en(en),
        .scan_en(scan_en),
        .in_valid(in_valid),
        .in_data(in_data),
        .in_inverse(in_inverse),
        .in_clip(in_clip),
        .gain(gain_held),
        .out_valid(out_valid),
        .out_index(out_index),
        .out_inverse(out_inverse),
        .out_clip(out_clip),
        .out_data(out_data)
    );

    cfr_clip u_clip (
        .clk(clk),
        .rst(rst),
        .en(en),
        .in_valid(out_valid & out_clip),
        .in_data(out_data),
        .clip_level(clip_level_held),
        .gain(gain_held),
        .res_valid(res_valid),
        .res_index(res_index),
        .res_data(res_data)
    );

endmodule
