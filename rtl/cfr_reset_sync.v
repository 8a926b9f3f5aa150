module cfr_reset_sync (
    input  wire clk,
    input  wire rst_n,
    output wire rst
);

    wire held;
    wire released;
    reg  aligned_0;
    reg  aligned_1;

    // synchronizer
    // Kit cells with asynchronous pins keep both stages out of scan and
    // stop synthesis from merging them. The second stage presets, so no
    // inverter sits between the two.
    DFFASRHQNx1_ASAP7_75t_R sync_0 (
        .CLK(clk),
        .D(1'b1),
        .RESETN(rst_n),
        .SETN(1'b1),
        .QN(held)
    );

    DFFASRHQNx1_ASAP7_75t_R sync_1 (
        .CLK(clk),
        .D(held),
        .RESETN(1'b1),
        .SETN(rst_n),
        .QN(released)
    );

    // aligned assertion and release
    always @(posedge clk) begin
        aligned_0 <= !released;
        aligned_1 <= aligned_0;
    end

    assign rst = aligned_1;

endmodule
