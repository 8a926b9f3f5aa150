`timescale 1ns/1ps

module cfr_tb;

  // register map
  localparam logic [11:0] ID            = 12'h000;
  localparam logic [11:0] CTRL          = 12'h004;
  localparam logic [11:0] COMMAND       = 12'h008;
  localparam logic [11:0] RESUME        = 12'h00C;
  localparam logic [11:0] STATUS        = 12'h010;
  localparam logic [11:0] IRQ_ENABLE    = 12'h014;
  localparam logic [11:0] CLIP_LEVEL    = 12'h018;
  localparam logic [11:0] RESIDUAL_GAIN = 12'h01C;
  localparam logic [11:0] USER_MOD      = 12'h020;
  localparam logic [11:0] USER_PREF     = 12'h024;
  localparam logic [11:0] SEC_COUNT     = 12'h040;
  localparam logic [11:0] DED_COUNT     = 12'h044;
  localparam logic [11:0] GRID_DISCARD  = 12'h048;
  localparam logic [11:0] COEF_DISCARD  = 12'h04C;
  localparam logic [11:0] SYMBOL_CYCLES = 12'h050;
  localparam logic [11:0] SYMBOL_COUNT  = 12'h054;
  localparam logic [11:0] INJECT        = 12'h058;

  localparam logic [31:0] ID_VALUE = 32'h4346_5202;

  localparam logic [31:0] CLEAR_CORE_RESET = 32'h1;
  localparam logic [31:0] CLEAR_STATUS     = 32'h2;
  localparam logic [31:0] ARM_INJECT       = 32'h4;

  localparam logic [31:0] CORE_RESET   = 32'h001;
  localparam logic [31:0] BUSY         = 32'h002;
  localparam logic [31:0] SLOT_VALID   = 32'h00C;
  localparam logic [31:0] ACTIVE_SLOT  = 32'h010;
  localparam logic [31:0] GRID_FRAMING = 32'h020;
  localparam logic [31:0] COEF_FRAMING = 32'h040;
  localparam logic [31:0] DED          = 32'h080;
  localparam logic [31:0] SYMBOL_DONE  = 32'h100;

  localparam int GRID_BEATS = 2304;
  localparam int SET_BEATS = 384;
  localparam int SYMBOL_BEATS = 4096;
  localparam int SYMBOL_PERIOD = 52608;
  localparam int MAX_SYMBOLS = 3;

  // bench signals change this long after a clock edge, never on it
  localparam real DRIVE_NS = 0.05;

  // clocks
  real    period_ns = 0.678168;
  real    half_ns = 0.339084;
  logic   clk = 1'b0;
  logic   clk_cfg = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ns = period_ns / 2.0;
    forever begin
      clk = 1'b1;
      clk_cfg = !clk_cfg;
      #(half_ns);
      clk = 1'b0;
      #(half_ns);
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // design
  logic        rst_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic [63:0] grid_tdata;
  logic        grid_tvalid;
  logic        grid_tlast;
  logic        grid_tready;
  logic [31:0] coef_tdata;
  logic        coef_tvalid;
  logic        coef_tlast;
  logic        coef_tready;
  logic [63:0] out_tdata;
  logic [3:0]  out_tid;
  logic        out_tvalid;
  logic        out_tlast;
  logic        out_tready;
  logic [11:0] cfg_awaddr;
  logic        cfg_awvalid;
  logic        cfg_awready;
  logic [31:0] cfg_wdata;
  logic [3:0]  cfg_wstrb;
  logic        cfg_wvalid;
  logic        cfg_wready;
  logic [1:0]  cfg_bresp;
  logic        cfg_bvalid;
  logic        cfg_bready;
  logic [11:0] cfg_araddr;
  logic        cfg_arvalid;
  logic        cfg_arready;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        cfg_rvalid;
  logic        cfg_rready;
  logic        cfg_irq;
  logic [23:0] scan_out;

  cfr dut (
    .clk         (clk),
    .clk_cfg     (clk_cfg),
    .rst_n       (rst_n),
    .rst_cfg_n   (rst_cfg_n),
    .grid_tdata  (grid_tdata),
    .grid_tvalid (grid_tvalid),
    .grid_tlast  (grid_tlast),
    .grid_tready (grid_tready),
    .coef_tdata  (coef_tdata),
    .coef_tvalid (coef_tvalid),
    .coef_tlast  (coef_tlast),
    .coef_tready (coef_tready),
    .out_tdata   (out_tdata),
    .out_tid     (out_tid),
    .out_tvalid  (out_tvalid),
    .out_tlast   (out_tlast),
    .out_tready  (out_tready),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (cfg_awready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (cfg_wready),
    .cfg_bresp   (cfg_bresp),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (cfg_bready),
    .cfg_araddr  (cfg_araddr),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (cfg_rready),
    .cfg_irq     (cfg_irq),
    .scan_en     (1'b0),
    .scan_in     (24'd0),
    .scan_out    (scan_out)
  );

  // bench parts
  int  errors = 0;
  int  lines = 0;
  int  axi_errors;
  int  axi_lines;
  int  sink_errors;
  int  sink_lines;
  wire quiet = (lines + axi_lines + sink_lines) >= 10;

  cfr_tb_axi u_axi (
    .clk_cfg     (clk_cfg),
    .quiet       (quiet),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (cfg_awready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (cfg_wready),
    .cfg_bresp   (cfg_bresp),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (cfg_bready),
    .cfg_araddr  (cfg_araddr),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (cfg_rready),
    .errors      (axi_errors),
    .lines       (axi_lines)
  );

  cfr_tb_source #(.WIDTH(64), .DEPTH(MAX_SYMBOLS * GRID_BEATS)) u_grid (
    .clk    (clk),
    .cycle  (cycle),
    .tdata  (grid_tdata),
    .tvalid (grid_tvalid),
    .tlast  (grid_tlast),
    .tready (grid_tready)
  );

  cfr_tb_source #(.WIDTH(32), .DEPTH(MAX_SYMBOLS * SET_BEATS)) u_coef (
    .clk    (clk),
    .cycle  (cycle),
    .tdata  (coef_tdata),
    .tvalid (coef_tvalid),
    .tlast  (coef_tlast),
    .tready (coef_tready)
  );

  cfr_tb_sink #(.SYMBOLS(MAX_SYMBOLS), .SLOTS(8)) u_sink (
    .clk        (clk),
    .cycle      (cycle),
    .quiet      (quiet),
    .out_tdata  (out_tdata),
    .out_tid    (out_tid),
    .out_tvalid (out_tvalid),
    .out_tlast  (out_tlast),
    .out_tready (out_tready),
    .errors     (sink_errors),
    .lines      (sink_lines)
  );

  function automatic void fail(string message);
    errors++;
    if (!quiet) begin
      $display("[%0t] %s", $time, message);
      lines++;
    end
  endfunction

  // port rules during resets
  bit streams_low = 0;
  bit axi_low = 0;
  bit grid_closed = 0;
  bit coef_closed = 0;
  bit stream_checks = 0;
  bit clk_reported = 0;
  bit cfg_reported = 0;

  always @(posedge clk) begin
    if (streams_low && !clk_reported
        && (grid_tready !== 1'b0 || coef_tready !== 1'b0 || out_tvalid !== 1'b0)) begin
      fail($sformatf("core in reset: grid_tready %b coef_tready %b out_tvalid %b",
                     grid_tready, coef_tready, out_tvalid));
      clk_reported = 1;
    end
    if (grid_closed && grid_tvalid && grid_tready === 1'b1) fail("grid beat taken while closed");
    if (coef_closed && coef_tvalid && coef_tready === 1'b1) fail("coefficient beat taken while closed");
    if (stream_checks && $isunknown({grid_tready, coef_tready})) fail("unknown grid_tready or coef_tready");
  end

  always @(posedge clk_cfg) begin
    if (axi_low && !cfg_reported
        && {cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid} !== 5'b0) begin
      fail($sformatf("register bank in reset: awready %b wready %b bvalid %b arready %b rvalid %b",
                     cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid));
      cfg_reported = 1;
    end
    if (stream_checks && $isunknown(cfg_irq)) fail("unknown cfg_irq");
  end

  // handshake outputs move only at clock edges, even when a reset is
  // asserted between edges; sampled just after each rising edge and compared
  // at the falling edge, where a reset asserted a quarter period in has acted
  logic [9:0] handshake_after_edge;
  bit         edge_reported = 0;

  function automatic logic [9:0] handshake();
    return {grid_tready, coef_tready, out_tvalid, out_tlast, cfg_awready, cfg_wready,
            cfg_bvalid, cfg_arready, cfg_rvalid, cfg_irq};
  endfunction

  always @(posedge clk) begin
    #(DRIVE_NS);
    handshake_after_edge = handshake();
  end

  always @(negedge clk) begin
    if (stream_checks && !edge_reported && handshake() !== handshake_after_edge) begin
      fail($sformatf("handshake outputs changed between clock edges: %b to %b",
                     handshake_after_edge, handshake()));
      edge_reported = 1;
    end
  end

  // case vectors
  string       cases_root = "tests/cases";
  int          symbols = 0;
  logic [31:0] meta [0:3];
  logic [31:0] settings [0:10*MAX_SYMBOLS-1];

  task automatic load_case(input string name);
    string dir;
    bit ok;
    dir = {cases_root, "/", name};
    for (int i = 0; i < 4; i++) meta[i] = '0;
    for (int i = 0; i < 10 * MAX_SYMBOLS; i++) settings[i] = 32'hDEAD_0BAD;
    $readmemh({dir, "/meta.hex"}, meta);
    symbols = int'(meta[0]);
    ok = symbols >= 1 && symbols <= MAX_SYMBOLS;
    if (ok) begin
      $readmemh({dir, "/cfg.hex"}, settings);
      u_grid.load({dir, "/grid.hex"});
      u_coef.load({dir, "/coef.hex"});
      u_sink.load({dir, "/out.hex"});
      ok = settings[10 * symbols - 1] !== 32'hDEAD_0BAD
           && u_grid.loaded(symbols * GRID_BEATS)
           && u_coef.loaded(symbols * SET_BEATS)
           && u_sink.loaded(symbols);
    end
    if (!ok) begin
      fail($sformatf("case %s: vectors missing or short (%0d symbols)", dir, symbols));
      finish_run();
    end
    $display("case %s: %0d symbols", name, symbols);
  endtask

  // symbols with tone 144 alone
  // Tone 144 is bin 0, where every twiddle is W(0). Its inverse transform is
  // a constant, the clipper's residual of a constant is a constant, and the
  // forward transform of that is bin 0 alone, so the bench works such a
  // symbol out one sample an antenna.
  localparam int TONE_BEAT = 72;

  longint tone_grid [16][2];
  longint tone_coef [16][4][2];

  function automatic longint sat16(longint value);
    return (value > 32767) ? 32767 : (value < -32768) ? -32768 : value;
  endfunction

  function automatic longint round_shift(longint value, int bits);
    return (value + (longint'(1) << (bits - 1))) >>> bits;
  endfunction

  // nine butterflies against zero
  function automatic longint halve9(longint value);
    for (int stage = 0; stage < 9; stage++) value = (value + 1) >>> 1;
    return value;
  endfunction

  function automatic longint isqrt(longint value);
    longint root = 0;
    for (int b = 16; b >= 0; b--)
      if ((root + (longint'(1) << b)) * (root + (longint'(1) << b)) <= value) root += longint'(1) << b;
    return root;
  endfunction

  function automatic longint user_budget(logic [31:0] pref, logic [1:0] mod);
    longint k [4] = '{2007, 1024, 419, 80};
    return (longint'(pref) * k[mod]) >>> 16;
  endfunction

  // one iteration on tone 144, returning its tone scale
  longint tone_work [16][2];
  longint tone_dist [16][2];
  longint tone_cumulative [4][2];
  longint tone_error [4][2];

  function automatic int tone_iteration(int s);
    longint clip_level;
    int gain;
    int scale;
    clip_level = longint'(settings[10 * s][15:0]);
    gain = (settings[10 * s + 1][3:0] > 9) ? 9 : int'(settings[10 * s + 1][3:0]);

    for (int a = 0; a < 16; a++) begin
      longint x [2];
      longint y;
      longint magnitude;
      for (int p = 0; p < 2; p++) x[p] = halve9(tone_work[a][p]);
      magnitude = isqrt(x[0] * x[0] + x[1] * x[1]);
      for (int p = 0; p < 2; p++) begin
        y = x[p];
        if (magnitude > clip_level)
          y = sat16(round_shift(x[p] * ((((clip_level << 16) / magnitude) + 1) >>> 1), 15));
        tone_dist[a][p] = sat16(sat16((y - x[p]) * (longint'(1) << gain)) * (longint'(1) << (9 - gain)));
      end
    end

    for (int u = 0; u < 4; u++) begin
      for (int a = 0; a < 16; a++) begin
        longint term [2];
        term[0] = sat16(round_shift(tone_dist[a][0] * tone_coef[a][u][0] - tone_dist[a][1] * tone_coef[a][u][1], 11));
        term[1] = sat16(round_shift(tone_dist[a][0] * tone_coef[a][u][1] + tone_dist[a][1] * tone_coef[a][u][0], 11));
        for (int p = 0; p < 2; p++) tone_error[u][p] = (a == 0) ? term[p] : sat16(tone_error[u][p] + term[p]);
      end
    end

    scale = 0;
    for (int step = 0; step <= 8; step++) begin
      bit passes = 1;
      for (int u = 0; u < 4; u++) begin
        longint m0 = tone_cumulative[u][0];
        longint m1 = tone_cumulative[u][1];
        longint e0 = tone_error[u][0];
        longint e1 = tone_error[u][1];
        if (64 * (m0 * m0 + m1 * m1) + 16 * step * (m0 * e0 + m1 * e1) + step * step * (e0 * e0 + e1 * e1)
            > 64 * user_budget(settings[10 * s + 6 + u], settings[10 * s + 2 + u][1:0]))
          passes = 0;
      end
      if (passes) scale = step;
    end

    for (int u = 0; u < 4; u++)
      for (int p = 0; p < 2; p++)
        tone_cumulative[u][p] = sat16(tone_cumulative[u][p] + round_shift(scale * tone_error[u][p], 3));
    for (int a = 0; a < 16; a++)
      for (int p = 0; p < 2; p++) tone_work[a][p] = sat16(tone_work[a][p] + round_shift(scale * tone_dist[a][p], 3));
    return scale;
  endfunction

  // symbol s into the sources and the expected output, from tone_grid,
  // tone_coef (group 3, which holds tone 144) and settings
  longint first_error [4][2];
  longint first_cumulative [4][2];
  longint second_error [4][2];

  function automatic void tone_symbol(int s, output int scales [2]);
    tone_work = tone_grid;
    for (int u = 0; u < 4; u++) tone_cumulative[u] = '{0, 0};
    for (int i = 0; i < 2; i++) begin
      scales[i] = tone_iteration(s);
      if (i == 0) begin
        first_error = tone_error;
        first_cumulative = tone_cumulative;
      end else begin
        second_error = tone_error;
      end
    end

    for (int a = 0; a < 16; a++) begin
      logic [31:0] sample;
      sample = {16'(halve9(tone_work[a][1])), 16'(halve9(tone_work[a][0]))};
      for (int t = 0; t < GRID_BEATS / 16; t++)
        u_grid.mem[GRID_BEATS * s + 144 * a + t] =
          (t == TONE_BEAT) ? {32'd0, 16'(tone_grid[a][1]), 16'(tone_grid[a][0])} : 64'd0;
      for (int g = 0; g < 6; g++)
        for (int u = 0; u < 4; u++)
          u_coef.mem[SET_BEATS * s + 24 * a + 4 * g + u] =
            (g == 3) ? {8'd0, 12'(tone_coef[a][u][1]), 12'(tone_coef[a][u][0])} : 32'd0;
      for (int t = 0; t < SYMBOL_BEATS / 16; t++) u_sink.expected[SYMBOL_BEATS * s + 256 * a + t] = {sample, sample};
    end
  endfunction

  function automatic longint energy_of(longint error [2]);
    return error[0] * error[0] + error[1] * error[1];
  endfunction

  // smallest reference power whose budget is at least b
  function automatic logic [31:0] pref_for(longint b, logic [1:0] mod);
    longint k [4] = '{2007, 1024, 419, 80};
    longint pref;
    pref = ((b << 16) + k[mod] - 1) / k[mod];
    if (pref > 64'hFFFF_FFFF) fail($sformatf("budget edge: no reference power gives a budget of %0d", b));
    return 32'(pref);
  endfunction

  // tone 144 on antennas other than those chosen
  function automatic void tone_filler();
    for (int a = 0; a < 16; a++) begin
      tone_grid[a] = '{1111 * a - 9000, 7000 - 1717 * a};
      for (int u = 0; u < 4; u++) tone_coef[a][u] = '{0, 0};
    end
  endfunction

  // Budget edge. Six antennas clip to a bin 0 of (32767, D) whose projection
  // for user 1 lies within 64 of a round11 step in I (pI 960 to 1023), and
  // user 1's error is (0, eQ). Its budget is set so that scale 7 passes with
  // equality, so one LSB more error in any of those products gives scale 6.
  // Users 0 and 2 pass scale 7 with less than 64 to spare in 64 B, so that
  // either fails 7 as soon as its error energy grows by 2.
  task automatic budget_edge(input int s);
    // a sized cast of a signed number keeps its sign, so the antennas stay
    // apart as unsigned indices (4'(9) would index -7)
    logic [3:0] antenna [6] = '{0, 3, 6, 9, 12, 15};
    longint chosen [6][4] = '{'{-32768, 9216, 2, -7}, '{-32768, 24064, 25, -34}, '{-32768, 4608, 11, -78},
                              '{-32768, -3584, 16, 146}, '{-32768, 13824, 38, -90}, '{-32768, -4608, 2, 14}};
    int scales [2];
    longint energy [4];
    tone_filler();
    foreach (chosen[i]) begin
      tone_grid[antenna[i]] = '{chosen[i][0], chosen[i][1]};
      tone_coef[antenna[i]][1] = '{chosen[i][2], chosen[i][3]};
    end

    // User 0 on antenna 3, D = (32767, -24064). The radix-8 digit of bits
    // 11:8 of cI = 290 is +1, so that digit's row holds DI itself, and
    // pI = -2850 lies less than 512 above the round11 step at -3072: the
    // term is (-1, -9727), and a row one LSB of DI short gives -2 in I.
    tone_coef[3][0] = '{290, -395};
    // User 2: antenna 0 gives pQ = -72415232, whose term clamps to -32768 in
    // Q, and antenna 9 brings the error back to (4, -94), so a term clamped
    // to any other value moves the error far from its budget.
    tone_coef[0][2] = '{576, -2048};
    tone_coef[9][2] = '{221, 2018};

    settings[10 * s] = 0;
    settings[10 * s + 1] = 9;
    for (int u = 0; u < 4; u++) begin
      settings[10 * s + 2 + u] = (u == 0) ? 0 : 1;
      settings[10 * s + 6 + u] = 0;
    end

    // a first pass gives the errors, from which the budgets follow
    tone_symbol(s, scales);
    for (int u = 0; u < 4; u++) energy[u] = energy_of(first_error[u]);
    if (first_error[1][0] != 0 || (49 * energy[1]) % 64 != 0)
      fail($sformatf("budget edge: user 1 error (%0d, %0d) allows no exact budget", first_error[1][0], first_error[1][1]));
    if (first_error[0][0] != -1 || first_error[2][0] != 4 || first_error[3][0] != 0 || first_error[3][1] != 0)
      fail($sformatf("budget edge: errors (%0d, %0d), (%0d, %0d) and (%0d, %0d) of users 0, 2 and 3", first_error[0][0],
                     first_error[0][1], first_error[2][0], first_error[2][1], first_error[3][0], first_error[3][1]));
    // K is 1024 for 16QAM, so the budget is Pref / 64
    settings[10 * s + 7] = 32'(49 * energy[1]);
    settings[10 * s + 6] = pref_for((49 * energy[0] + 63) / 64, 0);
    settings[10 * s + 8] = pref_for((49 * energy[2] + 63) / 64, 1);
    tone_symbol(s, scales);
    if (scales[0] != 7) fail($sformatf("budget edge: scale %0d in the first iteration, 7 intended", scales[0]));
    $display("budget edge: user 1 error (%0d, %0d), budget %0d, scales %0d and %0d", first_error[1][0],
             first_error[1][1], 49 * energy[1] / 64, scales[0], scales[1]);
    $display("budget edge: user 0 error (%0d, %0d), user 2 error (%0d, %0d), budgets %0d and %0d", first_error[0][0],
             first_error[0][1], first_error[2][0], first_error[2][1],
             user_budget(settings[10 * s + 6], 2'd0), user_budget(settings[10 * s + 8], 2'd1));
  endtask

  // Second budget edge, on the second iteration. User 0 alone, on antenna 5,
  // enters it with a cumulative error m and a current error e of several
  // thousand LSB each, and its budget makes scale 1 pass with equality
  // (64 A + 16 X + E = 64 B), so that any error that raises the product X
  // fails scale 1. Every other user passes every scale.
  task automatic budget_edge_second(input int s);
    int scales [2];
    longint m [2];
    longint e [2];
    longint boundary;
    tone_filler();
    tone_grid[5] = '{26119, 6467};
    tone_coef[5][0] = '{-1172, 1288};
    settings[10 * s] = 0;
    settings[10 * s + 1] = 5;
    for (int u = 0; u < 4; u++) begin
      settings[10 * s + 2 + u] = 0;
      settings[10 * s + 6 + u] = 32'hFFFF_FFFF;
    end

    // with every budget at its largest the first iteration gives scale 3,
    // which the final budget keeps
    tone_symbol(s, scales);
    m = first_cumulative[0];
    e = second_error[0];
    boundary = 64 * energy_of(m) + 16 * (m[0] * e[0] + m[1] * e[1]) + energy_of(e);
    if (scales[0] != 3 || boundary % 64 != 0)
      fail($sformatf("second budget edge: scale %0d and boundary %0d", scales[0], boundary));
    settings[10 * s + 6] = pref_for(boundary / 64, 0);
    tone_symbol(s, scales);
    if (scales[0] != 3 || scales[1] != 1)
      fail($sformatf("second budget edge: scales %0d and %0d, 3 and 1 intended", scales[0], scales[1]));
    $display("second budget edge: user 0 cumulative error (%0d, %0d), error (%0d, %0d), budget %0d, scales %0d and %0d",
             m[0], m[1], e[0], e[1], boundary / 64, scales[0], scales[1]);
  endtask

  // registers
  logic [31:0] shadow [0:23];

  function automatic logic [31:0] rw_mask(logic [11:0] addr);
    case (addr)
      CTRL:                                 return 32'h0000_0001;
      RESUME:                               return 32'h0000_0003;
      IRQ_ENABLE:                           return 32'h0000_01E0;
      CLIP_LEVEL:                           return 32'h0000_FFFF;
      RESIDUAL_GAIN:                        return 32'h0000_000F;
      12'h020, 12'h028, 12'h030, 12'h038:   return 32'h0000_0003;
      12'h024, 12'h02C, 12'h034, 12'h03C:   return 32'hFFFF_FFFF;
      INJECT:                               return 32'h0FFF_FFFF;
      default:                              return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(logic [11:0] addr);
    case (addr)
      ID:            return ID_VALUE;
      STATUS:        return CORE_RESET;
      CLIP_LEVEL:    return 32'h0000_FFFF;
      RESIDUAL_GAIN: return 32'h0000_0005;
      default:       return 32'h0;
    endcase
  endfunction

  function automatic int word_index(logic [11:0] addr);
    return int'(addr[6:2]);
  endfunction

  function automatic void shadow_reset();
    for (int i = 0; i < 24; i++) shadow[i] = reset_value(12'(4 * i)) & rw_mask(12'(4 * i));
  endfunction

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data,
                           input logic [3:0] strb = 4'hF, input int order = -1);
    logic [31:0] bytes;
    u_axi.write(addr, data, strb, order);
    if (rw_mask(addr) != 0) begin
      bytes = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
      shadow[addr[6:2]] = ((shadow[addr[6:2]] & ~bytes) | (data & bytes)) & rw_mask(addr);
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    u_axi.read(addr, data);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] want,
                            input logic [31:0] mask, input string what);
    logic [31:0] value;
    reg_read(addr, value);
    if ((value & mask) !== (want & mask))
      fail($sformatf("%s: register 0x%03h expected %08h received %08h (mask %08h)",
                     what, addr, want & mask, value & mask, mask));
  endtask

  task automatic command(input logic [31:0] bits);
    u_axi.write(COMMAND, bits, 4'hF, 0);
  endtask

  // every register that holds a setting, against the shadow copy
  task automatic check_settings(input string what);
    for (int i = 0; i < 23; i++) begin
      logic [11:0] addr;
      addr = 12'(4 * i);
      if (addr == ID) reg_expect(addr, ID_VALUE, '1, what);
      else if (addr == COMMAND) reg_expect(addr, 0, '1, what);
      else if (rw_mask(addr) != 0) reg_expect(addr, shadow[i], '1, what);
    end
  endtask

  task automatic check_counters(input int sec, input int ded, input int grid_discard,
                                input int coef_discard, input string what);
    reg_expect(SEC_COUNT, 32'(sec), 32'hFFFF, {what, ", SEC_COUNT"});
    reg_expect(DED_COUNT, 32'(ded), 32'hFFFF, {what, ", DED_COUNT"});
    reg_expect(GRID_DISCARD, 32'(grid_discard), 32'hFFFF, {what, ", GRID_DISCARD"});
    reg_expect(COEF_DISCARD, 32'(coef_discard), 32'hFFFF, {what, ", COEF_DISCARD"});
  endtask

  task automatic check_irq(input logic want, input string what);
    repeat (6) @(posedge clk_cfg);
    if (cfg_irq !== want) fail($sformatf("%s: cfg_irq %b, expected %b", what, cfg_irq, want));
  endtask

  function automatic logic [31:0] inject_word(int word, int macro, int lanes,
                                              int first_bit, int second_bit, bit double);
    return 32'(word) | 32'(macro) << 11 | 32'(lanes) << 13 | 32'(first_bit) << 15
           | 32'(second_bit) << 21 | 32'(double) << 27;
  endfunction

  // working-grid word of a tone in one lane: macro k mod 3, word 96 a + k / 3
  function automatic int tone_word(int lane_antenna, int tone);
    return 96 * lane_antenna + tone / 3;
  endfunction

  // distortion-grid word of a tone in one lane: macro (k + 1) mod 3,
  // word 768 + 96 a + ((k + 1) / 3) mod 96
  function automatic int distortion_word(int lane_antenna, int tone);
    return 768 + 96 * lane_antenna + ((tone + 1) / 3) % 96;
  endfunction

  // resets
  task automatic power_on(input bit clear = 1);
    rst_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (10) @(posedge clk_cfg);
    #(half_ns / 2.0) rst_cfg_n = 1'b1;
    repeat (7) @(posedge clk);
    #(half_ns / 2.0) rst_n = 1'b1;
    repeat (12) @(posedge clk);
    shadow_reset();
    u_axi.check_en = 1;
    u_sink.check_en = 1;
    u_sink.armed = 1;
    stream_checks = 1;
    if (clear) begin
      reg_expect(STATUS, CORE_RESET, CORE_RESET, "after power-on reset");
      command(CLEAR_CORE_RESET);
      reg_expect(STATUS, 0, CORE_RESET, "after clear_core_reset");
    end
  endtask

  // rst_n alone. The caller clears streams_low before it issues clear_core_reset.
  task automatic core_reset(input int low_cycles);
    @(posedge clk);
    #(half_ns / 2.0);
    rst_n = 1'b0;
    u_sink.check_en = 0;
    clk_reported = 0;
    repeat (3) @(posedge clk);
    #(DRIVE_NS);
    streams_low = 1'b1;
    grid_closed = 1'b1;
    coef_closed = 1'b1;
    repeat (low_cycles - 3) @(posedge clk);
    #(half_ns / 2.0);
    rst_n = 1'b1;
  endtask

  task automatic open_streams();
    streams_low = 0;
    grid_closed = 0;
    coef_closed = 0;
    u_sink.check_en = 1;
  endtask

  // rst_cfg_n alone. An access may start in the same time step as the release.
  task automatic cfg_reset(input int low_cycles);
    @(posedge clk_cfg);
    #(half_ns / 2.0);
    rst_cfg_n = 1'b0;
    u_axi.abort = 1;
    u_axi.check_en = 0;
    cfg_reported = 0;
    repeat (3) @(posedge clk_cfg);
    #(DRIVE_NS);
    axi_low = 1'b1;
    repeat (low_cycles - 3) @(posedge clk_cfg);
    while (u_axi.lock) @(posedge clk_cfg);
    u_axi.abort = 0;
    #(half_ns / 2.0);
    rst_cfg_n = 1'b1;
    axi_low = 0;
    u_axi.check_en = 1;
    shadow_reset();
  endtask

  // symbols
  int     planned = 0;
  int     plan_symbol [8];
  longint grid_first [8];
  longint symbol_cycles [8];
  int     sent = 0;

  initial begin
    for (int k = 0; k < 8; k++) begin
      plan_symbol[k] = 0;
      grid_first[k] = -1;
      symbol_cycles[k] = -1;
    end
  end

  function automatic void expect_symbol(int symbol, logic [15:0] unchecked = '0);
    plan_symbol[planned] = symbol;
    planned++;
    u_sink.plan(symbol, unchecked);
  endfunction

  task automatic program_symbol(input int s);
    reg_write(CLIP_LEVEL, settings[10 * s]);
    reg_write(RESIDUAL_GAIN, settings[10 * s + 1]);
    for (int u = 0; u < 4; u++) reg_write(USER_MOD + 12'(8 * u), settings[10 * s + 2 + u]);
    for (int u = 0; u < 4; u++) reg_write(USER_PREF + 12'(8 * u), settings[10 * s + 6 + u]);
  endtask

  task automatic send_set(input int s);
    u_coef.send(SET_BEATS * s, SET_BEATS, SET_BEATS - 1);
  endtask

  // the grid of output symbol k
  task automatic send_symbol(input int k);
    u_grid.send(GRID_BEATS * plan_symbol[k], GRID_BEATS, GRID_BEATS - 1);
    grid_first[k] = u_grid.first_cycle;
    sent = k + 1;
  endtask

  task automatic wait_output(input int k);
    while (u_sink.done_cycle[k] < 0) @(posedge clk);
  endtask

  // SYMBOL_CYCLES and SYMBOL_COUNT after each of symbols first .. last
  task automatic watch_symbols(input int first, input int last, input int count_before);
    logic [31:0] value;
    for (int k = first; k <= last; k++) begin
      wait_output(k);
      repeat (24) @(posedge clk);
      // both end cycles counted
      symbol_cycles[k] = u_sink.done_cycle[k] - grid_first[k] + 1;
      reg_read(SYMBOL_CYCLES, value);
      if (value[15:0] != ((symbol_cycles[k] > 65535) ? 16'hFFFF : symbol_cycles[k][15:0]))
        fail($sformatf("symbol %0d: SYMBOL_CYCLES %0d, counted %0d", k, value[15:0], symbol_cycles[k]));
      reg_read(SYMBOL_COUNT, value);
      if (value[15:0] != 16'(count_before + k - first + 1))
        fail($sformatf("symbol %0d: SYMBOL_COUNT %0d, expected %0d", k, value[15:0],
                       count_before + k - first + 1));
      $display("symbol %0d: %0d cycles, grid from cycle %0d, output from cycle %0d", k, symbol_cycles[k],
               grid_first[k], u_sink.first_cycle[k]);
    end
  endtask

  // Every planned symbol is offered once the previous one is sent (spacing 0)
  // or every spacing cycles. The settings and set of the next symbol follow
  // the last beat of the previous one, when that symbol has surely started.
  task automatic run_symbols(input int spacing);
    longint start;
    program_symbol(plan_symbol[0]);
    send_set(plan_symbol[0]);
    reg_write(CTRL, 1);
    fork
      watch_symbols(0, planned - 1, 0);
    join_none
    start = cycle;
    for (int k = 0; k < planned; k++) begin
      if (k == 0) begin
        send_symbol(0);
      end else begin
        fork
          begin
            program_symbol(plan_symbol[k]);
            send_set(plan_symbol[k]);
          end
          begin
            while (cycle < start + longint'(k) * spacing) @(posedge clk);
            send_symbol(k);
          end
        join
      end
    end
    wait_output(planned - 1);
    repeat (60) @(posedge clk);
  endtask

  // tests
  task automatic test_workload();
    longint worst;
    load_case("workload");
    power_on();
    for (int s = 0; s < symbols; s++) expect_symbol(s);
    run_symbols(SYMBOL_PERIOD);
    worst = 0;
    for (int k = 0; k < planned; k++) if (symbol_cycles[k] > worst) worst = symbol_cycles[k];
    $display("FIGURE symbol_cycles %0d", worst);
    // no memory word was corrupted and no stream broke off, so every error and discard count stays at 0,
    // also from a random start state (Llanquihue-CFR design review, finding 14)
    check_counters(0, 0, 0, 0, "after the workload");
  endtask

  task automatic test_case(input string name);
    load_case(name);
    power_on();
    u_coef.junk_mask = 32'hFF00_0000;
    for (int s = 0; s < symbols; s++) expect_symbol(s);
    run_symbols(0);
  endtask

  task automatic test_budget();
    load_case("budget");
    budget_edge(symbols);
    symbols++;
    budget_edge_second(symbols);
    symbols++;
    power_on();
    u_coef.junk_mask = 32'hFF00_0000;
    for (int s = 0; s < symbols; s++) expect_symbol(s);
    run_symbols(0);
  endtask

  task automatic test_stalls();
    load_case("workload");
    power_on();
    // symbol 0 at one grid beat every second cycle, so the first iteration
    // reaches antennas that are not yet loaded; later symbols at random
    u_grid.pace = 2;
    fork
      begin
        while (sent < 1) @(posedge clk);
        u_grid.pace = 0;
        u_grid.bubble = 20;
        u_grid.long_gap = 3;
      end
    join_none
    u_coef.bubble = 30;
    u_coef.junk_mask = 32'hFF00_0000;
    u_sink.stall = 30;
    u_sink.long_stall = 4;
    u_axi.delays = 1;
    for (int s = 0; s < symbols; s++) expect_symbol(s);
    run_symbols(0);
    // the stability checks saw stalled beats and responses
    if (u_sink.held_cycles < 1000)
      fail($sformatf("stalls: only %0d cycles of a held output beat", u_sink.held_cycles));
    if (u_axi.held_cycles < 5)
      fail($sformatf("stalls: only %0d cycles of a held AXI4-Lite response", u_axi.held_cycles));
    if (u_grid.bubbles < 1000 || u_coef.bubbles < 100)
      fail($sformatf("stalls: only %0d grid and %0d coefficient bubbles", u_grid.bubbles, u_coef.bubbles));
    $display("held output %0d cycles, held responses %0d cycles, bubbles %0d grid and %0d coefficient",
             u_sink.held_cycles, u_axi.held_cycles, u_grid.bubbles, u_coef.bubbles);
  endtask

  task automatic test_idle();
    logic [31:0] idle_status;
    logic [31:0] value;
    load_case("workload");
    power_on();
    program_symbol(0);
    reg_write(CTRL, 1);
    reg_read(STATUS, idle_status);
    if (idle_status !== 0) fail($sformatf("idle: STATUS %08h after enable, expected 0", idle_status));
    check_counters(0, 0, 0, 0, "idle start");
    reg_expect(SYMBOL_COUNT, 0, 32'hFFFF, "idle start");
    reg_expect(SYMBOL_CYCLES, 0, 32'hFFFF, "idle start");
    for (int i = 0; i < 20; i++) begin
      repeat (1000) @(posedge clk);
      reg_read(STATUS, value);
      if (value !== idle_status) fail($sformatf("idle: STATUS changed to %08h after %0d cycles", value, 1000 * (i + 1)));
    end
    check_counters(0, 0, 0, 0, "idle end");
    reg_expect(SYMBOL_COUNT, 0, 32'hFFFF, "idle end");
    reg_expect(SYMBOL_CYCLES, 0, 32'hFFFF, "idle end");
    if (u_sink.total != 0) fail($sformatf("idle: %0d output beats", u_sink.total));

    // no set has been received, so the symbol waits with its grid loaded
    expect_symbol(0);
    fork
      watch_symbols(0, 0, 0);
    join_none
    send_symbol(0);
    repeat (2000) @(posedge clk);
    reg_expect(STATUS, BUSY, '1, "grid loaded without a set");
    if (u_sink.total != 0) fail("idle: output before the set arrived");
    send_set(0);
    wait_output(0);
    repeat (60) @(posedge clk);
    reg_expect(STATUS, SYMBOL_DONE, '1 ^ SLOT_VALID ^ ACTIVE_SLOT, "after the symbol");

    // an early grid_tlast before the first antenna is complete drops the
    // grid before it can start, and busy falls
    u_grid.send(0, GRID_BEATS, 100, GRID_BEATS - 1);
    repeat (200) @(posedge clk);
    reg_expect(STATUS, SYMBOL_DONE | GRID_FRAMING, '1 ^ SLOT_VALID ^ ACTIVE_SLOT, "early grid_tlast after the symbol");
    check_counters(0, 0, GRID_BEATS - 101, 0, "early grid_tlast after the symbol");
    if (u_sink.total != SYMBOL_BEATS) fail("idle: output from a dropped grid");
  endtask

  task automatic test_swap();
    logic [31:0] value;
    bit first_slot;
    bit slot [3];
    load_case("swap");
    power_on();
    for (int s = 0; s < symbols; s++) expect_symbol(s);
    reg_expect(STATUS, 0, SLOT_VALID | ACTIVE_SLOT, "before any set");
    program_symbol(0);
    send_set(0);
    repeat (8) @(posedge clk);
    reg_read(STATUS, value);
    if (value[3:2] != 2'b01 && value[3:2] != 2'b10)
      fail($sformatf("swap: slot_valid %b after the first set", value[3:2]));
    first_slot = value[3];
    for (int k = 0; k < 3; k++) slot[k] = first_slot ^ k[0];
    reg_write(CTRL, 1);
    fork
      watch_symbols(0, symbols - 1, 0);
    join_none
    fork
      for (int k = 0; k < symbols; k++) send_symbol(k);
      for (int k = 1; k < symbols; k++) begin
        // late in symbol k-1: its output has started
        while (u_sink.received[k - 1] == 0) @(posedge clk);
        repeat (500) @(posedge clk);
        reg_read(STATUS, value);
        if (value[4] != slot[k - 1] || value[3:2] != (2'b01 << slot[k - 1]))
          fail($sformatf("swap: symbol %0d running, STATUS %08h, active slot %0d alone expected",
                         k - 1, value, slot[k - 1]));
        program_symbol(k);
        send_set(k);
        repeat (8) @(posedge clk);
        reg_read(STATUS, value);
        if (value[4] != slot[k - 1] || value[3:2] != 2'b11)
          fail($sformatf("swap: set %0d waiting, STATUS %08h, both slots and active %0d expected",
                         k, value, slot[k - 1]));
        if (u_sink.done_cycle[k - 1] >= 0)
          fail($sformatf("swap: set %0d arrived after symbol %0d had ended", k, k - 1));
        while (sent <= k) @(posedge clk);
        reg_read(STATUS, value);
        if (value[4] != slot[k] || value[3:2] != (2'b01 << slot[k]))
          fail($sformatf("swap: symbol %0d started, STATUS %08h, slot %0d alone expected",
                         k, value, slot[k]));
      end
    join
    wait_output(symbols - 1);
    repeat (60) @(posedge clk);
  endtask

  task automatic test_secded();
    logic [31:0] value;
    logic [15:0] seen;
    longint mark;
    load_case("workload");
    power_on();
    expect_symbol(0);
    expect_symbol(1, 16'h0C00);

    // single error on the input write of lane 0, antenna 0, tone 0, read by
    // both iterations and then replaced by the second iteration's write-back
    reg_write(INJECT, inject_word(tone_word(0, 0), 0, 1, 6, 0, 0));
    command(ARM_INJECT);
    program_symbol(0);
    send_set(0);
    reg_write(CTRL, 1);
    fork
      watch_symbols(0, 1, 0);
    join_none

    fork
      begin
        send_symbol(0);
        fork
          begin
            program_symbol(1);
            send_set(1);
          end
          send_symbol(1);
        join
      end
      begin
        // write-back of antenna 1 (global 2 and 3), tone 150: both lanes read it
        // in one cycle of the final pass, an even read cycle
        while (sent < 1) @(posedge clk);
        repeat (200) @(posedge clk);
        reg_write(INJECT, inject_word(tone_word(1, 150), 150 % 3, 3, 11, 0, 0));
        command(ARM_INJECT);
        mark = cycle;
        do begin
          reg_read(SEC_COUNT, value);
          repeat (4) @(posedge clk_cfg);
        end while (value[15:0] < 2 && cycle < mark + 40000);
        if (value[15:0] != 2)
          fail($sformatf("secded: SEC_COUNT %0d at the second iteration, expected 2", value[15:0]));
        // write-back of antenna 6 (global 12 and 13), tone 10, an odd read
        // cycle, armed once antenna 1 is written back in both lanes
        mark = cycle;
        while (cycle < mark + 3000) @(posedge clk);
        reg_write(INJECT, inject_word(tone_word(6, 10), 10 % 3, 3, 20, 0, 0));
        command(ARM_INJECT);
        seen = 0;
        while (u_sink.done_cycle[0] < 0) begin
          reg_read(SEC_COUNT, value);
          if (value[0]) seen = value[15:0];
          repeat (4) @(posedge clk_cfg);
        end
        if (seen != 0) fail($sformatf("secded: SEC_COUNT read %0d in the final pass", seen));
        repeat (24) @(posedge clk);
        check_counters(6, 0, 0, 0, "after symbol 0");
        reg_expect(STATUS, SYMBOL_DONE, SYMBOL_DONE | DED, "after symbol 0");
        command(CLEAR_STATUS);
        check_counters(0, 0, 0, 0, "after clear_status");
        reg_expect(STATUS, 0, SYMBOL_DONE | DED, "after clear_status");

        // double error in both lanes on the write-back of antenna 5 (global 10
        // and 11), whose output goes unchecked in symbol 1
        while (sent < 2) @(posedge clk);
        repeat (200) @(posedge clk);
        reg_write(IRQ_ENABLE, 0);
        reg_write(INJECT, inject_word(tone_word(5, 200), 200 % 3, 3, 2, 35, 1));
        command(ARM_INJECT);
        wait_output(1);
        repeat (24) @(posedge clk);
        check_counters(0, 2, 0, 0, "after symbol 1");
        reg_expect(STATUS, DED, DED, "after symbol 1");
        check_irq(0, "ded with its enable clear");
        reg_write(IRQ_ENABLE, DED);
        check_irq(1, "ded enabled");
        command(CLEAR_STATUS);
        check_irq(0, "after clear_status");
        reg_expect(STATUS, 0, DED | SYMBOL_DONE, "after clear_status");
        check_counters(0, 0, 0, 0, "after clear_status");
      end
    join
    repeat (60) @(posedge clk);
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    int taken;
    load_case("workload");
    power_on();
    expect_symbol(0);
    expect_symbol(1);
    expect_symbol(0);

    // every command toggle at 1; INJECT holds an error that only a false
    // inject command would arm
    reg_write(INJECT, 0);
    command(CLEAR_STATUS | ARM_INJECT);
    reg_write(INJECT, inject_word(tone_word(0, 0), 0, 3, 3, 0, 0));
    program_symbol(0);
    reg_write(IRQ_ENABLE, SYMBOL_DONE);
    reg_write(CTRL, 1);
    send_set(0);

    // reset while the first iteration runs and both sources are mid-packet
    fork
      send_symbol(0);
      begin
        while (u_grid.taken < 600) @(posedge clk);
        send_set(1);
      end
      begin
        while (u_coef.taken < 100 || !u_coef.busy) @(posedge clk);
        if (u_grid.taken >= GRID_BEATS) fail("reset_core: grid already complete at the reset");
        core_reset(10);
        @(posedge clk);
        if (grid_tvalid !== 1'b1 || coef_tvalid !== 1'b1)
          fail("reset_core: no beat offered in the first cycle after release");
        repeat (300) @(posedge clk);
        reg_expect(STATUS, CORE_RESET, '1, "after rst_n");
        check_counters(0, 0, 0, 0, "after rst_n");
        check_settings("after rst_n");
        reg_expect(STATUS, CORE_RESET, '1, "before clear_core_reset");

        // grid source starts over, coefficient source finishes its set
        u_grid.abort = 1;
        while (u_grid.busy) @(posedge clk);
        u_grid.abort = 0;
        taken = u_coef.taken;
        reg_write(RESUME, 2);
        open_streams();
        command(CLEAR_CORE_RESET);
      end
    join
    reg_expect(STATUS, 0, CORE_RESET, "after clear_core_reset");
    check_counters(0, 0, 0, SET_BEATS - taken, "after the discarded set");

    fork
      watch_symbols(0, 0, 0);
    join_none
    send_set(0);
    send_symbol(0);
    fork
      begin
        program_symbol(1);
        send_set(1);
      end
      send_symbol(1);
    join
    wait_output(0);
    repeat (30) @(posedge clk);
    check_counters(0, 0, 0, SET_BEATS - taken, "after symbol 0");

    // reset while symbol 1 streams out and the next grid is being taken
    fork
      begin
        program_symbol(0);
        send_set(0);
        send_set(1);
      end
      send_symbol(2);
      begin
        while (!(u_grid.busy && u_grid.taken > 40 && u_sink.in_packet()) && u_sink.done_cycle[1] < 0)
          @(posedge clk);
        if (u_sink.done_cycle[1] >= 0) fail("reset_core: symbol 1 ended before the next grid was taken");
        if (u_coef.taken != 0) fail("reset_core: set offered during the output was taken");
        core_reset(12);
        u_sink.restart(2);
        repeat (300) @(posedge clk);
        reg_expect(STATUS, CORE_RESET, '1, "after the second rst_n");
        check_counters(0, 0, 0, 0, "after the second rst_n");
        reg_expect(SYMBOL_COUNT, 0, 32'hFFFF, "after the second rst_n");
        reg_expect(SYMBOL_CYCLES, 0, 32'hFFFF, "after the second rst_n");
        check_settings("after the second rst_n");
        check_irq(0, "after the second rst_n");
        reg_expect(STATUS, CORE_RESET, '1, "before the second clear_core_reset");

        // grid source finishes its symbol, coefficient source starts over
        u_coef.abort = 1;
        while (u_coef.busy) @(posedge clk);
        u_coef.abort = 0;
        taken = u_grid.taken;
        reg_write(RESUME, 1);
        open_streams();
        command(CLEAR_CORE_RESET);
      end
    join
    reg_expect(STATUS, 0, CORE_RESET, "after the second clear_core_reset");
    check_counters(0, 0, GRID_BEATS - taken, 0, "after the discarded symbol");

    fork
      watch_symbols(2, 2, 0);
    join_none
    send_set(0);
    send_symbol(2);
    wait_output(2);
    repeat (60) @(posedge clk);
    check_counters(0, 0, GRID_BEATS - taken, 0, "after the last symbol");
    reg_expect(STATUS, SYMBOL_DONE, CORE_RESET | SYMBOL_DONE, "after the last symbol");
    check_irq(1, "symbol_done enabled");
  endtask

  task automatic test_reset_cfg();
    logic [31:0] value;
    load_case("workload");
    power_on();
    expect_symbol(0);
    expect_symbol(1);

    // a corrected error counts 2 in lane 0 before the reset, and every toggle ends at 1
    reg_write(INJECT, inject_word(tone_word(0, 0), 0, 1, 9, 0, 0));
    command(CLEAR_STATUS | ARM_INJECT);
    program_symbol(0);
    send_set(0);
    reg_write(CTRL, 1);
    fork
      watch_symbols(0, 1, 0);
    join_none
    send_symbol(0);
    send_set(1);

    // second iteration under way
    do begin
      reg_read(SEC_COUNT, value);
      repeat (4) @(posedge clk_cfg);
    end while (value[15:0] < 2 && u_sink.received[0] == 0);
    if (value[15:0] != 2) fail($sformatf("reset_cfg: SEC_COUNT %0d before the reset, expected 2", value[15:0]));
    if (u_sink.received[0] != 0) fail("reset_cfg: output started before the reset");

    fork
      u_axi.hang_write(CLIP_LEVEL, 32'h1234);
    join_none
    repeat (3) @(posedge clk_cfg);
    if (!u_axi.lock) fail("reset_cfg: no write in progress at the reset");
    cfg_reset(8);
    u_axi.write_read(USER_PREF + 12'd24, 32'hA5C3_0F96, ID, value, 0);
    shadow[word_index(USER_PREF + 12'd24)] = 32'hA5C3_0F96;
    if (value !== ID_VALUE) fail($sformatf("reset_cfg: ID read in the first cycle %08h", value));
    check_settings("after rst_cfg_n");

    wait_output(0);
    repeat (30) @(posedge clk);
    check_counters(2, 0, 0, 0, "after symbol 0");
    reg_expect(STATUS, SYMBOL_DONE, CORE_RESET | BUSY | SYMBOL_DONE, "after symbol 0");

    // enable is clear: the next symbol waits
    grid_closed = 1;
    fork
      send_symbol(1);
      begin
        repeat (3000) @(posedge clk);
        if (u_sink.total != SYMBOL_BEATS) fail("reset_cfg: output while enable was clear");
        reg_expect(STATUS, 0, BUSY, "enable clear");
        grid_closed = 0;
        // a corrected error in the distortion word of lane 1, antenna 1,
        // tone 0, sign bit of Q: written in the first iteration, read in the second
        reg_write(INJECT, inject_word(distortion_word(0, 0), 1, 2, 31, 0, 0));
        command(ARM_INJECT);
        program_symbol(1);
        reg_write(CTRL, 1);
      end
    join
    wait_output(1);
    repeat (60) @(posedge clk);
    check_counters(3, 0, 0, 0, "after symbol 1");

    // with core_reset set, a reset of the register bank issues no clear
    command(CLEAR_CORE_RESET);
    core_reset(8);
    repeat (20) @(posedge clk);
    open_streams();
    reg_expect(STATUS, CORE_RESET, CORE_RESET, "after rst_n");
    cfg_reset(8);
    repeat (100) @(posedge clk);
    reg_expect(STATUS, CORE_RESET, CORE_RESET, "after rst_cfg_n with core_reset set");
    check_settings("after the second rst_cfg_n");
    command(CLEAR_CORE_RESET);
    reg_expect(STATUS, 0, CORE_RESET, "after clear_core_reset");
  endtask

  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] other;
    logic [11:0] unlisted [9];
    load_case("workload");
    power_on(0);

    // reset values
    for (int i = 0; i < 23; i++) reg_expect(12'(4 * i), reset_value(12'(4 * i)), '1, "reset value");
    check_irq(0, "after reset");
    u_axi.write(COMMAND, CLEAR_CORE_RESET, 4'b1110, 0);
    reg_expect(STATUS, CORE_RESET, '1, "COMMAND written without its byte strobe");
    command(CLEAR_CORE_RESET);
    reg_expect(STATUS, 0, '1, "after clear_core_reset");

    // strobes and field widths, each register with its own pattern
    for (int i = 0; i < 23; i++) begin
      logic [11:0] addr;
      addr = 12'(4 * i);
      if (rw_mask(addr) == 0) continue;
      reg_write(addr, 32'hFFFF_FFFF, 4'hF, 0);
      reg_expect(addr, shadow[i], '1, "all ones");
      reg_write(addr, 32'h0, 4'hF, 1);
      reg_expect(addr, 0, '1, "zero");
      reg_write(addr, 32'hA5A5_A5A5, 4'b0101, 2);
      reg_expect(addr, shadow[i], '1, "strobes 0101");
      reg_write(addr, 32'h5A5A_5A5A, 4'b1010, 0);
      reg_expect(addr, shadow[i], '1, "strobes 1010");
      reg_write(addr, 32'h3C3C_3C3C, 4'b0000, 1);
      reg_expect(addr, shadow[i], '1, "no strobe");
      reg_write(addr, 32'h1357_9BDF ^ (32'(i) * 32'h0101_0101), 4'hF, 2);
    end
    check_settings("after the pattern writes");
    check_irq(0, "enables set, no status");

    // read-only registers and COMMAND
    reg_write(INJECT, 0);
    for (int i = 0; i < 23; i++) begin
      logic [11:0] addr;
      addr = 12'(4 * i);
      if (rw_mask(addr) != 0 || addr == COMMAND) continue;
      reg_write(addr, 32'hFFFF_FFFF);
      reg_expect(addr, (addr == ID) ? ID_VALUE : 0, '1, "read-only after a write");
    end
    command(CLEAR_STATUS);
    reg_expect(COMMAND, 0, '1, "COMMAND after a write");

    // unlisted addresses
    unlisted = '{12'h05C, 12'h060, 12'h0A4, 12'h100, 12'h3FC, 12'h404, 12'h808, 12'hC58, 12'hFFC};
    foreach (unlisted[j]) reg_write(unlisted[j], 32'hFFFF_FFFF);
    foreach (unlisted[j]) reg_expect(unlisted[j], 0, '1, "unlisted address");
    check_settings("after writes to unlisted addresses");
    reg_expect(STATUS, 0, '1, "after writes to unlisted addresses");

    // write and read in one cycle
    u_axi.write_read(USER_PREF + 12'd8, 32'h0BAD_F00D, USER_PREF + 12'd16, value);
    shadow[word_index(USER_PREF + 12'd8)] = 32'h0BAD_F00D;
    if (value !== shadow[word_index(USER_PREF + 12'd16)])
      fail($sformatf("same-cycle read of USER_PREF[2]: %08h", value));
    other = shadow[word_index(USER_PREF + 12'd16)];
    u_axi.write_read(USER_PREF + 12'd16, 32'h600D_CAFE, USER_PREF + 12'd16, value);
    shadow[word_index(USER_PREF + 12'd16)] = 32'h600D_CAFE;
    if (value !== other && value !== 32'h600D_CAFE)
      fail($sformatf("same-cycle read of the register being written: %08h", value));
    check_settings("after same-cycle accesses");

    // framing, with the symbols that follow checked bit-exact
    u_coef.junk_mask = 32'hFF00_0000;
    expect_symbol(0);
    expect_symbol(1);
    reg_write(CTRL, 0);
    reg_write(RESUME, 0);
    reg_write(IRQ_ENABLE, GRID_FRAMING);
    program_symbol(0);
    reg_write(CTRL, 1);
    command(CLEAR_STATUS);

    // set with an early tlast on beat 100 of 384
    u_coef.send(0, SET_BEATS, 100, SET_BEATS - 1);
    repeat (20) @(posedge clk);
    reg_expect(STATUS, COEF_FRAMING, '1, "early coef_tlast");
    check_counters(0, 0, 0, SET_BEATS - 101, "early coef_tlast");
    check_irq(0, "coef_framing, not enabled");
    reg_write(IRQ_ENABLE, COEF_FRAMING);
    check_irq(1, "coef_framing enabled");
    command(CLEAR_STATUS);
    check_irq(0, "coef_framing cleared");
    reg_expect(STATUS, 0, '1, "after clear_status");
    check_counters(0, 0, 0, 0, "after clear_status");
    reg_write(IRQ_ENABLE, GRID_FRAMING);
    send_set(0);

    // symbol with an early tlast on beat 1000 of 2304
    u_grid.send(0, GRID_BEATS, 1000, GRID_BEATS - 1);
    repeat (200) @(posedge clk);
    reg_expect(STATUS, GRID_FRAMING, CORE_RESET | BUSY | GRID_FRAMING | COEF_FRAMING | SYMBOL_DONE,
               "early grid_tlast");
    check_counters(0, 0, GRID_BEATS - 1001, 0, "early grid_tlast");
    check_irq(1, "grid_framing enabled");
    reg_write(IRQ_ENABLE, 0);
    check_irq(0, "grid_framing, enable cleared");
    command(CLEAR_STATUS);
    reg_expect(STATUS, 0, GRID_FRAMING | BUSY, "after clear_status");
    check_counters(0, 0, 0, 0, "after clear_status");
    if (u_sink.total != 0) fail("output from a symbol with a framing error");

    fork
      watch_symbols(0, 1, 0);
    join_none
    send_symbol(0);

    // set without tlast, then five beats up to a tlast
    program_symbol(1);
    u_coef.send(SET_BEATS, SET_BEATS);
    u_coef.send(SET_BEATS, 5, 4);
    repeat (20) @(posedge clk);
    reg_expect(STATUS, COEF_FRAMING, COEF_FRAMING | GRID_FRAMING, "missing coef_tlast");
    check_counters(0, 0, 0, 5, "missing coef_tlast");
    command(CLEAR_STATUS);
    send_set(1);

    // symbol without tlast, then ten beats up to a tlast
    u_grid.send(GRID_BEATS, GRID_BEATS);
    u_grid.send(GRID_BEATS, 10, 9);
    repeat (200) @(posedge clk);
    reg_expect(STATUS, GRID_FRAMING, COEF_FRAMING | GRID_FRAMING, "missing grid_tlast");
    reg_expect(GRID_DISCARD, 10, 32'hFFFF, "missing grid_tlast");
    wait_output(0);
    command(CLEAR_STATUS);
    send_symbol(1);
    wait_output(1);
    repeat (30) @(posedge clk);
    reg_expect(STATUS, SYMBOL_DONE, '1 ^ SLOT_VALID ^ ACTIVE_SLOT, "after symbol 1");
    check_irq(0, "symbol_done, not enabled");
    reg_write(IRQ_ENABLE, SYMBOL_DONE);
    check_irq(1, "symbol_done enabled");
    command(CLEAR_STATUS);
    check_irq(0, "symbol_done cleared");
    repeat (60) @(posedge clk);
  endtask

  task automatic finish_run();
    int total;
    total = errors + axi_errors + sink_errors;
    for (int k = 0; k < u_sink.planned; k++)
      if (u_sink.mismatches[k] != 0)
        $display("symbol %0d: %0d mismatching beats", k, u_sink.mismatches[k]);
    $display("cycles %0d, output beats %0d, errors %0d", cycle, u_sink.total, total);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
    // the calling process must print nothing more before the simulation ends
    forever @(posedge clk);
  endtask

  string test = "";
  int    seed = 1;
  int    limit = 0;

  initial begin
    // lets every part finish its own initialisation first
    #(DRIVE_NS);
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_root));
    u_axi.seed = 32'h1234_5678 ^ (32'(seed) * 32'h0001_0001);
    u_grid.seed = 32'h9E37_79B9 ^ (32'(seed) * 32'h0100_0001);
    u_coef.seed = 32'h7F4A_7C15 ^ (32'(seed) * 32'h0010_0101);
    u_sink.seed = 32'h2545_F491 ^ (32'(seed) * 32'h0101_0001);

    case (test)
      "workload":   limit = 150000;
      "backtoback": limit = 80000;
      "idle":       limit = 70000;
      "reset_core": limit = 130000;
      "reset_cfg":  limit = 90000;
      "stalls":     limit = 120000;
      "swap":       limit = 110000;
      "budget":     limit = 110000;
      "saturation": limit = 50000;
      "residual":   limit = 80000;
      "secded":     limit = 80000;
      "regs":       limit = 110000;
      default:      limit = 0;
    endcase

    if (limit == 0) begin
      fail($sformatf("unknown test '%s'", test));
      finish_run();
    end

    fork
      begin
        #(period_ns * limit);
        fail($sformatf("watchdog: test %s still running after %0d cycles", test, limit));
        finish_run();
      end
    join_none

    $display("test %s, seed %0d, clk period %0.6f ns", test, seed, period_ns);
    case (test)
      "workload":   test_workload();
      "backtoback": test_case("workload");
      "idle":       test_idle();
      "reset_core": test_reset_core();
      "reset_cfg":  test_reset_cfg();
      "stalls":     test_stalls();
      "swap":       test_swap();
      "budget":     test_budget();
      "saturation": test_case("saturation");
      "residual":   test_case("residual");
      "secded":     test_secded();
      "regs":       test_regs();
      default:      ;
    endcase
    for (int k = 0; k < planned; k++)
      if (u_sink.received[k] != SYMBOL_BEATS && !(test == "reset_core" && k == 1))
        fail($sformatf("symbol %0d: %0d of %0d output beats", k, u_sink.received[k], SYMBOL_BEATS));
    finish_run();
  end

endmodule
