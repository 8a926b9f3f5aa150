`timescale 1ns/1ps

module cfr_reset_tb;

    localparam real CLK_HALF = 0.339084;

    reg          clk = 1'b1;
    reg          clk_cfg = 1'b0;
    reg          rst_n = 1'b0;
    reg          rst_cfg_n = 1'b0;

    reg  [63:0]  grid_tdata = 64'd0;
    reg          grid_tvalid = 1'b0;
    reg          grid_tlast = 1'b0;
    wire         grid_tready;
    reg  [31:0]  coef_tdata = 32'd0;
    reg          coef_tvalid = 1'b0;
    reg          coef_tlast = 1'b0;
    wire         coef_tready;
    wire [63:0]  out_tdata;
    wire [3:0]   out_tid;
    wire         out_tvalid;
    wire         out_tlast;
    reg          out_tready = 1'b1;

    reg  [11:0]  cfg_awaddr = 12'd0;
    reg          cfg_awvalid = 1'b0;
    wire         cfg_awready;
    reg  [31:0]  cfg_wdata = 32'd0;
    reg  [3:0]   cfg_wstrb = 4'd0;
    reg          cfg_wvalid = 1'b0;
    wire         cfg_wready;
    wire [1:0]   cfg_bresp;
    wire         cfg_bvalid;
    reg          cfg_bready = 1'b0;
    reg  [11:0]  cfg_araddr = 12'd0;
    reg          cfg_arvalid = 1'b0;
    wire         cfg_arready;
    wire [31:0]  cfg_rdata;
    wire [1:0]   cfg_rresp;
    wire         cfg_rvalid;
    reg          cfg_rready = 1'b0;
    wire         cfg_irq;

    reg          scan_en = 1'b0;
    reg  [23:0]  scan_in = 24'd0;
    wire [23:0]  scan_out;

    integer      errors = 0;
    integer      cycle;
    integer      lane;
    integer      reset_edges [0:5];

    always #(CLK_HALF) clk = !clk;
    always #(2 * CLK_HALF) clk_cfg = !clk_cfg;

    cfr dut (
        .clk(clk),
        .clk_cfg(clk_cfg),
        .rst_n(rst_n),
        .rst_cfg_n(rst_cfg_n),
        .grid_tdata(grid_tdata),
        .grid_tvalid(grid_tvalid),
        .grid_tlast(grid_tlast),
        .grid_tready(grid_tready),
        .coef_tdata(coef_tdata),
        .coef_tvalid(coef_tvalid),
        .coef_tlast(coef_tlast),
        .coef_tready(coef_tready),
        .out_tdata(out_tdata),
        .out_tid(out_tid),
        .out_tvalid(out_tvalid),
        .out_tlast(out_tlast),
        .out_tready(out_tready),
        .cfg_awaddr(cfg_awaddr),
        .cfg_awvalid(cfg_awvalid),
        .cfg_awready(cfg_awready),
        .cfg_wdata(cfg_wdata),
        .cfg_wstrb(cfg_wstrb),
        .cfg_wvalid(cfg_wvalid),
        .cfg_wready(cfg_wready),
        .cfg_bresp(cfg_bresp),
        .cfg_bvalid(cfg_bvalid),
        .cfg_bready(cfg_bready),
        .cfg_araddr(cfg_araddr),
        .cfg_arvalid(cfg_arvalid),
        .cfg_arready(cfg_arready),
        .cfg_rdata(cfg_rdata),
        .cfg_rresp(cfg_rresp),
        .cfg_rvalid(cfg_rvalid),
        .cfg_rready(cfg_rready),
        .cfg_irq(cfg_irq),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // control outputs, in one word
    wire [15:0] control = {
        grid_tready, coef_tready, out_tvalid, out_tlast,
        cfg_awready, cfg_wready, cfg_bvalid, cfg_arready,
        cfg_rvalid, cfg_bresp, cfg_rresp, cfg_irq, 2'b00
    };

    // unit clock edges that see the aligned reset
    always @(posedge dut.clk_seq) begin
        if (dut.rst === 1'b1) begin
            reset_edges[0] = reset_edges[0] + 1;
        end
    end

    always @(posedge dut.clk_macs) begin
        if (dut.rst === 1'b1) begin
            reset_edges[1] = reset_edges[1] + 1;
        end
    end

    always @(posedge dut.clk_budget) begin
        if (dut.rst === 1'b1) begin
            reset_edges[2] = reset_edges[2] + 1;
        end
    end

    always @(posedge dut.clk_coef) begin
        if (dut.rst === 1'b1) begin
            reset_edges[3] = reset_edges[3] + 1;
        end
    end

    always @(posedge dut.clk_lane[0]) begin
        if (dut.rst === 1'b1) begin
            reset_edges[4] = reset_edges[4] + 1;
        end
    end

    always @(posedge dut.clk_lane[dut.LANES - 1]) begin
        if (dut.rst === 1'b1) begin
            reset_edges[5] = reset_edges[5] + 1;
        end
    end

    // the first few failures are reported, the rest only counted
    task automatic fail(input string text);
        errors = errors + 1;
        if (errors <= 4) begin
            $error("%s", text);
        end
    endtask

    task automatic expect_known(input [8*20-1:0] phase);
        if (^control === 1'bx || ^scan_out === 1'bx) begin
            fail($sformatf("%0s: unknown control output %b, scan_out %h", phase, control, scan_out));
        end
    endtask

    task automatic expect_control(input [8*20-1:0] phase, input [15:0] want);
        if (control !== want) begin
            fail($sformatf("%0s: control outputs %b, want %b", phase, control, want));
        end
    endtask

    initial begin
        // both resets from power-on, every input idle
        repeat (8) @(negedge clk);
        for (cycle = 0; cycle < 8; cycle = cycle + 1) begin
            @(negedge clk);
            expect_control("in reset", 16'b0000_0000_0000_0000);
        end
        #0.1;
        rst_n = 1'b1;
        rst_cfg_n = 1'b1;

        // released: every control output known, readies as reset leaves them
        repeat (8) @(negedge clk);
        for (cycle = 0; cycle < 64; cycle = cycle + 1) begin
            @(negedge clk);
            expect_known("after reset");
            expect_control("after reset", 16'b0000_1101_0000_0000);
        end

        // clear the core-reset bit, then every output must still be known
        @(posedge clk_cfg);
        #0.1;
        cfg_awaddr = 12'h008;
        cfg_wdata = 32'h1;
        cfg_wstrb = 4'hF;
        cfg_awvalid = 1'b1;
        cfg_wvalid = 1'b1;
        cfg_bready = 1'b1;
        @(posedge clk_cfg);
        #0.1;
        cfg_awvalid = 1'b0;
        cfg_wvalid = 1'b0;
        repeat (4) @(posedge clk_cfg);
        cfg_bready = 1'b0;
        for (cycle = 0; cycle < 64; cycle = cycle + 1) begin
            @(negedge clk);
            expect_known("after the clear");
        end
        $display("after the clear: grid_tready %b coef_tready %b", grid_tready, coef_tready);

        // a reset of clk alone, then of clk_cfg alone
        #0.2;
        rst_n = 1'b0;
        repeat (6) @(negedge clk);
        expect_control("clk in reset", 16'b0000_1101_0000_0000);
        #0.1;
        rst_n = 1'b1;
        repeat (8) @(negedge clk);
        for (cycle = 0; cycle < 32; cycle = cycle + 1) begin
            @(negedge clk);
            expect_known("after clk reset");
            expect_control("after clk reset", 16'b0000_1101_0000_0000);
        end
        #0.2;
        rst_cfg_n = 1'b0;
        repeat (8) @(negedge clk);
        expect_control("clk_cfg in reset", 16'b0000_0000_0000_0000);
        #0.1;
        rst_cfg_n = 1'b1;
        repeat (8) @(negedge clk);
        for (cycle = 0; cycle < 32; cycle = cycle + 1) begin
            @(negedge clk);
            expect_known("after clk_cfg reset");
            expect_control("after clk_cfg reset", 16'b0000_1101_0000_0000);
        end

        // the shortest reset: low over two rising edges of clk, with the
        // unit gates closed before it
        repeat (8) @(negedge clk);
        for (lane = 0; lane < 6; lane = lane + 1) begin
            reset_edges[lane] = 0;
        end
        @(posedge clk);
        #0.05;
        rst_n = 1'b0;
        @(posedge clk);
        @(posedge clk);
        #0.05;
        rst_n = 1'b1;
        repeat (12) @(negedge clk);
        for (lane = 0; lane < 6; lane = lane + 1) begin
            $display("unit clock %0d: %0d edges in reset", lane, reset_edges[lane]);
            if (reset_edges[lane] < 3) begin
                fail($sformatf("unit clock %0d saw the aligned reset on %0d edges", lane, reset_edges[lane]));
            end
        end

        if (errors == 0) begin
            $display("PASS cfr_reset_tb");
        end else begin
            $error("FAIL cfr_reset_tb: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #10_000;
        $error("watchdog");
        $finish;
    end

endmodule
