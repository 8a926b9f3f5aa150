`timescale 1ns/1ps

module cfr_scan_tb;

    localparam int CHAINS = 24;
    localparam int MAX_LENGTH = 4096;
    localparam real HALF = 2.5;

    reg          clk = 1'b0;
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

    // shift mode: both clocks from the tester at 5 ns, in phase
    always #(HALF) begin
        clk = !clk;
        clk_cfg = !clk_cfg;
    end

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

    // chain table: length * 2 + 1 where the chain inverts end to end
    reg  [31:0]  table_word [0:CHAINS - 1];
    int          length [CHAINS];
    bit          invert [CHAINS];
    bit          pattern [CHAINS][2 * MAX_LENGTH + 16];
    int          longest;
    int          shifts;
    int          checked [CHAINS];
    int          mismatches [CHAINS];
    int          total_checked;
    int          failed_chains;
    string       table_file;

    task automatic compare(input int edge_index);
        bit expected;
        for (int c = 0; c < CHAINS; c++) begin
            if (edge_index < length[c] - 1) continue;
            expected = pattern[c][edge_index - length[c] + 1] ^ invert[c];
            checked[c]++;
            if (scan_out[c] !== expected) begin
                if (mismatches[c] == 0)
                    $display("chain %0d: scan_out %b after shift %0d, expected %b (bit %0d of scan_in)",
                             c, scan_out[c], edge_index, expected, edge_index - length[c] + 1);
                mismatches[c]++;
            end
        end
    endtask

    initial begin
        bit [31:0] state;

        if (!$value$plusargs("chains=%s", table_file)) begin
            $error("no chain table: give +chains=FILE");
            $finish;
        end
        for (int c = 0; c < CHAINS; c++) table_word[c] = 32'hx;
        $readmemh(table_file, table_word);
        longest = 0;
        for (int c = 0; c < CHAINS; c++) begin
            if ($isunknown(table_word[c]) || table_word[c][31:1] == 0 || table_word[c][31:1] > MAX_LENGTH) begin
                $error("chain table %s: no length for chain %0d", table_file, c);
                $finish;
            end
            length[c] = table_word[c][31:1];
            invert[c] = table_word[c][0];
            if (length[c] > longest) longest = length[c];
        end
        shifts = 2 * longest + 8;

        // pseudo-random bits, a generator a chain
        for (int c = 0; c < CHAINS; c++) begin
            state = 32'h9E37_79B9 * (c + 1);
            for (int j = 0; j < shifts; j++) begin
                state ^= state << 13;
                state ^= state >> 17;
                state ^= state << 5;
                pattern[c][j] = state[7];
            end
        end

        // both resets released in functional mode, so the synchronizers settle before the shift
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        rst_cfg_n = 1'b1;
        repeat (8) @(negedge clk);

        // shift: a bit into every chain at each falling edge, scan_out read at the next one
        scan_en = 1'b1;
        for (int j = 0; j <= shifts; j++) begin
            if (j > 0) begin
                @(negedge clk);
                compare(j - 1);
            end
            if (j < shifts)
                for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern[c][j];
        end

        total_checked = 0;
        failed_chains = 0;
        for (int c = 0; c < CHAINS; c++) begin
            total_checked += checked[c];
            if (mismatches[c] != 0 || checked[c] < length[c]) begin
                $display("chain %0d: %0d flops, %0d of %0d bits wrong", c, length[c], mismatches[c], checked[c]);
                failed_chains++;
            end
        end
        if (failed_chains == 0)
            $display("PASS cfr_scan_tb: %0d chains, %0d shifts, %0d bits checked at scan_out", CHAINS, shifts, total_checked);
        else
            $error("FAIL cfr_scan_tb: %0d of %0d chains shift wrong", failed_chains, CHAINS);
        $finish;
    end

endmodule
