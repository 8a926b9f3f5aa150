module cfr #(
    parameter LANES = 2
) (
    input  wire         clk,
    input  wire         clk_cfg,
    input  wire         rst_n,
    input  wire         rst_cfg_n,

    input  wire [63:0]  grid_tdata,
    input  wire         grid_tvalid,
    input  wire         grid_tlast,
    output wire         grid_tready,

    input  wire [31:0]  coef_tdata,
    input  wire         coef_tvalid,
    input  wire         coef_tlast,
    output wire         coef_tready,

    output wire [63:0]  out_tdata,
    output wire [3:0]   out_tid,
    output wire         out_tvalid,
    output wire         out_tlast,
    input  wire         out_tready,

    input  wire [11:0]  cfg_awaddr,
    input  wire         cfg_awvalid,
    output wire         cfg_awready,
    input  wire [31:0]  cfg_wdata,
    input  wire [3:0]   cfg_wstrb,
    input  wire         cfg_wvalid,
    output wire         cfg_wready,
    output wire [1:0]   cfg_bresp,
    output wire         cfg_bvalid,
    input  wire         cfg_bready,
    input  wire [11:0]  cfg_araddr,
    input  wire         cfg_arvalid,
    output wire         cfg_arready,
    output wire [31:0]  cfg_rdata,
    output wire [1:0]   cfg_rresp,
    output wire         cfg_rvalid,
    input  wire         cfg_rready,
    output wire         cfg_irq,

    input  wire         scan_en,
    input  wire [23:0]  scan_in,
    output wire [23:0]  scan_out
);

    // resets
    wire rst;
    wire cfg_rst;

    // unit clocks
    wire clk_seq;
    wire clk_macs;
    wire clk_budget;
    wire clk_coef;
    wire [LANES-1:0] clk_lane;

    // register bank to core
    wire         enable;
    wire [15:0]  clip_level;
    wire [3:0]   gain;
    wire [7:0]   user_mod;
    wire [127:0] user_pref;
    wire [1:0]   resume_field;
    wire [27:0]  inject_field;
    wire [2:0]   command;

    // status unit
    wire         clear_core_reset;
    wire [1:0]   resume;
    wire         inject;
    wire         core_reset;
    wire [8:0]   status;
    wire [15:0]  sec_count;
    wire [15:0]  ded_count;
    wire [15:0]  grid_discard_count;
    wire [15:0]  coef_discard_count;
    wire [15:0]  symbol_count;

    // sequencer events
    wire         symbol_busy;
    wire         symbol_done;
    wire [15:0]  symbol_cycles;
    wire         grid_framing;
    wire         grid_discard;
    wire [1:0]   sec;
    wire [1:0]   ded;

    // loader events and activity
    wire         coef_framing;
    wire         coef_discard;
    wire [1:0]   slot_valid;
    wire         active_slot;
    wire         coef_active;

    // sequencer to lanes
    wire                 hold;
    wire                 en;
    wire [15:0]          lane_clip_level;
    wire [3:0]           lane_gain;
    wire [LANES-1:0]     lane_in_valid;
    wire [32*LANES-1:0]  lane_in_data;
    wire [LANES-1:0]     lane_in_inverse;
    wire [LANES-1:0]     lane_in_clip;
    wire [LANES-1:0]     lane_out_valid;
    wire [9*LANES-1:0]   lane_out_index;
    wire [LANES-1:0]     lane_out_inverse;
    wire [LANES-1:0]     lane_out_clip;
    wire [32*LANES-1:0]  lane_out_data;
    wire [LANES-1:0]     lane_res_valid;
    wire [9*LANES-1:0]   lane_res_index;
    wire [32*LANES-1:0]  lane_res_data;

    // distortion stream
    wire         dist_valid;
    wire [31:0]  dist_data;
    wire [8:0]   dist_tone;
    wire [3:0]   dist_antenna;
    wire         dist_lane;
    wire         dist_first;
    wire         dist_last;
    wire         dist_iter;

    // schedule to the loader
    wire         iter_start;
    wire         window_start;
    wire         window_lane;
    wire [3:0]   window_antenna;
    wire         symbol_start;
    wire         coef_ready;

    // register file loading
    wire [1:0]   rf_we;
    wire [6:0]   rf_waddr0;
    wire [6:0]   rf_waddr1;
    wire [23:0]  rf_wdata0;
    wire [23:0]  rf_wdata1;

    // MAC array to budget unit
    wire         pre_valid;
    wire [8:0]   pre_tone;
    wire         pre_iter;
    wire         cur_valid;
    wire [8:0]   cur_tone;
    wire         cur_iter;
    wire [127:0] cur_error;

    // tone scales
    wire [9*LANES-1:0] scale_addr;
    wire [4*LANES-1:0] scale_data;
    wire               budget_done;

    assign en = !hold;

    // scan chains are stitched after placement
    assign scan_out = 24'd0;

    // resets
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

    // unit clock gates, open while the aligned reset is asserted
    // The sequencer gives no activity of its own yet, and its ready
    // outputs follow the register bank while it is idle, so its gate
    // stays open.
    cfr_clock_gate u_cg_seq (
        .clk(clk),
        .enable(1'b1),
        .scan_en(scan_en),
        .gclk(clk_seq)
    );

    cfr_clock_gate u_cg_macs (
        .clk(clk),
        .enable(symbol_busy || rst),
        .scan_en(scan_en),
        .gclk(clk_macs)
    );

    cfr_clock_gate u_cg_budget (
        .clk(clk),
        .enable(symbol_busy || rst),
        .scan_en(scan_en),
        .gclk(clk_budget)
    );

    // coef_tvalid of the last edge, on the free clock: the coefficient gate
    // opens one cycle after a valid, and the loader's ready waits for it
    reg coef_tvalid_seen;

    always @(posedge clk) begin
        if (rst) begin
            coef_tvalid_seen <= 1'b0;
        end else begin
            coef_tvalid_seen <= coef_tvalid;
        end
    end

    cfr_clock_gate u_cg_coef (
        .clk(clk),
        .enable(coef_active || rst),
        .scan_en(scan_en),
        .gclk(clk_coef)
    );

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : u_cg_lane
            cfr_clock_gate u_cg (
                .clk(clk),
                .enable(symbol_busy || rst),
                .scan_en(scan_en),
                .gclk(clk_lane[lane])
            );
        end
    endgenerate

    // register bank
    cfr_csr #(
        .LANES(LANES)
    ) u_csr (
        .clk(clk_cfg),
        .rst(cfg_rst),
        .awaddr(cfg_awaddr),
        .awvalid(cfg_awvalid),
        .awready(cfg_awready),
        .wdata(cfg_wdata),
        .wstrb(cfg_wstrb),
        .wvalid(cfg_wvalid),
        .wready(cfg_wready),
        .bresp(cfg_bresp),
        .bvalid(cfg_bvalid),
        .bready(cfg_bready),
        .araddr(cfg_araddr),
        .arvalid(cfg_arvalid),
        .arready(cfg_arready),
        .rdata(cfg_rdata),
        .rresp(cfg_rresp),
        .rvalid(cfg_rvalid),
        .rready(cfg_rready),
        .irq(cfg_irq),
        .enable(enable),
        .clip_level(clip_level),
        .gain(gain),
        .user_mod(user_mod),
        .user_pref(user_pref),
        .resume(resume_field),
        .inject(inject_field),
        .command(command),
        .status(status),
        .sec_count(sec_count),
        .ded_count(ded_count),
        .grid_discard(grid_discard_count),
        .coef_discard(coef_discard_count),
        .symbol_cycles(symbol_cycles),
        .symbol_count(symbol_count)
    );

    // status, counters and commands
    cfr_status u_status (
        .clk(clk),
        .rst(rst),
        .cfg_rst(cfg_rst),
        .command(command),
        .resume_in(resume_field),
        .clear_core_reset(clear_core_reset),
        .resume(resume),
        .inject(inject),
        .core_reset(core_reset),
        .busy(symbol_busy),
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

    // grid sequencer
    cfr_grid_seq #(
        .LANES(LANES)
    ) u_seq (
        .clk(clk_seq),
        .rst(rst),
        .scan_en(scan_en),
        .reg_enable(enable),
        .reg_clip_level(clip_level),
        .reg_gain(gain),
        .reg_resume_grid(resume[0]),
        .reg_inject(inject_field),
        .core_reset(core_reset),
        .cmd_clear_core_reset(clear_core_reset),
        .cmd_inject(inject),
        .busy(symbol_busy),
        .symbol_done(symbol_done),
        .symbol_cycles(symbol_cycles),
        .grid_framing(grid_framing),
        .grid_discard(grid_discard),
        .sec_events(sec),
        .ded_events(ded),
        .grid_tdata(grid_tdata),
        .grid_tvalid(grid_tvalid),
        .grid_tlast(grid_tlast),
        .grid_tready(grid_tready),
        .out_tdata(out_tdata),
        .out_tid(out_tid),
        .out_tvalid(out_tvalid),
        .out_tlast(out_tlast),
        .out_tready(out_tready),
        .lane_in_valid(lane_in_valid),
        .lane_in_data(lane_in_data),
        .lane_in_inverse(lane_in_inverse),
        .lane_in_clip(lane_in_clip),
        .clip_level(lane_clip_level),
        .gain(lane_gain),
        .lane_out_valid(lane_out_valid),
        .lane_out_index(lane_out_index),
        .lane_out_inverse(lane_out_inverse),
        .lane_out_clip(lane_out_clip),
        .lane_out_data(lane_out_data),
        .lane_res_valid(lane_res_valid),
        .lane_res_index(lane_res_index),
        .lane_res_data(lane_res_data),
        .dist_valid(dist_valid),
        .dist_data(dist_data),
        .dist_tone(dist_tone),
        .dist_antenna(dist_antenna),
        .dist_lane(dist_lane),
        .dist_first(dist_first),
        .dist_last(dist_last),
        .dist_iter(dist_iter),
        .iter_start(iter_start),
        .window_start(window_start),
        .window_lane(window_lane),
        .window_antenna(window_antenna),
        .symbol_start(symbol_start),
        .coef_ready(coef_ready),
        .scale_addr(scale_addr),
        .scale_data(scale_data),
        .budget_done(budget_done),
        .hold(hold)
    );

    // transform lanes
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : u_lane
            cfr_lane u_core (
                .clk(clk_lane[lane]),
                .rst(rst),
                .en(en),
                .scan_en(scan_en),
                .in_valid(lane_in_valid[lane]),
                .in_data(lane_in_data[32 * lane +: 32]),
                .in_inverse(lane_in_inverse[lane]),
                .in_clip(lane_in_clip[lane]),
                .clip_level(lane_clip_level),
                .gain(lane_gain),
                .out_valid(lane_out_valid[lane]),
                .out_index(lane_out_index[9 * lane +: 9]),
                .out_inverse(lane_out_inverse[lane]),
                .out_clip(lane_out_clip[lane]),
                .out_data(lane_out_data[32 * lane +: 32]),
                .res_valid(lane_res_valid[lane]),
                .res_index(lane_res_index[9 * lane +: 9]),
                .res_data(lane_res_data[32 * lane +: 32])
            );
        end
    endgenerate

    // MAC lanes and register file
    cfr_mac_array #(
        .LANES(LANES)
    ) u_macs (
        .clk(clk_macs),
        .rst(rst),
        .en(en),
        .scan_en(scan_en),
        .dist_valid(dist_valid),
        .dist_data(dist_data),
        .dist_tone(dist_tone),
        .dist_antenna(dist_antenna),
        .dist_lane(dist_lane),
        .dist_first(dist_first),
        .dist_last(dist_last),
        .dist_iter(dist_iter),
        .rf_we(rf_we),
        .rf_waddr0(rf_waddr0),
        .rf_waddr1(rf_waddr1),
        .rf_wdata0(rf_wdata0),
        .rf_wdata1(rf_wdata1),
        .pre_valid(pre_valid),
        .pre_tone(pre_tone),
        .pre_iter(pre_iter),
        .cur_valid(cur_valid),
        .cur_tone(cur_tone),
        .cur_iter(cur_iter),
        .cur_error(cur_error)
    );

    // budget check and tone scales
    cfr_budget #(
        .LANES(LANES)
    ) u_budget (
        .clk(clk_budget),
        .rst(rst),
        .en(en),
        .scan_en(scan_en),
        .symbol_start(symbol_start),
        .user_mod(user_mod),
        .user_pref(user_pref),
        .pre_valid(pre_valid),
        .pre_tone(pre_tone),
        .pre_iter(pre_iter),
        .cur_valid(cur_valid),
        .cur_tone(cur_tone),
        .cur_iter(cur_iter),
        .cur_error(cur_error),
        .scale_addr(scale_addr),
        .scale_data(scale_data),
        .budget_done(budget_done)
    );

    // coefficient loader
    cfr_coef_load #(
        .LANES(LANES)
    ) u_coef (
        .clk(clk_coef),
        .rst(rst),
        .scan_en(scan_en),
        .coef_tdata(coef_tdata),
        .coef_tvalid(coef_tvalid),
        .coef_tlast(coef_tlast),
        .coef_tready(coef_tready),
        .tvalid_seen(coef_tvalid_seen),
        .core_reset(core_reset),
        .clear_core_reset(clear_core_reset),
        .resume(resume[1]),
        .iter_start(iter_start),
        .window_start(window_start),
        .window_lane(window_lane),
        .window_antenna(window_antenna),
        .symbol_start(symbol_start),
        .coef_ready(coef_ready),
        .coef_busy(),
        .rf_we(rf_we),
        .rf_waddr0(rf_waddr0),
        .rf_waddr1(rf_waddr1),
        .rf_wdata0(rf_wdata0),
        .rf_wdata1(rf_wdata1),
        .framing(coef_framing),
        .discard(coef_discard),
        .slot_valid(slot_valid),
        .active_slot(active_slot),
        .active(coef_active)
    );

endmodule
