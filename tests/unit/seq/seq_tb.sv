`timescale 1ns / 1ps

// Unit bench of cfr_grid_seq with stand-ins for the lanes, the MAC array and
// the budget unit. It checks the distortion stream and the output samples
// against a model of the data movement, and measures the schedule.
module seq_tb;
  parameter int LANES = 2;
  localparam int N = 16 / LANES;

  logic clk = 1'b0;
  always #0.339 clk = ~clk;

  string test = "basic";
  int corrupt = -1;
  int bubble_pct = 0;
  int stall_pct = 0;
  int errors = 0;
  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // dut
  logic rst = 1'b1;
  logic reg_enable = 1'b0;
  logic [15:0] reg_clip_level = 16'h4000;
  logic [3:0] reg_gain = 4'd5;
  logic reg_resume_grid = 1'b0;
  logic [27:0] reg_inject = 28'd0;
  logic core_reset = 1'b1;
  logic cmd_clear_core_reset = 1'b0;
  logic cmd_inject = 1'b0;
  wire busy;
  wire symbol_done;
  wire [15:0] symbol_cycles;
  wire grid_framing;
  wire grid_discard;
  wire [1:0] sec_events;
  wire [1:0] ded_events;
  logic [63:0] grid_tdata = 64'd0;
  logic grid_tvalid = 1'b0;
  logic grid_tlast = 1'b0;
  wire grid_tready;
  wire [63:0] out_tdata;
  wire [3:0] out_tid;
  wire out_tvalid;
  wire out_tlast;
  logic out_tready = 1'b1;
  wire [LANES-1:0] lane_in_valid;
  wire [32*LANES-1:0] lane_in_data;
  wire [LANES-1:0] lane_in_inverse;
  wire [LANES-1:0] lane_in_clip;
  wire [15:0] clip_level;
  wire [3:0] gain;
  wire [LANES-1:0] lane_out_valid;
  wire [9*LANES-1:0] lane_out_index;
  wire [LANES-1:0] lane_out_inverse;
  wire [LANES-1:0] lane_out_clip;
  wire [32*LANES-1:0] lane_out_data;
  wire [LANES-1:0] lane_res_valid;
  wire [9*LANES-1:0] lane_res_index;
  wire [32*LANES-1:0] lane_res_data;
  wire dist_valid;
  wire [31:0] dist_data;
  wire [8:0] dist_tone;
  wire [3:0] dist_antenna;
  wire dist_lane;
  wire dist_first;
  wire dist_last;
  wire dist_iter;
  wire iter_start;
  wire window_start;
  wire window_lane;
  wire [3:0] window_antenna;
  wire symbol_start;
  logic coef_ready = 1'b1;
  wire [17:0] scale_addr;
  logic [7:0] scale_data;
  logic budget_done = 1'b0;
  wire hold;

  cfr_grid_seq #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .reg_enable(reg_enable),
    .reg_clip_level(reg_clip_level),
    .reg_gain(reg_gain),
    .reg_resume_grid(reg_resume_grid),
    .reg_inject(reg_inject),
    .core_reset(core_reset),
    .cmd_clear_core_reset(cmd_clear_core_reset),
    .cmd_inject(cmd_inject),
    .busy(busy),
    .symbol_done(symbol_done),
    .symbol_cycles(symbol_cycles),
    .grid_framing(grid_framing),
    .grid_discard(grid_discard),
    .sec_events(sec_events),
    .ded_events(ded_events),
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
    .clip_level(clip_level),
    .gain(gain),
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

  wire en = ~hold;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    seq_lane_model #(
      .ID(l)
    ) u_lane (
      .clk(clk),
      .rst(rst),
      .en(en),
      .in_valid(lane_in_valid[l]),
      .in_data(lane_in_data[32 * l +: 32]),
      .in_inverse(lane_in_inverse[l]),
      .in_clip(lane_in_clip[l]),
      .out_valid(lane_out_valid[l]),
      .out_index(lane_out_index[9 * l +: 9]),
      .out_inverse(lane_out_inverse[l]),
      .out_clip(lane_out_clip[l]),
      .out_data(lane_out_data[32 * l +: 32]),
      .res_valid(lane_res_valid[l]),
      .res_index(lane_res_index[9 * l +: 9]),
      .res_data(lane_res_data[32 * l +: 32])
    );
  end

  // model of the data movement
  function automatic int br9(int x);
    automatic int y = 0;
    for (int b = 0; b < 9; b++)
      if (x & (1 << b))
        y |= 1 << (8 - b);
    return y;
  endfunction

  function automatic int tone_of(int bin);
    return (bin + 144) % 512;
  endfunction

  function automatic logic [31:0] residual(logic [31:0] x);
    return {x[31:16] + 16'd3, x[15:0] - 16'd5};
  endfunction

  function automatic int scale1(int k);
    return (7 * k + 3) % 9;
  endfunction

  function automatic int scale2(int k);
    return (5 * k + 1) % 9;
  endfunction

  function automatic logic [15:0] update16(logic [15:0] x, logic [15:0] d, int s);
    automatic int v = $signed(x) + ((s * $signed(d) + 4) >>> 3);
    if (v > 32767)
      v = 32767;
    if (v < -32768)
      v = -32768;
    return v[15:0];
  endfunction

  function automatic logic [31:0] update(logic [31:0] x, logic [31:0] d, int s);
    return {update16(x[31:16], d[31:16], s), update16(x[15:0], d[15:0], s)};
  endfunction

  typedef struct {
    int id;
    bit starts;
    bit good;
    logic [31:0] d1 [0:15][0:287];
    logic [31:0] d2 [0:15][0:287];
    logic [31:0] y [0:15][0:511];
  } expect_t;

  logic [31:0] grid [0:15][0:287];
  expect_t sent[$];
  expect_t now_sym;
  bit now_valid = 0;
  expect_t out_q[$];
  int out_count = 0;
  longint first_seen[$];
  longint started[$];
  longint last_out = 0;
  bit in_symbol = 0;
  int length_checked = 0;
  int next_id = 0;
  int inject_antenna = -1;
  int inject_tone = 0;
  logic [31:0] inject_flip = 0;

  task automatic make_grid(int seed_base);
    for (int a = 0; a < 16; a++)
      for (int k = 0; k < 288; k++)
        grid[a][k] = $urandom;
  endtask

  function automatic void build(ref expect_t e, input bit starts, input bit good);
    logic [31:0] x;
    logic [31:0] x1;
    e.id = next_id;
    e.starts = starts;
    e.good = good;
    for (int a = 0; a < 16; a++) begin
      for (int k = 0; k < 288; k++) begin
        x = grid[a][k];
        if (a == inject_antenna && k == inject_tone)
          x = x ^ inject_flip;
        e.d1[a][k] = residual(x);
        x1 = update(x, e.d1[a][k], scale1(k));
        e.d2[a][k] = residual(x1);
      end
      for (int n = 0; n < 512; n++) begin
        automatic int b = br9(n);
        automatic int k = tone_of(b);
        if (k < 288) begin
          x = grid[a][k];
          if (a == inject_antenna && k == inject_tone)
            x = x ^ inject_flip;
          x1 = update(x, residual(x), scale1(k));
          e.y[a][n] = update(x1, residual(x1), scale2(k));
        end else begin
          e.y[a][n] = 32'd0;
        end
      end
    end
  endfunction

  // grid source
  int accepted = 0;

  always @(posedge clk)
    if (grid_tvalid && grid_tready)
      accepted <= accepted + 1;

  task automatic beat(logic [63:0] data, logic last);
    int seen;
    while (bubble_pct != 0 && ($urandom % 100) < bubble_pct) begin
      grid_tvalid = 1'b0;
      @(negedge clk);
    end
    grid_tvalid = 1'b1;
    grid_tdata = data;
    grid_tlast = last;
    seen = accepted;
    @(negedge clk);
    while (accepted == seen)
      @(negedge clk);
    grid_tvalid = 1'b0;
  endtask

  // kind: 0 whole symbol, 1 tlast early at beat cut, 2 no tlast and extra beats
  task automatic send(int kind, int cut, bit starts, bit good = 1);
    expect_t e;
    automatic int beats = (kind == 1) ? cut + 1 : 2304;
    build(e, starts, good && kind == 0);
    next_id++;
    sent.push_back(e);
    for (int i = 0; i < beats; i++) begin
      automatic int a = i / 144;
      automatic int t = i % 144;
      beat({grid[a][2 * t + 1], grid[a][2 * t]}, (kind == 1) ? (i == cut) : (kind == 0 && i == 2303));
    end
    if (kind == 2) begin
      for (int i = 0; i < cut; i++)
        beat({32'hdead0000 + i, 32'hbeef0000 + i}, i == cut - 1);
    end
  endtask

  // a packet that the stream is expected to drop whole
  task automatic send_dropped(int beats);
    for (int i = 0; i < beats; i++)
      beat({32'h12340000 + i, 32'h56780000 + i}, i == beats - 1);
  endtask

  // stand-ins: status commands, budget unit, tone-scale table
  int budget_seen = 0;
  int budget_wait = 0;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      automatic int k = (l < LANES) ? int'(scale_addr[9 * l +: 9]) : 0;
      scale_data[4 * l +: 4] = (budget_seen >= 2) ? 4'(scale2(k % 288)) : 4'(scale1(k % 288));
    end
  end

  always @(posedge clk) begin
    budget_done <= 1'b0;
    if (symbol_start)
      budget_seen <= 0;
    if (budget_wait != 0) begin
      budget_wait <= budget_wait - 1;
      if (budget_wait == 1) begin
        budget_done <= 1'b1;
        budget_seen <= budget_seen + 1;
      end
    end
    if (dist_valid && en && dist_last && dist_tone == 9'd143)
      budget_wait <= 20;
  end

  task automatic command(ref logic pulse);
    @(negedge clk);
    pulse = 1'b1;
    @(negedge clk);
    pulse = 1'b0;
  endtask

  always @(posedge clk)
    if (cmd_clear_core_reset)
      core_reset <= 1'b0;

  // checks of the distortion stream, windows and output beats
  int dist_pos = 0;
  int window_pos = 0;
  int out_pos [0:15];
  int symbols_done = 0;
  int framing_seen = 0;
  int discard_seen = 0;
  int sec_seen = 0;
  int ded_seen = 0;
  longint hold_cycles = 0;
  longint hold_buffer = 0;
  longint hold_fifo = 0;
  longint hold_wait = 0;
  longint run_start = 0;

  always @(posedge clk) begin
    if (symbol_start) begin
      while (sent.size() != 0 && !sent[0].starts)
        void'(sent.pop_front());
      if (sent.size() == 0) begin
        $error("symbol started with none sent");
        errors++;
      end else begin
        now_sym = sent.pop_front();
        now_valid = 1;
        if (now_sym.good)
          out_q.push_back(now_sym);
        // a symbol that starts is the last one whose first beat moved; one
        // that is aborted after its start leaves no output and is skipped
        if (now_sym.good && first_seen.size() != 0)
          started.push_back(first_seen[first_seen.size() - 1]);
        first_seen.delete();
      end
      dist_pos = 0;
      window_pos = 0;
    end
    if (hold)
      hold_cycles <= hold_cycles + 1;
    if (|dut.danger)
      hold_buffer <= hold_buffer + 1;
    if (dut.fifo_danger)
      hold_fifo <= hold_fifo + 1;
    if (dut.wait_next)
      hold_wait <= hold_wait + 1;
    if (grid_framing)
      framing_seen <= framing_seen + 1;
    if (grid_discard)
      discard_seen <= discard_seen + 1;
    sec_seen <= sec_seen + sec_events;
    ded_seen <= ded_seen + ded_events;
    if (symbol_done) begin
      symbols_done <= symbols_done + 1;
      $display("symbol done at cycle %0d, %0d cycles", cycle, symbol_cycles);
    end
  end

  always @(posedge clk) begin
    if (dist_valid && en) begin
      automatic int it = dist_pos / (16 * 288);
      automatic int a = (dist_pos / 288) % 16;
      automatic int i = dist_pos % 288;
      automatic int k = (i < 144) ? i + 144 : i - 144;
      automatic logic [31:0] want = (it == 0) ? now_sym.d1[a][k] : now_sym.d2[a][k];
      if (!now_valid || it > 1 || dist_antenna != a || dist_tone != k || dist_data != want ||
          dist_iter != it || dist_first != (a == 0) || dist_last != (a == 15) ||
          dist_lane != ((LANES == 2) ? a % 2 : 0)) begin
        if (errors < 10)
          $error("distortion %0d: antenna %0d tone %0d data %h iter %0d, expected antenna %0d tone %0d data %h iter %0d",
                 dist_pos, dist_antenna, dist_tone, dist_data, dist_iter, a, k, want, it);
        errors++;
      end
      dist_pos++;
    end
    if (window_start) begin
      automatic int a = window_pos % 16;
      if (window_antenna != a || window_lane != ((LANES == 2) ? a % 2 : 0)) begin
        $error("window %0d: antenna %0d, expected %0d", window_pos, window_antenna, a);
        errors++;
      end
      window_pos++;
    end
  end

  // symbol length by the bench's own clock: first accepted grid beat of each
  // symbol that produces output, to its last output beat

  always @(posedge clk) begin
    if (grid_tvalid && grid_tready) begin
      if (!in_symbol && !dut.u_input.discard)
        first_seen.push_back(cycle);
      in_symbol = !grid_tlast;
    end
    if (symbol_done) begin
      if (started.size() == 0 || symbol_cycles != last_out - started[0] + 1) begin
        $error("symbol_cycles %0d, the bench counts %0d", symbol_cycles, started.size() ? last_out - started[0] + 1 : -1);
        errors++;
      end
      if (started.size() != 0)
        void'(started.pop_front());
      length_checked++;
    end
  end

  always @(posedge clk) begin
    if (out_tvalid && out_tready)
      last_out <= cycle;
    if (out_tvalid && out_tready) begin
      automatic int a = out_tid;
      automatic int t = out_pos[a];
      automatic logic [63:0] want = 64'd0;
      if (out_q.size() != 0)
        want = {out_q[0].y[a][2 * t + 1], out_q[0].y[a][2 * t]};
      // a deliberate miss, to see the check fail
      if (out_count == corrupt)
        want = ~want;
      if (out_q.size() == 0 || t > 255 || out_tdata != want || out_tlast != (t == 255)) begin
        if (errors < 10)
          $error("output antenna %0d beat %0d: %h last %0d, expected %h", a, t, out_tdata, out_tlast, want);
        errors++;
      end
      out_pos[a] = t + 1;
      out_count++;
      if (out_count == 4096) begin
        out_count = 0;
        for (int b = 0; b < 16; b++)
          out_pos[b] = 0;
        if (out_q.size() != 0)
          void'(out_q.pop_front());
      end
    end
  end

  always @(negedge clk)
    out_tready = (stall_pct == 0) || (($urandom % 100) >= stall_pct);

  // schedule measurements: first sample of each frame of lane 0, in cycles with en
  longint en_cycle = 0;
  longint frame_start[$];
  logic last_in_valid = 1'b0;

  always @(posedge clk) begin
    if (en) begin
      en_cycle <= en_cycle + 1;
      if (lane_in_valid[0] && !last_in_valid)
        frame_start.push_back(en_cycle);
      last_in_valid <= lane_in_valid[0];
    end
  end

  // read to queue latency of lane 0
  longint issue_q[$];
  int latency_min = 1000;
  int latency_max = 0;

  always @(posedge clk) begin
    if (dut.g_lane[0].u_feed.issue)
      issue_q.push_back(cycle);
    if (dut.g_lane[0].u_feed.s3_valid && issue_q.size() != 0) begin
      automatic int d = int'(cycle - issue_q.pop_front());
      if (d < latency_min)
        latency_min = d;
      if (d > latency_max)
        latency_max = d;
    end
  end

  task automatic wait_symbols(int count, int limit);
    repeat (limit) begin
      @(negedge clk);
      if (symbols_done >= count)
        return;
    end
    $error("timed out waiting for %0d symbols", count);
    errors++;
  endtask

  task automatic check(bit ok, string what);
    if (!ok) begin
      $error("%s", what);
      errors++;
    end
  endtask

  // within a pass lane 0's frames start exactly one slot apart in cycles
  // with en; between passes and symbols the gap is longer
  task automatic report_slots(int symbols);
    int lo = 1 << 30;
    int hi = 0;
    int exact = 0;
    int per_symbol = (LANES == 2) ? 17 + 17 + 8 : 33 + 33 + 16;
    for (int i = 1; i < frame_start.size(); i++) begin
      automatic int gap = int'(frame_start[i] - frame_start[i - 1]);
      if (gap < lo)
        lo = gap;
      if (gap > hi)
        hi = gap;
      if (gap == 528)
        exact++;
    end
    $display("lane 0 frames %0d, spacing %0d to %0d active cycles, %0d of them one slot", frame_start.size(), lo, hi, exact);
    check(lo == 528 && exact == per_symbol * symbols, "frames one slot apart within each pass");
  endtask

  bit cut_done;

  initial begin
    int symbol_length;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("bubble=%d", bubble_pct));
    void'($value$plusargs("stall=%d", stall_pct));
    void'($value$plusargs("corrupt=%d", corrupt));
    for (int a = 0; a < 16; a++)
      out_pos[a] = 0;

    repeat (8) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);
    reg_enable = 1'b1;
    command(cmd_clear_core_reset);

    if (test == "basic" || test == "stress") begin
      make_grid(1);
      send(0, 0, 1);
      make_grid(2);
      send(0, 0, 1);
      wait_symbols(2, 200000);
      symbol_length = symbol_cycles;
      $display("symbol cycles %0d (first grid beat to last output beat), hold cycles %0d", symbol_length, hold_cycles);
      report_slots(2);
      $display("read issue to lane queue %0d to %0d cycles", latency_min, latency_max);
      check(symbols_done == 2, "two symbols done");
    end else if (test == "framing") begin
      // early tlast after the first iteration has started; the next packet is dropped whole
      make_grid(3);
      send(1, 1000, 1);
      send_dropped(300);
      make_grid(4);
      send(0, 0, 1);
      wait_symbols(1, 200000);
      check(framing_seen == 1, "one framing error for the early tlast");
      check(discard_seen == 300, "the packet after the early tlast dropped");
      // missing tlast on the last beat, then 17 more beats up to a tlast
      make_grid(5);
      send(2, 17, 1);
      make_grid(6);
      send(0, 0, 1);
      wait_symbols(2, 200000);
      check(framing_seen == 2, "a framing error for the missing tlast");
      check(discard_seen == 317, "beats after the missing tlast dropped");
      // core reset in the middle of a packet, cleared with the resume bit set
      make_grid(7);
      cut_done = 0;
      fork
        begin
          send(0, 0, 1, 0);
          cut_done = 1;
        end
      join_none
      repeat (600) @(negedge clk);
      rst = 1'b1;
      core_reset = 1'b1;
      repeat (6) @(negedge clk);
      rst = 1'b0;
      repeat (50) @(negedge clk);
      check(grid_tready == 1'b0, "grid stream stopped during core reset");
      reg_resume_grid = 1'b1;
      command(cmd_clear_core_reset);
      while (!cut_done)
        @(negedge clk);
      check(discard_seen > 317, "the packet cut by the reset was dropped");
      reg_resume_grid = 1'b0;
      make_grid(8);
      send(0, 0, 1);
      wait_symbols(3, 200000);
      check(symbols_done == 3, "three symbols done");
    end else if (test == "ecc") begin
      // single error in antenna 2 tone 10 (macro 1, word 99), then a double error
      make_grid(9);
      reg_inject = {1'b0, 6'd0, 6'd7, 2'b01, 2'd1, 11'd99};
      command(cmd_inject);
      inject_antenna = 2;
      inject_tone = 10;
      inject_flip = 32'd0;
      send(0, 0, 1);
      wait_symbols(1, 200000);
      check(sec_seen == 2 && ded_seen == 0, "single error corrected on both reads");
      make_grid(10);
      reg_inject = {1'b1, 6'd20, 6'd3, 2'b01, 2'd1, 11'd99};
      command(cmd_inject);
      inject_flip = (32'd1 << 3) | (32'd1 << 20);
      send(0, 0, 1);
      wait_symbols(2, 200000);
      check(sec_seen == 2 && ded_seen == 2, "double error flagged on both reads and used as read");
    end else begin
      $error("unknown test %s", test);
      errors++;
    end

    repeat (100) @(negedge clk);
    $display("sec %0d ded %0d framing %0d discarded %0d", sec_seen, ded_seen, framing_seen, discard_seen);
    $display("hold cycles %0d: write buffers %0d, output fifo %0d, slot waits %0d", hold_cycles, hold_buffer, hold_fifo, hold_wait);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $error("watchdog");
    $display("BENCH FAIL watchdog");
    $finish;
  end
endmodule
