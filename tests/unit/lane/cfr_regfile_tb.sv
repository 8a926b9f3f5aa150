`timescale 1ns/1ps

module cfr_regfile_tb;

    reg         clk = 1'b0;
    reg         scan_en = 1'b0;
    reg         wen = 1'b0;
    reg  [6:0]  waddr = 7'd0;
    reg  [63:0] wdata = 64'd0;
    reg         ren = 1'b0;
    reg  [6:0]  raddr = 7'd0;
    wire [63:0] rdata_small;
    wire [63:0] rdata_large;
    integer     errors = 0;
    integer     word;

    always #0.5 clk = !clk;

    cfr_regfile_64x64 u_small (
        .clk(clk),
        .scan_en(scan_en),
        .wen(wen),
        .waddr(waddr[5:0]),
        .wdata(wdata),
        .ren(ren),
        .raddr(raddr[5:0]),
        .rdata(rdata_small)
    );

    cfr_regfile_128x64 u_large (
        .clk(clk),
        .scan_en(scan_en),
        .wen(wen),
        .waddr(waddr),
        .wdata(wdata),
        .ren(ren),
        .raddr(raddr),
        .rdata(rdata_large)
    );

    function automatic [63:0] pattern(input integer address, input integer round);
        pattern = {32'h5a000000 ^ address * 32'h01010101, 32'h00a50000 + round * 32'h100 + address};
    endfunction

    task automatic step(input reg write, input integer write_address, input [63:0] data,
                        input reg read, input integer read_address);
        begin
            @(negedge clk);
            wen = write;
            waddr = write_address[6:0];
            wdata = data;
            ren = read;
            raddr = read_address[6:0];
            @(posedge clk);
            #0.1;
            wen = 1'b0;
            ren = 1'b0;
        end
    endtask

    task automatic check_read(input [63:0] small_word, input [63:0] large_word, input string what);
        begin
            if (rdata_small !== small_word || rdata_large !== large_word) begin
                errors = errors + 1;
                $display("error: %s: read %016h and %016h, expected %016h and %016h", what, rdata_small,
                         rdata_large, small_word, large_word);
            end
        end
    endtask

    initial begin
        // fill every word, then read each back; the small file sees the
        // address modulo 64, so its words hold the second half's patterns
        for (word = 0; word < 128; word = word + 1) begin
            step(1'b1, word, pattern(word, 0), 1'b0, 0);
        end
        for (word = 0; word < 128; word = word + 1) begin
            step(1'b0, 0, 64'd0, 1'b1, word);
            check_read(pattern(word % 64 + 64, 0), pattern(word, 0), "read back");
        end

        // the read data stay until the next read
        step(1'b1, 9, pattern(9, 1), 1'b0, 0);
        check_read(pattern(127, 0), pattern(127, 0), "held read data");

        // a read of the word written at the same edge returns the old word
        step(1'b1, 5, pattern(5, 2), 1'b1, 5);
        check_read(pattern(69, 0), pattern(5, 0), "read during write");
        step(1'b0, 0, 64'd0, 1'b1, 5);
        check_read(pattern(5, 2), pattern(5, 2), "after the write");

        // scan shift holds both enables off
        scan_en = 1'b1;
        step(1'b1, 5, pattern(5, 3), 1'b1, 9);
        check_read(pattern(5, 2), pattern(5, 2), "read under scan shift");
        scan_en = 1'b0;
        step(1'b0, 0, 64'd0, 1'b1, 5);
        check_read(pattern(5, 2), pattern(5, 2), "write under scan shift");

        if (errors != 0) begin
            $fatal(1, "%0d errors", errors);
        end
        $display("register file testbench passed");
        $finish;
    end

endmodule
