module cfr_regfile_64x64 (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        wen,
    input  wire [5:0]  waddr,
    input  wire [63:0] wdata,
    input  wire        ren,
    input  wire [5:0]  raddr,
    output wire [63:0] rdata
);

    fakeregfile_64x64 u_ram (
        .wclk(clk),
        .wen_in(wen & !scan_en),
        .waddr_in(waddr),
        .wdata_in(wdata),
        .wmask_in({64{1'b1}}),
        .rclk(clk),
        .ren_in(ren & !scan_en),
        .raddr_in(raddr),
        .rdata_out(rdata)
    );

endmodule
