module cfr_grid_seq #(
  parameter LANES = 2
) (
  input clk,
  input rst,
  input scan_en,
  input reg_enable,
  input [15:0] reg_clip_level,
  input [3:0] reg_gain,
  input reg_resume_grid,
  input [27:0] reg_inject,
  input core_reset,
  input cmd_clear_core_reset,
  input cmd_inject,
  output busy,
  output reg symbol_done,
  output reg [15:0] symbol_cycles,
  output grid_framing,
  output grid_discard,
  output reg [1:0] sec_events,
  output reg [1:0] ded_events,
  input [63:0] grid_tdata,
  input grid_tvalid,
  input grid_tlast,
  output grid_tready,
  output [63:0] out_tdata,
  output [3:0] out_tid,
  output out_tvalid,
  output out_tlast,
  input out_tready,
  output [LANES-1:0] lane_in_valid,
  output [32*LANES-1:0] lane_in_data,
  output [LANES-1:0] lane_in_inverse,
  output [LANES-1:0] lane_in_clip,
  output [15:0] clip_level,
  output [3:0] gain,
  input [LANES-1:0] lane_out_valid,
  input [9*LANES-1:0] lane_out_index,
  input [LANES-1:0] lane_out_inverse,
  input [LANES-1:0] lane_out_clip,
  input [32*LANES-1:0] lane_out_data,
  input [LANES-1:0] lane_res_valid,
  input [9*LANES-1:0] lane_res_index,
  input [32*LANES-1:0] lane_res_data,
  output reg dist_valid,
  output reg [31:0] dist_data,
  output reg [8:0] dist_tone,
  output reg [3:0] dist_antenna,
  output reg dist_lane,
  output reg dist_first,
  output reg dist_last,
  output reg dist_iter,
  output iter_start,
  output reg window_start,
  output reg window_lane,
  output reg [3:0] window_antenna,
  output symbol_start,
  input coef_ready,
  output [17:0] scale_addr,
  input [7:0] scale_data,
  input budget_done,
  output reg hold
);
  localparam FIFO_STORE = 4;

  wire en = ~hold;

  // schedule
  wire [4:0] loaded;
  wire pending;
  wire frame_error;
  wire abort_req;
  wire grid_release;
  wire abort_done;
  wire final_done;
  wire wait_next;
  wire running;
  wire [1:0] iter;
  wire slot_enter;
  wire slot_ready;
  wire feed_valid;
  wire [8:0] feed_index;
  wire rec_push;
  wire [2*LANES-1:0] kind;
  wire [4*LANES-1:0] antenna;

  cfr_seq_sched #(
    .LANES(LANES)
  ) u_sched (
    .clk(clk),
    .rst(rst),
    .en(en),
    .enable(reg_enable),
    .coef_ready(coef_ready),
    .budget_done(budget_done),
    .reg_clip_level(reg_clip_level),
    .reg_gain(reg_gain),
    .pending(pending),
    .loaded(loaded),
    .frame_error(frame_error),
    .abort_req(abort_req),
    .clip_level(clip_level),
    .gain(gain),
    .symbol_start(symbol_start),
    .iter_start(iter_start),
    .grid_release(grid_release),
    .abort_done(abort_done),
    .final_done(final_done),
    .wait_next(wait_next),
    .running(running),
    .iter(iter),
    .slot_enter(slot_enter),
    .slot_ready(slot_ready),
    .feed_valid(feed_valid),
    .feed_index(feed_index),
    .rec_push(rec_push),
    .kind(kind),
    .antenna(antenna)
  );

  // grid input
  wire [1:0] e_valid;
  wire e_group;
  wire [1:0] e_local0;
  wire [1:0] e_local1;
  wire [10:0] e_addr0;
  wire [10:0] e_addr1;
  wire [31:0] e_data0;
  wire [31:0] e_data1;
  wire [1:0] e_go;
  wire first_beat;
  wire dropped;

  cfr_seq_input u_input (
    .clk(clk),
    .rst(rst),
    .core_reset(core_reset),
    .clear_core_reset(cmd_clear_core_reset),
    .resume_grid(reg_resume_grid),
    .enable(reg_enable),
    .grid_tdata(grid_tdata),
    .grid_tvalid(grid_tvalid),
    .grid_tlast(grid_tlast),
    .grid_tready(grid_tready),
    .symbol_start(symbol_start),
    .grid_release(grid_release),
    .abort_done(abort_done),
    .loaded(loaded),
    .pending(pending),
    .frame_error(frame_error),
    .abort_req(abort_req),
    .e_valid(e_valid),
    .e_group(e_group),
    .e_local0(e_local0),
    .e_local1(e_local1),
    .e_addr0(e_addr0),
    .e_addr1(e_addr1),
    .e_data0(e_data0),
    .e_data1(e_data1),
    .e_go(e_go),
    .first_beat(first_beat),
    .dropped(dropped),
    .framing(grid_framing),
    .discarded(grid_discard)
  );

  // lanes: feed, and collection of their outputs
  wire [233:0] words;
  wire [LANES-1:0] rd_group;
  wire [LANES-1:0] rd_x_valid;
  wire [3*LANES-1:0] rd_x_local;
  wire [11*LANES-1:0] rd_x_addr;
  wire [LANES-1:0] rd_d_valid;
  wire [3*LANES-1:0] rd_d_local;
  wire [11*LANES-1:0] rd_d_addr;
  wire [LANES-1:0] wb_valid;
  wire [LANES-1:0] wb_group;
  wire [2*LANES-1:0] wb_local;
  wire [11*LANES-1:0] wb_addr;
  wire [32*LANES-1:0] wb_word;
  wire [LANES-1:0] wb_next_valid;
  wire [LANES-1:0] wb_next_group;
  wire [3*LANES-1:0] wb_next_local;
  wire [2*LANES-1:0] lane_sec;
  wire [2*LANES-1:0] lane_ded;
  wire [LANES-1:0] res_push;
  wire [LANES-1:0] res_group;
  wire [2*LANES-1:0] res_local;
  wire [11*LANES-1:0] res_addr;
  wire [32*LANES-1:0] res_word;
  wire [2*LANES-1:0] res_next_group;
  wire [3*LANES-1:0] res_next_local;
  wire [LANES-1:0] dw_push;
  wire [LANES-1:0] dw_group;
  wire [2*LANES-1:0] dw_local;
  wire [11*LANES-1:0] dw_addr;
  wire [32*LANES-1:0] dw_word;
  wire [2*LANES-1:0] dw_next_group;
  wire [3*LANES-1:0] dw_next_local;
  wire [9*LANES-1:0] dw_tone;
  wire [4*LANES-1:0] dw_antenna;
  wire [LANES-1:0] dw_iter;
  wire [LANES-1:0] window;
  wire [4*LANES-1:0] window_ant;
  wire [LANES-1:0] fin_valid;
  wire [4*LANES-1:0] fin_antenna;

  genvar l;

  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_lane
      cfr_seq_feed #(
        .LANE(l),
        .LANES(LANES)
      ) u_feed (
        .clk(clk),
        .rst(rst),
        .en(en),
        .flush(abort_done),
        .iter(iter),
        .kind(kind[2 * l +: 2]),
        .antenna(antenna[4 * l +: 4]),
        .slot_enter(slot_enter),
        .slot_ready(slot_ready),
        .feed_valid(feed_valid),
        .feed_index(feed_index),
        .scale_addr(scale_addr[9 * l +: 9]),
        .scale_data(scale_data[4 * l +: 4]),
        .rd_group(rd_group[l]),
        .rd_x_valid(rd_x_valid[l]),
        .rd_x_local(rd_x_local[3 * l +: 3]),
        .rd_x_addr(rd_x_addr[11 * l +: 11]),
        .rd_d_valid(rd_d_valid[l]),
        .rd_d_local(rd_d_local[3 * l +: 3]),
        .rd_d_addr(rd_d_addr[11 * l +: 11]),
        .words(words),
        .in_valid(lane_in_valid[l]),
        .in_data(lane_in_data[32 * l +: 32]),
        .in_inverse(lane_in_inverse[l]),
        .in_clip(lane_in_clip[l]),
        .wb_valid(wb_valid[l]),
        .wb_group(wb_group[l]),
        .wb_local(wb_local[2 * l +: 2]),
        .wb_addr(wb_addr[11 * l +: 11]),
        .wb_data(wb_word[32 * l +: 32]),
        .wb_next_valid(wb_next_valid[l]),
        .wb_next_group(wb_next_group[l]),
        .wb_next_local(wb_next_local[3 * l +: 3]),
        .sec(lane_sec[2 * l +: 2]),
        .ded(lane_ded[2 * l +: 2])
      );

      cfr_seq_collect #(
        .LANES(LANES)
      ) u_collect (
        .clk(clk),
        .rst(rst),
        .en(en),
        .abort(abort_done),
        .rec_push(rec_push & (kind[2 * l +: 2] != 2'd0)),
        .rec_kind(kind[2 * l +: 2]),
        .rec_iter(iter),
        .rec_antenna(antenna[4 * l +: 4]),
        .out_valid(lane_out_valid[l]),
        .out_index(lane_out_index[9 * l +: 9]),
        .out_inverse(lane_out_inverse[l]),
        .out_clip(lane_out_clip[l]),
        .out_data(lane_out_data[32 * l +: 32]),
        .res_valid(lane_res_valid[l]),
        .res_index(lane_res_index[9 * l +: 9]),
        .res_data(lane_res_data[32 * l +: 32]),
        .res_push(res_push[l]),
        .res_group(res_group[l]),
        .res_local(res_local[2 * l +: 2]),
        .res_addr(res_addr[11 * l +: 11]),
        .res_word(res_word[32 * l +: 32]),
        .res_next_group(res_next_group[2 * l +: 2]),
        .res_next_local(res_next_local[3 * l +: 3]),
        .dist_push(dw_push[l]),
        .dist_group(dw_group[l]),
        .dist_local(dw_local[2 * l +: 2]),
        .dist_addr(dw_addr[11 * l +: 11]),
        .dist_word(dw_word[32 * l +: 32]),
        .dist_next_group(dw_next_group[2 * l +: 2]),
        .dist_next_local(dw_next_local[3 * l +: 3]),
        .dist_tone(dw_tone[9 * l +: 9]),
        .dist_antenna(dw_antenna[4 * l +: 4]),
        .dist_iter(dw_iter[l]),
        .window(window[l]),
        .window_antenna(window_ant[4 * l +: 4]),
        .fin_valid(fin_valid[l]),
        .fin_antenna(fin_antenna[4 * l +: 4])
      );
    end
    if (LANES == 1) begin : g_one
      assign scale_addr[17:9] = 9'd0;
    end
  endgenerate

  // error injection, one shot a macro group
  reg [1:0] inj_armed;
  reg [10:0] inj_word;
  reg [1:0] inj_macro;
  reg [38:0] inj_mask;
  wire [5:0] inj_hit;

  wire [38:0] flip0 = 39'd1 << reg_inject[20:15];
  wire [38:0] flip1 = reg_inject[27] ? 39'd1 << reg_inject[26:21] : 39'd0;

  always @(posedge clk) begin
    if (cmd_inject) begin
      inj_word <= reg_inject[10:0];
      inj_macro <= reg_inject[12:11];
      inj_mask <= flip0 | flip1;
    end
  end

  always @(posedge clk) begin
    if (rst)
      inj_armed <= 2'd0;
    else if (cmd_inject)
      inj_armed <= reg_inject[14:13];
    else
      inj_armed <= inj_armed & ~{|inj_hit[5:3], |inj_hit[2:0]};
  end

  // grid macros: arbitration, write buffers, output registers
  wire [5:0] busy_m;
  wire [5:0] ram_ce;
  wire [5:0] ram_we;
  wire [65:0] ram_addr;
  wire [233:0] ram_wdata;
  wire [233:0] ram_rdata;
  wire [5:0] danger;

  wire [3:0] busy_group = {1'b1, e_group ? busy_m[5:3] : busy_m[2:0]};

  assign e_go = e_valid & ~{busy_group[e_local1], busy_group[e_local0]};

  genvar m;

  generate
    for (m = 0; m < 6; m = m + 1) begin : g_macro
      localparam G = m / 3;
      localparam R = m % 3;
      localparam S = (LANES == 2) ? G : 0;

      wire x_hit = rd_x_valid[S] & (rd_group[S] == G) & rd_x_local[3 * S + R];
      wire d_hit = rd_d_valid[S] & (rd_group[S] == G) & rd_d_local[3 * S + R];
      wire [10:0] rd_addr = x_hit ? rd_x_addr[11 * S +: 11] : rd_d_addr[11 * S +: 11];

      wire [2:0] push;
      assign push[0] = res_push[S] & en & (res_group[S] == G) & (res_local[2 * S +: 2] == R);
      assign push[1] = dw_push[S] & en & (dw_group[S] == G) & (dw_local[2 * S +: 2] == R);
      assign push[2] = wb_valid[S] & en & (wb_group[S] == G) & (wb_local[2 * S +: 2] == R);

      // writes that may arrive in the next cycle
      wire [2:0] next;
      assign next[0] = res_next_local[3 * S + R] & res_next_group[2 * S + G];
      assign next[1] = dw_next_local[3 * S + R] & dw_next_group[2 * S + G];
      assign next[2] = wb_next_valid[S] & (wb_next_group[S] == G) & wb_next_local[3 * S + R];

      wire head_valid;
      wire [10:0] head_addr;
      wire [31:0] head_data;
      wire pop;
      wire [2:0] count;

      cfr_seq_wbuf u_wbuf (
        .clk(clk),
        .rst(rst),
        .push(push),
        .push_addr({wb_addr[11 * S +: 11], dw_addr[11 * S +: 11], res_addr[11 * S +: 11]}),
        .push_data({wb_word[32 * S +: 32], dw_word[32 * S +: 32], res_word[32 * S +: 32]}),
        .pop(pop),
        .head_valid(head_valid),
        .head_addr(head_addr),
        .head_data(head_data),
        .count(count)
      );

      // a buffer could overflow in the next cycle
      assign danger[m] = {1'b0, count} + push[0] + push[1] + push[2] + next[0] + next[1] + next[2] > 4'd4;

      wire in_hit0 = e_go[0] & (e_group == G) & (e_local0 == R);
      wire in_hit1 = e_go[1] & (e_group == G) & (e_local1 == R);

      cfr_seq_port #(
        .LOCAL(R)
      ) u_port (
        .clk(clk),
        .rst(rst),
        .rd_valid(x_hit | d_hit),
        .rd_addr(rd_addr),
        .head_valid(head_valid),
        .head_addr(head_addr),
        .head_data(head_data),
        .pop(pop),
        .wr_valid(in_hit0 | in_hit1),
        .wr_addr(in_hit0 ? e_addr0 : e_addr1),
        .wr_data(in_hit0 ? e_data0 : e_data1),
        .busy(busy_m[m]),
        .inj_armed(inj_armed[G]),
        .inj_macro(inj_macro),
        .inj_word(inj_word),
        .inj_mask(inj_mask),
        .inj_hit(inj_hit[m]),
        .ram_ce(ram_ce[m]),
        .ram_we(ram_we[m]),
        .ram_addr(ram_addr[11 * m +: 11]),
        .ram_wdata(ram_wdata[39 * m +: 39]),
        .ram_rdata(ram_rdata[39 * m +: 39]),
        .word(words[39 * m +: 39])
      );
    end
  endgenerate

  cfr_sram_2048x39 u_grid_mem [5:0] (
    .clk(clk),
    .scan_en(scan_en),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(ram_wdata),
    .rdata(ram_rdata)
  );

  // output merge and fifo
  wire out_push;
  wire [68:0] out_beat;
  wire [4:0] fifo_count;

  cfr_out_merge #(
    .LANES(LANES)
  ) u_merge (
    .clk(clk),
    .rst(rst),
    .en(en),
    .fin_valid(fin_valid),
    .fin_index(lane_out_index),
    .fin_data(lane_out_data),
    .fin_antenna(fin_antenna),
    .push(out_push),
    .push_data(out_beat)
  );

  cfr_out_fifo #(
    .STORE(FIFO_STORE)
  ) u_fifo (
    .clk(clk),
    .rst(rst),
    .push(out_push),
    .push_data(out_beat),
    .out_tvalid(out_tvalid),
    .out_tdata(out_tdata),
    .out_tid(out_tid),
    .out_tlast(out_tlast),
    .out_tready(out_tready),
    .count(fifo_count)
  );

  wire fifo_danger = fifo_count + {4'd0, out_push} >= FIFO_STORE;

  // hold for the next cycle
  always @(posedge clk) begin
    if (rst)
      hold <= 1'b0;
    else
      hold <= (|danger) | fifo_danger | wait_next;
  end

  // distortion stream and windows; the lanes' samples never meet
  wire pick = (LANES == 2) & dw_push[LANES - 1];

  always @* begin
    dist_valid = |dw_push;
    dist_data = pick ? dw_word[32 * LANES - 1 -: 32] : dw_word[31:0];
    dist_tone = pick ? dw_tone[9 * LANES - 1 -: 9] : dw_tone[8:0];
    dist_antenna = pick ? dw_antenna[4 * LANES - 1 -: 4] : dw_antenna[3:0];
    dist_lane = pick;
    dist_first = dist_antenna == 4'd0;
    dist_last = dist_antenna == 4'd15;
    dist_iter = pick ? dw_iter[LANES - 1] : dw_iter[0];
  end

  always @(posedge clk) begin
    if (rst)
      window_start <= 1'b0;
    else
      window_start <= |window;
    window_lane <= (LANES == 2) & window[LANES - 1];
    window_antenna <= window_ant[4 * ((LANES == 2) & window[LANES - 1]) +: 4];
  end

  // decoder events, at most three a cycle; the rest follow
  reg [2:0] sec_left;
  reg [2:0] ded_left;
  reg [3:0] sec_sum;
  reg [3:0] ded_sum;
  integer k;

  always @* begin
    sec_sum = {1'b0, sec_left};
    ded_sum = {1'b0, ded_left};
    for (k = 0; k < LANES; k = k + 1) begin
      sec_sum = sec_sum + {3'b000, lane_sec[2 * k]} + {3'b000, lane_sec[2 * k + 1]};
      ded_sum = ded_sum + {3'b000, lane_ded[2 * k]} + {3'b000, lane_ded[2 * k + 1]};
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      sec_events <= 2'd0;
      ded_events <= 2'd0;
      sec_left <= 3'd0;
      ded_left <= 3'd0;
    end else begin
      sec_events <= (sec_sum > 4'd3) ? 2'd3 : sec_sum[1:0];
      ded_events <= (ded_sum > 4'd3) ? 2'd3 : ded_sum[1:0];
      sec_left <= (sec_sum > 4'd10) ? 3'd7 : (sec_sum > 4'd3) ? sec_sum[2:0] - 3'd3 : 3'd0;
      ded_left <= (ded_sum > 4'd10) ? 3'd7 : (ded_sum > 4'd3) ? ded_sum[2:0] - 3'd3 : 3'd0;
    end
  end

  // symbol status: busy and length, first grid beat to last output beat
  reg wait_active;
  reg run_active;
  reg out_active;
  reg [15:0] wait_cycles;
  reg [15:0] run_cycles;
  reg [15:0] out_cycles;
  reg [11:0] beats;

  reg moved;
  reg last_beat;
  wire [15:0] wait_inc = (wait_cycles == 16'hffff) ? wait_cycles : wait_cycles + 16'd1;
  wire [15:0] run_inc = (run_cycles == 16'hffff) ? run_cycles : run_cycles + 16'd1;
  wire [15:0] out_inc = (out_cycles == 16'hffff) ? out_cycles : out_cycles + 16'd1;

  assign busy = wait_active | run_active | out_active;

  always @(posedge clk) begin
    if (rst) begin
      wait_active <= 1'b0;
      run_active <= 1'b0;
      out_active <= 1'b0;
      moved <= 1'b0;
      last_beat <= 1'b0;
      beats <= 12'd0;
      symbol_done <= 1'b0;
      symbol_cycles <= 16'd0;
    end else begin
      // the beat is registered first, so that out_tready meets only a few
      // gates; symbol_done follows once symbol_cycles holds the new length
      moved <= out_tvalid & out_tready;
      last_beat <= moved & (beats == 12'd4095);
      symbol_done <= last_beat;
      if (moved)
        beats <= beats + 12'd1;
      if (last_beat)
        symbol_cycles <= out_active ? out_cycles : run_cycles;

      if (first_beat)
        wait_active <= 1'b1;
      else if (symbol_start | dropped)
        wait_active <= 1'b0;

      if (symbol_start)
        run_active <= 1'b1;
      else if (final_done | abort_done)
        run_active <= 1'b0;

      if (final_done)
        out_active <= 1'b1;
      else if (last_beat)
        out_active <= 1'b0;
    end
  end

  // the next symbol can load and start while the last one's output drains
  always @(posedge clk) begin
    // zero in the cycle after the first beat: the last beat is seen two
    // cycles late, and the count then includes both ends
    wait_cycles <= first_beat ? 16'd0 : wait_inc;
    run_cycles <= symbol_start ? wait_inc : run_inc;
    out_cycles <= final_done ? run_inc : out_inc;
  end

  // checks: one distortion sample a cycle, and reorder words read once after each write
  reg [511:0] written [0:3];
  reg [1:0] buffer_of [0:5];
  reg [8:0] index_of [0:5];
  reg [10:0] offset;
  integer c;

  always @* begin
    for (c = 0; c < 6; c = c + 1) begin
      offset = ram_addr[11 * c +: 11] - 11'd1536;
      buffer_of[c] = {c >= 3, offset >= 11'd171};
      index_of[c] = 3 * ((offset >= 11'd171) ? offset - 11'd171 : offset) + c % 3;
    end
  end

  always @(posedge clk) begin
    if (rst | symbol_start) begin
      for (c = 0; c < 4; c = c + 1)
        written[c] <= 512'd0;
    end else begin
      for (c = 0; c < 6; c = c + 1) begin
        if (ram_ce[c] && ram_addr[11 * c +: 11] >= 11'd1536)
          written[buffer_of[c]][index_of[c]] <= ram_we[c];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      assert (!(LANES == 2 && dw_push[0] && dw_push[LANES - 1]))
        else $error("both lanes presented a distortion sample in one cycle");
      for (c = 0; c < 6; c = c + 1) begin
        if (ram_ce[c] && ram_addr[11 * c +: 11] >= 11'd1536 && !symbol_start) begin
          if (ram_we[c])
            assert (!written[buffer_of[c]][index_of[c]])
              else $error("reorder word %0d of buffer %0d overwritten before it was read", index_of[c], buffer_of[c]);
          else
            assert (written[buffer_of[c]][index_of[c]])
              else $error("reorder word %0d of buffer %0d read before it was written", index_of[c], buffer_of[c]);
        end
      end
    end
  end
endmodule
