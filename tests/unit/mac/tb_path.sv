`timescale 1ns/1ps

module tb_path #(
  parameter LANES = 2
);

  localparam SLOT  = 528;

  reg          clk = 1'b0;
  reg          rst = 1'b1;
  reg          en = 1'b1;

  always #0.339 clk = ~clk;

  // coefficient stream and sequencer side
  reg  [31:0]  coef_tdata = 32'd0;
  reg          coef_tvalid = 1'b0;
  reg          coef_tlast = 1'b0;
  wire         coef_tready;
  reg          symbol_start = 1'b0;
  reg          iter_start = 1'b0;
  reg          window_start = 1'b0;
  reg          window_lane = 1'b0;
  reg  [3:0]   window_antenna = 4'd0;
  wire         coef_ready;
  wire         coef_busy;
  reg  [7:0]   user_mod = 8'd0;
  reg  [127:0] user_pref = 128'd0;
  reg  [17:0]  scale_addr = 18'd0;
  wire [7:0]   scale_data;
  wire         budget_done;

  // distortion stream
  reg          dist_valid;
  reg  [31:0]  dist_data;
  reg  [8:0]   dist_tone;
  reg  [3:0]   dist_antenna;
  reg          dist_lane;
  reg          dist_first;
  reg          dist_last;
  reg          dist_iter;

  wire [1:0]   rf_we;
  wire [6:0]   rf_waddr0;
  wire [6:0]   rf_waddr1;
  wire [23:0]  rf_wdata0;
  wire [23:0]  rf_wdata1;
  wire         pre_valid;
  wire [8:0]   pre_tone;
  wire         pre_iter;
  wire         cur_valid;
  wire [8:0]   cur_tone;
  wire         cur_iter;
  wire [127:0] cur_error;
  wire         framing;
  wire         discard;
  wire [1:0]   slot_valid;
  wire         active_slot;
  wire         active;

  // the top's register of coef_tvalid on the free clock
  reg tvalid_seen;

  always @(posedge clk) begin
    tvalid_seen <= rst ? 1'b0 : coef_tvalid;
  end

  cfr_coef_load #(.LANES(LANES)) u_coef (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .coef_tdata (coef_tdata), .coef_tvalid (coef_tvalid), .coef_tlast (coef_tlast), .coef_tready (coef_tready),
    .tvalid_seen (tvalid_seen),
    .core_reset (1'b0), .clear_core_reset (1'b0), .resume (1'b0),
    .symbol_start (symbol_start), .coef_ready (coef_ready),
    .iter_start (iter_start), .window_start (window_start), .window_lane (window_lane),
    .window_antenna (window_antenna), .coef_busy (coef_busy),
    .rf_we (rf_we), .rf_waddr0 (rf_waddr0), .rf_waddr1 (rf_waddr1), .rf_wdata0 (rf_wdata0), .rf_wdata1 (rf_wdata1),
    .framing (framing), .discard (discard), .slot_valid (slot_valid), .active_slot (active_slot), .active (active)
  );

  cfr_mac_array #(.LANES(LANES)) u_macs (
    .clk (clk), .rst (rst), .en (en), .scan_en (1'b0),
    .dist_valid (dist_valid), .dist_data (dist_data), .dist_tone (dist_tone), .dist_antenna (dist_antenna),
    .dist_lane (dist_lane), .dist_first (dist_first), .dist_last (dist_last), .dist_iter (dist_iter),
    .rf_we (rf_we), .rf_waddr0 (rf_waddr0), .rf_waddr1 (rf_waddr1), .rf_wdata0 (rf_wdata0), .rf_wdata1 (rf_wdata1),
    .pre_valid (pre_valid), .pre_tone (pre_tone), .pre_iter (pre_iter),
    .cur_valid (cur_valid), .cur_tone (cur_tone), .cur_iter (cur_iter), .cur_error (cur_error)
  );

  cfr_budget #(.LANES(LANES)) u_budget (
    .clk (clk), .rst (rst), .en (en), .scan_en (1'b0),
    .symbol_start (symbol_start), .user_mod (user_mod), .user_pref (user_pref),
    .pre_valid (pre_valid), .pre_tone (pre_tone), .pre_iter (pre_iter),
    .cur_valid (cur_valid), .cur_tone (cur_tone), .cur_iter (cur_iter), .cur_error (cur_error),
    .scale_addr (scale_addr), .scale_data (scale_data), .budget_done (budget_done)
  );

  // vectors
  reg [31:0]  coef [0:383];
  reg [31:0]  cfg [0:7];
  reg         in_subset [0:287];
  reg [31:0]  dist_words [0:9215];
  reg [127:0] expect_cur [0:575];
  reg [3:0]   expect_scale [0:575];
  reg [127:0] expect_cum [0:575];

  initial begin
    $readmemh("build/mac/vectors/path_coef.hex", coef);
    $readmemh("build/mac/vectors/path_cfg.hex", cfg);
    $readmemh("build/mac/vectors/path_tones.hex", in_subset);
    $readmemh("build/mac/vectors/path_dist.hex", dist_words);
    $readmemh("build/mac/vectors/path_cur.hex", expect_cur);
    $readmemh("build/mac/vectors/path_scale.hex", expect_scale);
    $readmemh("build/mac/vectors/path_cum.hex", expect_cum);
  end

  // en-cycle schedule of one iteration: antenna a reads in slot a, a gap of
  // 16 then bins 0 to 511, so tone parity follows step parity
  integer iteration = 0;
  integer step = 0;
  integer hold_percent;
  reg     streaming = 1'b0;
  integer errors = 0;
  integer checked = 0;
  integer subset_size = 0;
  integer done_count = 0;
  integer announced = -1;

  function automatic integer tone_of(input integer bin);
    if (bin < 144)
      tone_of = bin + 144;
    else if (bin >= 368)
      tone_of = bin - 368;
    else
      tone_of = -1;
  endfunction

  integer antenna;
  integer bin;
  integer tone;

  always @(*) begin
    antenna = step / SLOT;
    bin = step % SLOT - 16;
    tone = (bin >= 0) ? tone_of(bin) : -1;
    dist_valid   = streaming && antenna < 16 && tone >= 0 && in_subset[tone];
    dist_data    = dist_valid ? dist_words[(iteration * 16 + antenna) * 288 + tone] : 32'hxxxxxxxx;
    dist_tone    = dist_valid ? tone : 9'hxxx;
    dist_antenna = antenna;
    dist_lane    = (LANES == 2) ? antenna % 2 : 0;
    dist_first   = antenna == 0;
    dist_last    = antenna == 15;
    dist_iter    = iteration;
  end

  always @(posedge clk) begin
    en <= ($urandom % 100) >= hold_percent;
    if (streaming && en)
      step <= step + 1;
    window_start <= 1'b0;
    if (streaming && step / SLOT < 16 && step / SLOT != announced) begin
      announced      <= step / SLOT;
      window_start   <= 1'b1;
      window_lane    <= (LANES == 2) ? (step / SLOT) % 2 : 0;
      window_antenna <= step / SLOT;
    end
    if (budget_done)
      done_count <= done_count + 1;
  end

  // current errors as they pass to the budget unit
  always @(posedge clk) begin
    if (!rst && en && cur_valid) begin
      checked <= checked + 1;
      if (cur_iter !== iteration[0] || cur_error !== expect_cur[288 * iteration + cur_tone]) begin
        $error("iteration %0d tone %0d: current error %h, expected %h", iteration + 1, cur_tone, cur_error,
               expect_cur[288 * iteration + cur_tone]);
        errors = errors + 1;
      end
    end
  end

  task automatic send_set;
    integer n;
    begin
      n = 0;
      while (n < 384) begin
        @(negedge clk);
        coef_tvalid = ($urandom % 4) != 0;
        coef_tdata  = coef[n];
        coef_tlast  = n == 383;
        @(posedge clk);
        if (coef_tvalid && coef_tready)
          n = n + 1;
      end
      @(negedge clk);
      coef_tvalid = 1'b0;
      coef_tlast  = 1'b0;
    end
  endtask

  task automatic pulse_iter(input first);
    integer u;
    begin
      @(negedge clk);
      if (first) begin
        for (u = 0; u < 4; u = u + 1) begin
          user_mod[2*u +: 2]    = cfg[u][1:0];
          user_pref[32*u +: 32] = cfg[4 + u];
        end
        symbol_start = 1'b1;
      end
      iter_start = 1'b1;
      @(negedge clk);
      symbol_start = 1'b0;
      iter_start = 1'b0;
      @(negedge clk);
      wait (!coef_busy);
      repeat (60) @(negedge clk);
    end
  endtask

  task automatic check_iteration;
    integer k;
    integer l;
    reg [127:0] word;
    begin
      for (k = 0; k < 288; k = k + 1) begin
        if (in_subset[k]) begin
          l = k % LANES;
          scale_addr[9*l +: 9] = k;
          #0.1;
          if (scale_data[4*l +: 4] !== expect_scale[288 * iteration + k]) begin
            $error("iteration %0d tone %0d: scale %0d, expected %0d", iteration + 1, k, scale_data[4*l +: 4],
                   expect_scale[288 * iteration + k]);
            errors = errors + 1;
          end
          word = (k % 2) ? u_budget.u_acc_cum[1].u_ram.mem[k / 2] : u_budget.u_acc_cum[0].u_ram.mem[k / 2];
          if (word !== expect_cum[288 * iteration + k]) begin
            $error("iteration %0d tone %0d: cumulative %h, expected %h", iteration + 1, k, word,
                   expect_cum[288 * iteration + k]);
            errors = errors + 1;
          end
        end
      end
    end
  endtask

  integer k;

  initial begin
    if (!$value$plusargs("hold=%d", hold_percent))
      hold_percent = 25;
    #0.01;
    if ($test$plusargs("all_tones"))
      for (k = 0; k < 288; k = k + 1)
        in_subset[k] = 1'b1;
    for (k = 0; k < 288; k = k + 1)
      subset_size = subset_size + in_subset[k];
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    send_set;
    wait (coef_ready);

    for (iteration = 0; iteration < 2; iteration = iteration + 1) begin
      pulse_iter(iteration == 0);
      step = 0;
      announced = -1;
      streaming = 1'b1;
      wait (done_count == iteration + 1);
      streaming = 1'b0;
      repeat (20) @(negedge clk);
      check_iteration;
    end
    iteration = 1;

    if (checked != 2 * subset_size) begin
      $error("%0d current errors reached the budget unit, %0d expected", checked, 2 * subset_size);
      errors = errors + 1;
    end
    if (errors == 0)
      $display("BENCH PASS path: %0d current errors, %0d tone scales and cumulative errors match, %0d lanes, holds %0d%%",
               checked, 2 * subset_size, LANES, hold_percent);
    else
      $display("BENCH FAIL path: %0d mismatches", errors);
    $finish;
  end

  initial begin
    #60000;
    $display("BENCH FAIL path: watchdog");
    $finish;
  end

endmodule
