`timescale 1ns/1ps

module cfr_csr_tb;

    localparam real CLK_HALF = 5.0;

    reg          clk = 1'b1;
    reg          clk_cfg = 1'b0;
    reg          rst_n = 1'b0;
    reg          rst_cfg_n = 1'b0;

    reg  [11:0]  awaddr = 12'd0;
    reg          awvalid = 1'b0;
    wire         awready;
    reg  [31:0]  wdata = 32'd0;
    reg  [3:0]   wstrb = 4'd0;
    reg          wvalid = 1'b0;
    wire         wready;
    wire [1:0]   bresp;
    wire         bvalid;
    reg          bready = 1'b0;
    reg  [11:0]  araddr = 12'd0;
    reg          arvalid = 1'b0;
    wire         arready;
    wire [31:0]  rdata;
    wire [1:0]   rresp;
    wire         rvalid;
    reg          rready = 1'b0;
    wire         irq;

    wire         rst;
    wire         cfg_rst;
    wire         enable;
    wire [15:0]  clip_level;
    wire [3:0]   gain;
    wire [7:0]   user_mod;
    wire [127:0] user_pref;
    wire [1:0]   resume_reg;
    wire [27:0]  inject_reg;
    wire [2:0]   command;

    wire         clear_core_reset;
    wire [1:0]   resume;
    wire         inject;
    wire         core_reset;

    reg          busy = 1'b0;
    reg          symbol_done = 1'b0;
    reg  [15:0]  symbol_cycles = 16'd0;
    reg          grid_framing = 1'b0;
    reg          grid_discard = 1'b0;
    reg  [1:0]   sec = 2'd0;
    reg  [1:0]   ded = 2'd0;
    reg          coef_framing = 1'b0;
    reg          coef_discard = 1'b0;
    reg  [1:0]   slot_valid = 2'd0;
    reg          active_slot = 1'b0;

    wire [8:0]   status;
    wire [15:0]  sec_count;
    wire [15:0]  ded_count;
    wire [15:0]  grid_discard_count;
    wire [15:0]  coef_discard_count;
    wire [15:0]  symbol_count;

    integer      errors = 0;
    integer      clear_core_reset_pulses = 0;
    integer      clear_status_pulses = 0;
    integer      inject_pulses = 0;
    reg  [1:0]   resume_at_clear = 2'd0;
    reg  [31:0]  value;
    integer      index;

    always #(CLK_HALF) clk = !clk;
    always #(2 * CLK_HALF) clk_cfg = !clk_cfg;

    cfr_reset_sync u_rst_core (
        .clk(clk),
        .rst_n(rst_n),
        .rst(rst)
    );

    cfr_reset_sync u_rst_cfg (
        .clk(clk_cfg),
        .rst_n(rst_cfg_n),
        .rst(cfg_rst)
    );

    cfr_csr #(
        .LANES(2)
    ) u_csr (
        .clk(clk_cfg),
        .rst(cfg_rst),
        .awaddr(awaddr),
        .awvalid(awvalid),
        .awready(awready),
        .wdata(wdata),
        .wstrb(wstrb),
        .wvalid(wvalid),
        .wready(wready),
        .bresp(bresp),
        .bvalid(bvalid),
        .bready(bready),
        .araddr(araddr),
        .arvalid(arvalid),
        .arready(arready),
        .rdata(rdata),
        .rresp(rresp),
        .rvalid(rvalid),
        .rready(rready),
        .irq(irq),
        .enable(enable),
        .clip_level(clip_level),
        .gain(gain),
        .user_mod(user_mod),
        .user_pref(user_pref),
        .resume(resume_reg),
        .inject(inject_reg),
        .command(command),
        .status(status),
        .sec_count(sec_count),
        .ded_count(ded_count),
        .grid_discard(grid_discard_count),
        .coef_discard(coef_discard_count),
        .symbol_cycles(symbol_cycles),
        .symbol_count(symbol_count)
    );

    cfr_status u_status (
        .clk(clk),
        .rst(rst),
        .cfg_rst(cfg_rst),
        .command(command),
        .resume_in(resume_reg),
        .clear_core_reset(clear_core_reset),
        .resume(resume),
        .inject(inject),
        .core_reset(core_reset),
        .busy(busy),
        .symbol_done(symbol_done),
        .grid_framing(grid_framing),
        .grid_discard(grid_discard),
        .sec(sec),
        .ded(ded),
        .coef_framing(coef_framing),
        .coef_discard(coef_discard),
        .slot_valid(slot_valid),
        .active_slot(active_slot),
        .status(status),
        .sec_count(sec_count),
        .ded_count(ded_count),
        .grid_discard_count(grid_discard_count),
        .coef_discard_count(coef_discard_count),
        .symbol_count(symbol_count)
    );

    // command pulses seen by the core
    always @(posedge clk) begin
        if (clear_core_reset === 1'b1) begin
            clear_core_reset_pulses <= clear_core_reset_pulses + 1;
            resume_at_clear <= resume;
        end
        if (u_status.clear_status === 1'b1) begin
            clear_status_pulses <= clear_status_pulses + 1;
        end
        if (inject === 1'b1) begin
            inject_pulses <= inject_pulses + 1;
        end
    end

    // a response is always OKAY
    always @(posedge clk_cfg) begin
        if (bvalid === 1'b1 && bresp !== 2'b00) begin
            $error("bresp %b", bresp);
        end
        if (rvalid === 1'b1 && rresp !== 2'b00) begin
            $error("rresp %b", rresp);
        end
    end

    task automatic check(input [8*24-1:0] name, input [31:0] got, input [31:0] want);
        if (got !== want) begin
            errors = errors + 1;
            $error("%0s: got %h, want %h", name, got, want);
        end
    endtask

    task automatic cfg_cycles(input integer count);
        repeat (count) @(posedge clk_cfg);
        #1;
    endtask

    task automatic clk_cycles(input integer count);
        repeat (count) @(posedge clk);
        #1;
    endtask

    // order 0: address and data together, 1: address first, 2: data first
    task automatic write(input [11:0] address, input [31:0] data, input [3:0] strobe, input integer order);
        reg aw_done;
        reg w_done;
        reg aw_now;
        reg w_now;
        integer waited;
        aw_done = 1'b0;
        w_done = 1'b0;
        @(posedge clk_cfg);
        #1;
        awaddr = address;
        wdata = data;
        wstrb = strobe;
        awvalid = (order != 2);
        wvalid = (order != 1);
        waited = 0;
        while (!(aw_done && w_done)) begin
            @(negedge clk_cfg);
            aw_now = awvalid && awready;
            w_now = wvalid && wready;
            @(posedge clk_cfg);
            #1;
            if (aw_now) begin
                aw_done = 1'b1;
                awvalid = 1'b0;
                if (order == 1) begin
                    wvalid = 1'b1;
                end
            end
            if (w_now) begin
                w_done = 1'b1;
                wvalid = 1'b0;
                if (order == 2) begin
                    awvalid = 1'b1;
                end
            end
            waited = waited + 1;
            if (waited > 20) begin
                errors = errors + 1;
                $error("write to %h not accepted", address);
                aw_done = 1'b1;
                w_done = 1'b1;
            end
        end
        awvalid = 1'b0;
        wvalid = 1'b0;
        bready = 1'b1;
        waited = 0;
        forever begin
            @(negedge clk_cfg);
            if (bvalid === 1'b1) begin
                break;
            end
            waited = waited + 1;
            if (waited > 20) begin
                errors = errors + 1;
                $error("no response to the write to %h", address);
                break;
            end
        end
        @(posedge clk_cfg);
        #1;
        bready = 1'b0;
    endtask

    task automatic read(input [11:0] address, output [31:0] data);
        integer waited;
        @(posedge clk_cfg);
        #1;
        araddr = address;
        arvalid = 1'b1;
        waited = 0;
        forever begin
            @(negedge clk_cfg);
            if (arready === 1'b1) begin
                break;
            end
            waited = waited + 1;
            if (waited > 20) begin
                errors = errors + 1;
                $error("read of %h not accepted", address);
                break;
            end
        end
        @(posedge clk_cfg);
        #1;
        arvalid = 1'b0;
        rready = 1'b1;
        waited = 0;
        forever begin
            @(negedge clk_cfg);
            if (rvalid === 1'b1) begin
                break;
            end
            waited = waited + 1;
            if (waited > 20) begin
                errors = errors + 1;
                $error("no data for the read of %h", address);
                break;
            end
        end
        data = rdata;
        @(posedge clk_cfg);
        #1;
        rready = 1'b0;
    endtask

    task automatic expect_read(input [8*24-1:0] name, input [11:0] address, input [31:0] want);
        reg [31:0] got;
        read(address, got);
        check(name, got, want);
    endtask

    task automatic expect_pulses(input integer core, input integer clear, input integer arm);
        clk_cycles(4);
        check("clear_core_reset pulses", clear_core_reset_pulses, core);
        check("clear_status pulses", clear_status_pulses, clear);
        check("inject pulses", inject_pulses, arm);
    endtask

    task automatic reset_core(input integer cycles);
        @(posedge clk);
        #3;
        rst_n = 1'b0;
        clk_cycles(cycles);
        #2;
        rst_n = 1'b1;
        clk_cycles(8);
    endtask

    task automatic reset_cfg(input integer cycles);
        @(posedge clk_cfg);
        #7;
        rst_cfg_n = 1'b0;
        cfg_cycles(cycles);
        #4;
        rst_cfg_n = 1'b1;
        cfg_cycles(6);
    endtask

    task automatic expect_reset_values;
        expect_read("ID", 12'h000, 32'h43465202);
        expect_read("CTRL", 12'h004, 32'h0);
        expect_read("COMMAND", 12'h008, 32'h0);
        expect_read("RESUME", 12'h00C, 32'h0);
        expect_read("IRQ_ENABLE", 12'h014, 32'h0);
        expect_read("CLIP_LEVEL", 12'h018, 32'h0000FFFF);
        expect_read("RESIDUAL_GAIN", 12'h01C, 32'h5);
        for (index = 0; index < 4; index = index + 1) begin
            expect_read("USER_MOD", 12'h020 + 8 * index, 32'h0);
            expect_read("USER_PREF", 12'h024 + 8 * index, 32'h0);
        end
        expect_read("INJECT", 12'h058, 32'h0);
        check("enable", enable, 0);
        check("clip_level", clip_level, 16'hFFFF);
        check("gain", gain, 5);
        check("user_mod", user_mod, 0);
        check("user_pref", user_pref[31:0] | user_pref[63:32] | user_pref[95:64] | user_pref[127:96], 0);
        check("inject fields", inject_reg, 0);
    endtask

    task automatic expect_counters(input [15:0] want);
        expect_read("SEC_COUNT", 12'h040, {16'd0, want});
        expect_read("DED_COUNT", 12'h044, {16'd0, want});
        expect_read("GRID_DISCARD", 12'h048, {16'd0, want});
        expect_read("COEF_DISCARD", 12'h04C, {16'd0, want});
    endtask

    // read-write fields: address, width mask, reset value
    task automatic strobe_test(input [11:0] address, input [31:0] fields, input [31:0] reset_value);
        reg [31:0] want;
        integer lane;
        write(address, 32'h0, 4'hF, 0);
        for (lane = 0; lane < 4; lane = lane + 1) begin
            write(address, 32'hFFFF_FFFF, 4'b0001 << lane, lane % 3);
            want = fields & ({32{1'b0}} | (32'hFF << (8 * lane)));
            expect_read("strobe", address, want);
            write(address, 32'h0, 4'hF, 0);
        end
        write(address, 32'hA5A5_5A5A, 4'b0000, 0);
        expect_read("no strobe", address, 32'h0);
        write(address, 32'hFFFF_FFFF, 4'hF, 0);
        expect_read("all strobes", address, fields);
        write(address, reset_value, 4'hF, 0);
    endtask

    task automatic pulse_events(input integer cycles, input [1:0] both);
        @(posedge clk);
        #1;
        sec = both;
        ded = both;
        grid_discard = 1'b1;
        coef_discard = 1'b1;
        clk_cycles(cycles);
        sec = 2'd0;
        ded = 2'd0;
        grid_discard = 1'b0;
        coef_discard = 1'b0;
        clk_cycles(2);
    endtask

    // one cycle of one event line
    task automatic pulse(input integer line);
        case (line)
            2: symbol_done = 1'b1;
            3: grid_framing = 1'b1;
            4: coef_framing = 1'b1;
            default: ded = 2'd2;
        endcase
        clk_cycles(1);
        symbol_done = 1'b0;
        grid_framing = 1'b0;
        coef_framing = 1'b0;
        ded = 2'b00;
    endtask

    initial begin
        // power-on: both resets, readies low throughout
        clk_cycles(2);
        for (index = 0; index < 8; index = index + 1) begin
            @(negedge clk_cfg);
            if (index > 3) begin
                check("awready in reset", awready, 0);
                check("wready in reset", wready, 0);
                check("arready in reset", arready, 0);
                check("bvalid in reset", bvalid, 0);
                check("rvalid in reset", rvalid, 0);
            end
        end
        rst_n = 1'b1;
        rst_cfg_n = 1'b1;
        cfg_cycles(6);
        check("irq after reset", irq, 0);
        check("core_reset after reset", core_reset, 1);

        // reset values and unlisted addresses
        expect_reset_values();
        expect_read("STATUS", 12'h010, 32'h1);
        expect_counters(16'd0);
        expect_read("SYMBOL_CYCLES", 12'h050, 32'h0);
        expect_read("SYMBOL_COUNT", 12'h054, 32'h0);
        expect_read("unlisted 05C", 12'h05C, 32'h0);
        expect_read("unlisted 100", 12'h100, 32'h0);
        expect_read("unlisted FFC", 12'hFFC, 32'h0);
        expect_read("ID, byte address", 12'h003, 32'h43465202);
        write(12'hFFC, 32'hFFFF_FFFF, 4'hF, 0);
        write(12'h010, 32'hFFFF_FFFF, 4'hF, 0);
        write(12'h000, 32'hFFFF_FFFF, 4'hF, 0);
        expect_reset_values();
        expect_read("STATUS after write", 12'h010, 32'h1);
        expect_pulses(0, 0, 0);

        // strobes on every read-write register
        strobe_test(12'h004, 32'h0000_0001, 32'h0);
        strobe_test(12'h00C, 32'h0000_0003, 32'h0);
        strobe_test(12'h014, 32'h0000_01E0, 32'h0);
        strobe_test(12'h018, 32'h0000_FFFF, 32'h0000_FFFF);
        strobe_test(12'h01C, 32'h0000_000F, 32'h5);
        for (index = 0; index < 4; index = index + 1) begin
            strobe_test(12'h020 + 8 * index, 32'h0000_0003, 32'h0);
            strobe_test(12'h024 + 8 * index, 32'hFFFF_FFFF, 32'h0);
        end
        strobe_test(12'h058, 32'h0FFF_FFFF, 32'h0);
        expect_reset_values();
        expect_pulses(0, 0, 0);

        // fields reach the core
        write(12'h004, 32'h1, 4'hF, 1);
        write(12'h018, 32'h1234, 4'hF, 2);
        write(12'h01C, 32'h9, 4'hF, 0);
        write(12'h020, 32'h1, 4'hF, 0);
        write(12'h028, 32'h2, 4'hF, 0);
        write(12'h030, 32'h3, 4'hF, 0);
        write(12'h038, 32'h2, 4'hF, 0);
        write(12'h024, 32'h1111_0001, 4'hF, 0);
        write(12'h02C, 32'h2222_0002, 4'hF, 0);
        write(12'h034, 32'h3333_0003, 4'hF, 0);
        write(12'h03C, 32'h4444_0004, 4'hF, 0);
        write(12'h058, 32'h0ABC_DEF1, 4'hF, 0);
        check("enable set", enable, 1);
        check("clip_level set", clip_level, 16'h1234);
        check("gain 9", gain, 9);
        check("user_mod set", user_mod, 8'b10_11_10_01);
        check("user_pref 0", user_pref[31:0], 32'h1111_0001);
        check("user_pref 3", user_pref[127:96], 32'h4444_0004);
        check("inject fields set", inject_reg, 28'hABC_DEF1);
        write(12'h01C, 32'hF, 4'hF, 0);
        check("gain over 9", gain, 9);
        expect_read("RESIDUAL_GAIN over 9", 12'h01C, 32'hF);
        write(12'h01C, 32'h3, 4'hF, 0);
        check("gain 3", gain, 3);

        // each command once, then twice
        write(12'h00C, 32'h2, 4'hF, 0);
        write(12'h008, 32'h1, 4'hF, 0);
        expect_pulses(1, 0, 0);
        check("core_reset cleared", core_reset, 0);
        check("resume with the clear", resume_at_clear, 2'b10);
        expect_read("STATUS after clear", 12'h010, 32'h0);
        write(12'h008, 32'h2, 4'hF, 1);
        expect_pulses(1, 1, 0);
        write(12'h008, 32'h4, 4'hF, 2);
        expect_pulses(1, 1, 1);
        write(12'h00C, 32'h1, 4'hF, 0);
        write(12'h008, 32'h1, 4'hF, 0);
        write(12'h008, 32'h2, 4'hF, 0);
        write(12'h008, 32'h4, 4'hF, 0);
        expect_pulses(2, 2, 2);
        check("resume with the second clear", resume_at_clear, 2'b01);
        write(12'h008, 32'h7, 4'hF, 0);
        expect_pulses(3, 3, 3);
        write(12'h008, 32'h7, 4'hE, 0);
        expect_pulses(3, 3, 3);
        expect_read("COMMAND reads 0", 12'h008, 32'h0);
        check("toggles at 1", command, 3'b111);

        // reset of clk alone with every toggle at 1
        reset_core(4);
        expect_pulses(3, 3, 3);
        check("core_reset after clk reset", core_reset, 1);
        check("settings kept", clip_level, 16'h1234);
        expect_read("INJECT kept", 12'h058, 32'h0ABC_DEF1);
        write(12'h008, 32'h1, 4'hF, 0);
        expect_pulses(4, 3, 3);
        check("core_reset cleared again", core_reset, 0);
        write(12'h008, 32'h1, 4'hF, 0);
        expect_pulses(5, 3, 3);
        check("toggles at 1 again", command, 3'b111);

        // reset of clk_cfg alone with every toggle at 1
        reset_cfg(3);
        expect_pulses(5, 3, 3);
        check("toggles reset", command, 3'b000);
        check("core_reset untouched", core_reset, 0);
        expect_reset_values();
        write(12'h008, 32'h6, 4'hF, 0);
        expect_pulses(5, 4, 4);

        // both resets together, then each across the other's release
        write(12'h008, 32'h7, 4'hF, 0);
        expect_pulses(6, 5, 5);
        fork
            reset_core(6);
            reset_cfg(2);
        join
        expect_pulses(6, 5, 5);
        write(12'h008, 32'h7, 4'hF, 0);
        expect_pulses(7, 6, 6);
        fork
            reset_core(2);
            reset_cfg(5);
        join
        expect_pulses(7, 6, 6);
        check("core_reset after both", core_reset, 1);

        // a command written while the core is in reset is not taken
        @(posedge clk);
        #3;
        rst_n = 1'b0;
        write(12'h008, 32'h7, 4'hF, 0);
        clk_cycles(4);
        rst_n = 1'b1;
        clk_cycles(8);
        expect_pulses(7, 6, 6);
        check("core_reset held", core_reset, 1);
        write(12'h008, 32'h1, 4'hF, 0);
        expect_pulses(8, 6, 6);

        // counters: two events a cycle, clear, saturation
        pulse_events(10, 2'd2);
        expect_read("SEC_COUNT", 12'h040, 32'd20);
        expect_read("DED_COUNT", 12'h044, 32'd20);
        expect_read("GRID_DISCARD", 12'h048, 32'd10);
        expect_read("COEF_DISCARD", 12'h04C, 32'd10);
        expect_read("STATUS ded", 12'h010, 32'h080);
        pulse_events(3, 2'd3);
        expect_read("SEC_COUNT three a cycle", 12'h040, 32'd29);
        pulse_events(3, 2'd1);
        expect_read("DED_COUNT one a cycle", 12'h044, 32'd32);
        write(12'h008, 32'h2, 4'hF, 0);
        expect_counters(16'd0);
        expect_read("STATUS cleared", 12'h010, 32'h0);
        pulse_events(32767, 2'd2);
        expect_read("SEC_COUNT one short", 12'h040, 32'h0000_FFFE);
        pulse_events(1, 2'd3);
        expect_read("SEC_COUNT full", 12'h040, 32'h0000_FFFF);
        expect_read("DED_COUNT full", 12'h044, 32'h0000_FFFF);
        expect_read("GRID_DISCARD half", 12'h048, 32'd32768);
        pulse_events(32768, 2'd1);
        expect_read("SEC_COUNT saturated", 12'h040, 32'h0000_FFFF);
        expect_read("GRID_DISCARD saturated", 12'h048, 32'h0000_FFFF);
        expect_read("COEF_DISCARD saturated", 12'h04C, 32'h0000_FFFF);

        // clear in the cycle of an event: the clear wins
        write(12'h008, 32'h2, 4'hF, 0);
        @(posedge clk);
        #1;
        sec = 2'd3;
        ded = 2'd1;
        grid_discard = 1'b1;
        coef_discard = 1'b1;
        grid_framing = 1'b1;
        fork
            write(12'h008, 32'h2, 4'hF, 0);
            begin
                forever begin
                    @(negedge clk);
                    if (u_status.clear_status === 1'b1) begin
                        break;
                    end
                end
                @(posedge clk);
                #1;
                sec = 2'b00;
                ded = 2'b00;
                grid_discard = 1'b0;
                coef_discard = 1'b0;
                grid_framing = 1'b0;
            end
        join
        expect_counters(16'd0);
        expect_read("STATUS clear wins", 12'h010, 32'h0);

        // sticky bits and the interrupt
        write(12'h014, 32'h1E0, 4'hF, 0);
        cfg_cycles(2);
        check("irq idle", irq, 0);
        @(posedge clk);
        #1;
        pulse(3);
        cfg_cycles(2);
        check("irq grid_framing", irq, 1);
        expect_read("STATUS grid_framing", 12'h010, 32'h020);
        write(12'h014, 32'h1C0, 4'hF, 0);
        cfg_cycles(2);
        check("irq masked", irq, 0);
        write(12'h008, 32'h2, 4'hF, 0);
        pulse(4);
        cfg_cycles(2);
        check("irq coef_framing", irq, 1);
        write(12'h008, 32'h2, 4'hF, 0);
        cfg_cycles(2);
        check("irq cleared", irq, 0);
        pulse(5);
        cfg_cycles(2);
        check("irq ded", irq, 1);
        write(12'h014, 32'h000, 4'h2, 0);
        cfg_cycles(2);
        check("irq enable byte 1 only", irq, 1);
        write(12'h014, 32'h100, 4'hF, 0);
        cfg_cycles(2);
        check("irq ded masked", irq, 0);
        write(12'h008, 32'h2, 4'hF, 0);

        // slot state passes through
        slot_valid = 2'b10;
        active_slot = 1'b1;
        expect_read("STATUS slots", 12'h010, 32'h018);
        slot_valid = 2'b01;
        active_slot = 1'b0;
        expect_read("STATUS slot 0", 12'h010, 32'h004);
        slot_valid = 2'b00;

        // busy, symbol count and cycles
        busy = 1'b1;
        symbol_cycles = 16'd25185;
        expect_read("STATUS busy", 12'h010, 32'h002);
        expect_read("SYMBOL_CYCLES", 12'h050, 32'd25185);
        busy = 1'b0;
        @(posedge clk);
        #1;
        pulse(2);
        clk_cycles(1);
        check("symbol_count", symbol_count, 1);
        expect_read("SYMBOL_COUNT", 12'h054, 32'd1);
        expect_read("STATUS done", 12'h010, 32'h100);
        check("irq done", irq, 1);
        for (index = 0; index < 4; index = index + 1) begin
            pulse(2);
        end
        symbol_cycles = 16'd5;
        expect_read("SYMBOL_COUNT 5", 12'h054, 32'd5);
        write(12'h008, 32'h2, 4'hF, 0);
        expect_read("SYMBOL_COUNT kept", 12'h054, 32'd5);
        reset_core(3);
        expect_read("SYMBOL_COUNT reset", 12'h054, 32'd0);

        // a write and a read in one cycle
        araddr = 12'h018;
        arvalid = 1'b1;
        write(12'h018, 32'h0000_0777, 4'hF, 0);
        rready = 1'b1;
        @(negedge clk_cfg);
        check("rvalid beside the write", rvalid, 1);
        arvalid = 1'b0;
        @(posedge clk_cfg);
        #1;
        rready = 1'b0;
        expect_read("CLIP_LEVEL after both", 12'h018, 32'h777);

        // held responses wait for their ready
        awaddr = 12'h004;
        wdata = 32'h0;
        wstrb = 4'hF;
        awvalid = 1'b1;
        wvalid = 1'b1;
        cfg_cycles(2);
        awvalid = 1'b0;
        wvalid = 1'b0;
        cfg_cycles(6);
        check("bvalid held", bvalid, 1);
        check("awready while a response waits", awready, 0);
        bready = 1'b1;
        cfg_cycles(1);
        bready = 1'b0;
        check("bvalid taken", bvalid, 0);
        araddr = 12'h000;
        arvalid = 1'b1;
        cfg_cycles(1);
        arvalid = 1'b0;
        cfg_cycles(6);
        check("rvalid held", rvalid, 1);
        check("rdata held", rdata, 32'h43465202);
        check("arready while data wait", arready, 0);
        rready = 1'b1;
        cfg_cycles(1);
        rready = 1'b0;
        check("rvalid taken", rvalid, 0);

        // a reset of clk_cfg drops a waiting response
        awvalid = 1'b1;
        wvalid = 1'b1;
        cfg_cycles(3);
        awvalid = 1'b0;
        wvalid = 1'b0;
        check("bvalid before reset", bvalid, 1);
        reset_cfg(2);
        check("bvalid dropped", bvalid, 0);
        check("awready after reset", awready, 1);

        if (errors == 0) begin
            $display("PASS cfr_csr_tb");
        end else begin
            $error("FAIL cfr_csr_tb: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #50_000_000;
        $error("watchdog");
        $finish;
    end

endmodule
