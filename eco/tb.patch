diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-24 07:29:17.994662503 +0000
+++ b/tb/README.rst	2026-12-24 08:45:09.460331140 +0000
@@ -14,7 +14,7 @@
    * - module
      - function
    * - ``cfr_tb``
-     - clocks, resets, the design, register shadow, the twelve tests
+     - clocks, resets, the design, register shadow, the thirteen tests
    * - ``cfr_tb_axi``
      - AXI4-Lite master (address and data together or in either order,
        random delays, a write and a read in one cycle), checks of the
@@ -35,10 +35,13 @@
 bench's own generators, seeded by ``+seed`` (default 1), so a run repeats
 exactly in any simulator.
 
-A run passes when its last line is ``BENCH PASS``. Any failed check prints
-a line (at most ten in all, with antenna, beat, expected and received
-values for a data mismatch) and ends the run with ``BENCH FAIL``, as does
-the watchdog.
+A run may chain tests, separated by commas (``+test=saturation,residual``).
+Each test then starts from a power-on reset of its own, with the sources,
+the sink and the symbol plan emptied, and the watchdog allows the sum of
+the tests' limits. A run passes when its last line is ``BENCH PASS``. Any
+failed check prints a line (at most ten in all, with antenna, beat,
+expected and received values for a data mismatch) and ends the run with
+``BENCH FAIL``, as does the watchdog.
 
 Runs
 ----
@@ -68,7 +71,8 @@
        mid-packet (``RESUME`` marks the coefficient source), and while a
        symbol streams out and the next grid is taken (``RESUME`` marks the
        grid source); readies and ``out_tvalid`` low, no beat taken (also in
-       the first cycle after release), settings kept, counters cleared,
+       the first cycle after release), settings kept, counters and
+       ``LIMITED_TONES`` cleared,
        ``core_reset`` held, discard counts, no false command, then a symbol
        bit-exact after each
    * - ``+test=reset_cfg``
@@ -90,8 +94,9 @@
    * - ``+test=budget``
      - that case, then the two budget edges (below), all bit-exact, with
        random bits 31:24 on ``coef_tdata``
-   * - ``+test=saturation``, ``+test=residual``
-     - those cases, bit-exact, with random bits 31:24 on ``coef_tdata``
+   * - ``+test=saturation,residual``
+     - those cases one after the other, bit-exact, with random bits 31:24
+       on ``coef_tdata``
    * - ``+test=secded``
      - a single error on a grid input write (counted in both iterations),
        single errors in both lanes on two written-back words that the final
@@ -100,14 +105,36 @@
        (``DED_COUNT``, ``STATUS.ded``, ``cfg_irq`` with its enable), and
        ``clear_status``
    * - ``+test=regs``
-     - reset values, strobes and field widths, read-only registers,
-       ``COMMAND`` with and without its strobe, unlisted addresses, a write
-       and a read in one cycle, early and missing ``tlast`` on both
-       streams (status bits, discard counts, ``busy``, ``cfg_irq`` with
-       each enable) with the following set and symbols bit-exact
-
-A second seed of ``stalls`` would be a thirteenth run, beyond the twelve
-that sign-off allows.
+     - reset values, strobes and field widths, read-only registers
+       (``LIMITED_TONES`` among them), ``COMMAND`` with and without its
+       strobe, unlisted addresses, a write and a read in one cycle, early
+       and missing ``tlast`` on both streams (status bits, discard counts,
+       ``busy``, ``cfg_irq`` with each enable) with the following set and
+       symbols bit-exact, ``LIMITED_TONES`` kept by ``clear_status``
+   * - ``+test=limited``
+     - the three symbols of the ``limited`` case back to back, with some,
+       none and all of the tones limited in both iterations
+       (``LIMITED_TONES`` of 0x00860042, 0 and 0x01200120), and
+       ``LIMITED_TONES`` read in pairs with ``SYMBOL_COUNT`` throughout
+       (below); the value kept by ``clear_status``, a write, a grid dropped
+       at an early ``grid_tlast`` and ``rst_cfg_n``; ``rst_n`` while the
+       next symbol streams out, with 0 read during the reset, in a read
+       presented in the first ``clk_cfg`` cycle after release and 300
+       cycles later; then a symbol bit-exact that loads it again
+
+Sign-off allows twelve runs, so ``saturation`` and ``residual`` share one,
+and a second seed of ``stalls`` would need another such pair.
+
+Every symbol whose ``SYMBOL_CYCLES`` and ``SYMBOL_COUNT`` a run checks is
+also followed by a read of ``LIMITED_TONES``, compared with the case's
+``limited.hex`` (Llanquihue-CFR interface, Registers). For the two budget
+edges the bench counts its own tone scales, and each gives one limited tone
+in both iterations. The ``limited`` run also reads ``SYMBOL_COUNT``,
+``LIMITED_TONES`` and ``SYMBOL_COUNT`` again in a loop while symbols run,
+as software pairs the counts with a symbol. When both ``SYMBOL_COUNT``
+reads agree, ``LIMITED_TONES`` must hold the counts of the symbol that they
+name, or 0 before the first. The run fails if fewer than 1,000 such reads
+are made or fewer than two straddle an update.
 
 Every mid-symbol action (late sets, injections, resets) is timed from what
 the ports show: accepted beats, output beats and register reads. The
@@ -185,12 +212,12 @@
 Results
 -------
 
-These are the runs of this bench on the frozen RTL in the simulator that
-sign-off uses, one build and one process a run. All twelve together took
-6.6 s, and 6.5 to 6.6 s over three passes on the shared machine (7.8 to
-9.5 s over three earlier passes beside a sign-off run on two of its
-cores). Sign-off's own bench check gave 6.8 s for the twelve runs
-(``rtl_simulation_s``), and coverage of 99.9% of lines and 98.3% of
+These are the runs of the release 1.0 bench on the frozen RTL in the
+simulator that sign-off uses, one build and one process a run. All twelve
+together took 6.6 s, and 6.5 to 6.6 s over three passes on the shared
+machine (7.8 to 9.5 s over three earlier passes beside a sign-off run on
+two of its cores). Sign-off's own bench check gave 6.8 s for the twelve
+runs (``rtl_simulation_s``), and coverage of 99.9% of lines and 98.3% of
 branches. The ``workload`` run gives 25,190 cycles for each symbol
 (``FIGURE symbol_cycles 25190``). The team's simulator gave the same cycle
 counts and results. Sign-off's gate-level runs of the bench were not
@@ -252,6 +279,73 @@
      - 0.6 s
      - pass
 
+Release 1.1 adds ``LIMITED_TONES``. Its bench, on the RTL of release 1.1,
+gave the runs below in the same simulator, one run at a time. All twelve
+together took 8.5 s. Sign-off's bench check of release 1.1 (``cfr-eco1``)
+passed the twelve runs in 11.1 s (``rtl_simulation_s``), with coverage of
+99.9% of lines and 98.3% of branches. The ``workload`` figure stays at
+25,190 cycles. The reads of ``LIMITED_TONES`` after each symbol move the
+``reset_core``, ``reset_cfg``, ``secded`` and ``regs`` runs by 6 to 26
+cycles, and every beat still matches. The team's simulator passed all
+twelve with the same cycle counts. Sign-off's gate-level runs were not made
+for release 1.1.
+
+.. list-table::
+   :header-rows: 1
+
+   * - run
+     - cycles
+     - wall time
+     - result
+   * - ``workload``
+     - 78,417
+     - 0.6 s
+     - pass
+   * - ``backtoback``
+     - 50,735
+     - 0.6 s
+     - pass
+   * - ``idle``
+     - 53,819
+     - 0.4 s
+     - pass
+   * - ``reset_core``
+     - 80,986
+     - 0.8 s
+     - pass
+   * - ``reset_cfg``
+     - 54,483
+     - 0.5 s
+     - pass
+   * - ``stalls +seed=1``
+     - 55,697
+     - 0.6 s
+     - pass
+   * - ``swap``
+     - 75,706
+     - 0.8 s
+     - pass
+   * - ``budget``
+     - 75,686
+     - 0.8 s
+     - pass
+   * - ``saturation,residual``
+     - 76,519
+     - 0.8 s
+     - pass
+   * - ``secded``
+     - 50,914
+     - 0.5 s
+     - pass
+   * - ``regs``
+     - 61,272
+     - 0.6 s
+     - pass
+   * - ``limited``
+     - 127,856
+     - 1.3 s
+     - pass
+
 Mutants
 -------
 
@@ -415,6 +509,28 @@
      - An abort takes the scheduler to idle, where nothing reads ``slot``,
        and the next start loads it with 0.
 
+Sign-off's default draw on the bench and RTL of release 1.1 (``cfr-eco1``)
+passes with 26 of the 30 over all modules and 18 of the 20 in control
+logic. Five of its six survivors are kept survivors of release 1.0 above:
+``dist_next_group``, ``first_inverse``, the test enable of ``u_cg_macs``,
+table entry 16 at index 20 and ``product_inverse``. The sixth is the only
+mutant of the draw in the new logic.
+
+.. list-table::
+   :header-rows: 1
+
+   * - mutant
+     - why no port shows it
+   * - ``u_budget.limited_first``: ``limited_second`` read as 0 where it
+       selects the load of ``limited_tones``, so that ``limited_first``
+       also takes the count of the second iteration
+     - The first iteration's count is read only when the second iteration
+       ends, at the edge at which the mutant overwrites it, and the next
+       symbol's first iteration loads it again before the next such read.
+       Every run passes with it. The reason is drawn from sign-off's
+       description of the mutant, not from the RTL, and was not proved,
+       because sign-off does not try survivors on a design of this size.
+
 Checks seen to fail
 -------------------
 
@@ -434,6 +550,16 @@
 added to the ``idle`` and ``reset_cfg`` runs fail on the mutants that they
 catch (Mutants).
 
+The ``LIMITED_TONES`` checks were run once each on a copy of the vectors,
+kept out of the repository and read with ``+cases=DIR``, with one count
+raised by 1. With the last symbol of the ``limited`` case at 0x01200121 the
+``limited`` run fails (``symbol 2: LIMITED_TONES 01200120, expected
+01200121``), as do its pair reads and the checks after ``clear_status``,
+the write, the dropped grid and ``rst_cfg_n``, and with the first
+workload symbol at 0x010700d6 the ``workload`` run fails (``symbol 0:
+LIMITED_TONES 010700d5, expected 010700d6``). A run that chains an unknown
+test (``+test=saturation,bogus``) fails before it starts.
+
 Running one
 -----------
 
diff -ru a/tb/cfr_tb.sv b/tb/cfr_tb.sv
--- a/tb/cfr_tb.sv	2026-12-24 07:29:17.994819056 +0000
+++ b/tb/cfr_tb.sv	2026-12-24 08:22:42.692709388 +0000
@@ -20,6 +20,7 @@
   localparam logic [11:0] SYMBOL_CYCLES = 12'h050;
   localparam logic [11:0] SYMBOL_COUNT  = 12'h054;
   localparam logic [11:0] INJECT        = 12'h058;
+  localparam logic [11:0] LIMITED_TONES = 12'h05C;
 
   localparam logic [31:0] ID_VALUE = 32'h4346_5202;
 
@@ -275,6 +276,7 @@
   int          symbols = 0;
   logic [31:0] meta [0:3];
   logic [31:0] settings [0:10*MAX_SYMBOLS-1];
+  logic [31:0] limited [0:MAX_SYMBOLS-1];
 
   task automatic load_case(input string name);
     string dir;
@@ -282,15 +284,18 @@
     dir = {cases_root, "/", name};
     for (int i = 0; i < 4; i++) meta[i] = '0;
     for (int i = 0; i < 10 * MAX_SYMBOLS; i++) settings[i] = 32'hDEAD_0BAD;
+    for (int i = 0; i < MAX_SYMBOLS; i++) limited[i] = 32'hDEAD_0BAD;
     $readmemh({dir, "/meta.hex"}, meta);
     symbols = int'(meta[0]);
     ok = symbols >= 1 && symbols <= MAX_SYMBOLS;
     if (ok) begin
       $readmemh({dir, "/cfg.hex"}, settings);
+      $readmemh({dir, "/limited.hex"}, limited);
       u_grid.load({dir, "/grid.hex"});
       u_coef.load({dir, "/coef.hex"});
       u_sink.load({dir, "/out.hex"});
       ok = settings[10 * symbols - 1] !== 32'hDEAD_0BAD
+           && limited[symbols - 1] !== 32'hDEAD_0BAD
            && u_grid.loaded(symbols * GRID_BEATS)
            && u_coef.loaded(symbols * SET_BEATS)
            && u_sink.loaded(symbols);
@@ -430,6 +435,10 @@
     end
   endfunction
 
+  function automatic logic [31:0] limited_word(int first, int second);
+    return 32'(first) | 32'(second) << 16;
+  endfunction
+
   function automatic longint energy_of(longint error [2]);
     return error[0] * error[0] + error[1] * error[1];
   endfunction
@@ -502,6 +511,7 @@
     settings[10 * s + 6] = pref_for((49 * energy[0] + 63) / 64, 0);
     settings[10 * s + 8] = pref_for((49 * energy[2] + 63) / 64, 1);
     tone_symbol(s, scales);
+    limited[s] = limited_word(int'(scales[0] < 8), int'(scales[1] < 8));
     if (scales[0] != 7) fail($sformatf("budget edge: scale %0d in the first iteration, 7 intended", scales[0]));
     $display("budget edge: user 1 error (%0d, %0d), budget %0d, scales %0d and %0d", first_error[1][0],
              first_error[1][1], 49 * energy[1] / 64, scales[0], scales[1]);
@@ -540,6 +550,7 @@
       fail($sformatf("second budget edge: scale %0d and boundary %0d", scales[0], boundary));
     settings[10 * s + 6] = pref_for(boundary / 64, 0);
     tone_symbol(s, scales);
+    limited[s] = limited_word(int'(scales[0] < 8), int'(scales[1] < 8));
     if (scales[0] != 3 || scales[1] != 1)
       fail($sformatf("second budget edge: scales %0d and %0d, 3 and 1 intended", scales[0], scales[1]));
     $display("second budget edge: user 0 cumulative error (%0d, %0d), error (%0d, %0d), budget %0d, scales %0d and %0d",
@@ -721,6 +732,7 @@
   longint grid_first [8];
   longint symbol_cycles [8];
   int     sent = 0;
+  logic [7:0] abandoned = '0;
 
   initial begin
     for (int k = 0; k < 8; k++) begin
@@ -758,7 +770,7 @@
     while (u_sink.done_cycle[k] < 0) @(posedge clk);
   endtask
 
-  // SYMBOL_CYCLES and SYMBOL_COUNT after each of symbols first .. last
+  // SYMBOL_CYCLES, SYMBOL_COUNT and LIMITED_TONES after each of symbols first .. last
   task automatic watch_symbols(input int first, input int last, input int count_before);
     logic [31:0] value;
     for (int k = first; k <= last; k++) begin
@@ -773,6 +785,9 @@
       if (value[15:0] != 16'(count_before + k - first + 1))
         fail($sformatf("symbol %0d: SYMBOL_COUNT %0d, expected %0d", k, value[15:0],
                        count_before + k - first + 1));
+      reg_read(LIMITED_TONES, value);
+      if (value !== limited[plan_symbol[k]])
+        fail($sformatf("symbol %0d: LIMITED_TONES %08h, expected %08h", k, value, limited[plan_symbol[k]]));
       $display("symbol %0d: %0d cycles, grid from cycle %0d, output from cycle %0d", k, symbol_cycles[k],
                grid_first[k], u_sink.first_cycle[k]);
     end
@@ -1142,12 +1157,14 @@
         if (u_sink.done_cycle[1] >= 0) fail("reset_core: symbol 1 ended before the next grid was taken");
         if (u_coef.taken != 0) fail("reset_core: set offered during the output was taken");
         core_reset(12);
+        abandoned[1] = 1;
         u_sink.restart(2);
         repeat (300) @(posedge clk);
         reg_expect(STATUS, CORE_RESET, '1, "after the second rst_n");
         check_counters(0, 0, 0, 0, "after the second rst_n");
         reg_expect(SYMBOL_COUNT, 0, 32'hFFFF, "after the second rst_n");
         reg_expect(SYMBOL_CYCLES, 0, 32'hFFFF, "after the second rst_n");
+        reg_expect(LIMITED_TONES, 0, '1, "after the second rst_n");
         check_settings("after the second rst_n");
         check_irq(0, "after the second rst_n");
         reg_expect(STATUS, CORE_RESET, '1, "before the second clear_core_reset");
@@ -1263,7 +1280,7 @@
     power_on(0);
 
     // reset values
-    for (int i = 0; i < 23; i++) reg_expect(12'(4 * i), reset_value(12'(4 * i)), '1, "reset value");
+    for (int i = 0; i < 24; i++) reg_expect(12'(4 * i), reset_value(12'(4 * i)), '1, "reset value");
     check_irq(0, "after reset");
     u_axi.write(COMMAND, CLEAR_CORE_RESET, 4'b1110, 0);
     reg_expect(STATUS, CORE_RESET, '1, "COMMAND written without its byte strobe");
@@ -1292,7 +1309,7 @@
 
     // read-only registers and COMMAND
     reg_write(INJECT, 0);
-    for (int i = 0; i < 23; i++) begin
+    for (int i = 0; i < 24; i++) begin
       logic [11:0] addr;
       addr = 12'(4 * i);
       if (rw_mask(addr) != 0 || addr == COMMAND) continue;
@@ -1303,7 +1320,7 @@
     reg_expect(COMMAND, 0, '1, "COMMAND after a write");
 
     // unlisted addresses
-    unlisted = '{12'h05C, 12'h060, 12'h0A4, 12'h100, 12'h3FC, 12'h404, 12'h808, 12'hC58, 12'hFFC};
+    unlisted = '{12'h07C, 12'h060, 12'h0A4, 12'h100, 12'h3FC, 12'h404, 12'h808, 12'hC58, 12'hFFC};
     foreach (unlisted[j]) reg_write(unlisted[j], 32'hFFFF_FFFF);
     foreach (unlisted[j]) reg_expect(unlisted[j], 0, '1, "unlisted address");
     check_settings("after writes to unlisted addresses");
@@ -1393,7 +1410,156 @@
     check_irq(1, "symbol_done enabled");
     command(CLEAR_STATUS);
     check_irq(0, "symbol_done cleared");
+    reg_expect(LIMITED_TONES, limited[1], '1, "after clear_status");
+    repeat (60) @(posedge clk);
+  endtask
+
+  // LIMITED_TONES against SYMBOL_COUNT, read as software pairs them: a read
+  // between two equal SYMBOL_COUNT reads of n must give limited_at[n]
+  logic [31:0] limited_at [0:7];
+  bit          watching = 0;
+  bit          watcher_busy = 0;
+  int          pairs = 0;
+  int          straddled = 0;
+
+  task automatic watch_pairs();
+    logic [31:0] earlier;
+    logic [31:0] value;
+    logic [31:0] later;
+    watcher_busy = 1;
+    while (watching) begin
+      reg_read(SYMBOL_COUNT, earlier);
+      reg_read(LIMITED_TONES, value);
+      reg_read(SYMBOL_COUNT, later);
+      if (earlier !== later) begin
+        straddled++;
+      end else if (earlier > 7) begin
+        fail($sformatf("limited: SYMBOL_COUNT %0d", earlier));
+      end else begin
+        pairs++;
+        if (value !== limited_at[earlier])
+          fail($sformatf("limited: LIMITED_TONES %08h with SYMBOL_COUNT %0d, expected %08h",
+                         value, earlier, limited_at[earlier]));
+      end
+    end
+    watcher_busy = 0;
+  endtask
+
+  task automatic start_watch();
+    watching = 1;
+    fork
+      watch_pairs();
+    join_none
+  endtask
+
+  task automatic stop_watch();
+    watching = 0;
+    while (watcher_busy) @(posedge clk_cfg);
+  endtask
+
+  task automatic test_limited();
+    logic [31:0] value;
+    load_case("limited");
+    power_on();
+    // case symbols: 0 with some tones limited (more in the second
+    // iteration), 1 with none, 2 with all
+    for (int s = 0; s < 3; s++) expect_symbol(s);
+    expect_symbol(0);
+    expect_symbol(2);
+    if (limited[0][8:0] == 0 || limited[0][24:16] == limited[0][8:0] || limited[1] != 0
+        || limited[2] != limited_word(288, 288))
+      fail($sformatf("limited: case counts %08h %08h %08h", limited[0], limited[1], limited[2]));
+
+    // three symbols back to back
+    limited_at[0] = 0;
+    for (int n = 1; n <= 3; n++) limited_at[n] = limited[n - 1];
+    program_symbol(0);
+    send_set(0);
+    reg_write(CTRL, 1);
+    start_watch();
+    fork
+      watch_symbols(0, 2, 0);
+    join_none
+    send_symbol(0);
+    for (int k = 1; k < 3; k++) begin
+      fork
+        begin
+          program_symbol(k);
+          send_set(k);
+        end
+        send_symbol(k);
+      join
+    end
+    wait_output(2);
+    repeat (60) @(posedge clk);
+    stop_watch();
+
+    // clear_status, a write, a discarded grid and rst_cfg_n leave it
+    command(CLEAR_STATUS);
+    reg_expect(LIMITED_TONES, limited[2], '1, "after clear_status");
+    reg_write(LIMITED_TONES, 0);
+    reg_expect(LIMITED_TONES, limited[2], '1, "after a write");
+    u_grid.send(0, GRID_BEATS, 1000, GRID_BEATS - 1);
+    repeat (200) @(posedge clk);
+    reg_expect(STATUS, GRID_FRAMING, BUSY | GRID_FRAMING, "early grid_tlast");
+    reg_expect(LIMITED_TONES, limited[2], '1, "after a discarded grid");
+    command(CLEAR_STATUS);
+    cfg_reset(8);
+    reg_expect(LIMITED_TONES, limited[2], '1, "after rst_cfg_n");
+    check_settings("after rst_cfg_n");
+    reg_read(SYMBOL_COUNT, value);
+    if (value < 8) limited_at[value] = limited[2];
+
+    // rst_n while symbol 3 streams out; the count of symbol 2 stays until then
+    program_symbol(0);
+    send_set(0);
+    reg_write(CTRL, 1);
+    start_watch();
+    send_symbol(3);
+    // sampled after the edge, where the sink has counted, so that every
+    // simulator resets in the same cycle
+    while (u_sink.received[3] < SYMBOL_BEATS / 4) begin
+      @(posedge clk);
+      #(DRIVE_NS);
+    end
+    stop_watch();
+    if (u_sink.done_cycle[3] >= 0) fail("limited: symbol 3 ended before the reset");
+    fork
+      core_reset(24);
+      begin
+        repeat (4) @(posedge clk);
+        reg_expect(LIMITED_TONES, 0, '1, "during rst_n");
+        // a read and a write presented in the first cycle after release
+        while (rst_n !== 1'b1) @(rst_n);
+        u_axi.write_read(LIMITED_TONES, 32'hFFFF_FFFF, LIMITED_TONES, value, 0);
+        if (value !== 0) fail($sformatf("limited: LIMITED_TONES %08h in the first cycle after rst_n", value));
+      end
+    join
+    abandoned[3] = 1;
+    u_sink.restart(4);
+    repeat (300) @(posedge clk);
+    reg_expect(LIMITED_TONES, 0, '1, "after rst_n");
+    reg_expect(SYMBOL_COUNT, 0, 32'hFFFF, "after rst_n");
+    open_streams();
+    command(CLEAR_CORE_RESET);
+    reg_expect(STATUS, 0, CORE_RESET, "after clear_core_reset");
+
+    // the next symbol loads it again
+    limited_at[0] = 0;
+    limited_at[1] = limited[2];
+    program_symbol(2);
+    send_set(2);
+    start_watch();
+    fork
+      watch_symbols(4, 4, 0);
+    join_none
+    send_symbol(4);
+    wait_output(4);
     repeat (60) @(posedge clk);
+    stop_watch();
+    $display("limited: %0d pairs checked, %0d straddled an update", pairs, straddled);
+    if (pairs < 1000 || straddled < 2)
+      fail($sformatf("limited: only %0d pairs and %0d straddling an update", pairs, straddled));
   endtask
 
   task automatic finish_run();
@@ -1410,10 +1576,85 @@
     forever @(posedge clk);
   endtask
 
+  // a run may chain tests with commas, each from its own power-on
   string test = "";
+  string chain [$];
   int    seed = 1;
   int    limit = 0;
 
+  function automatic int test_limit(string name);
+    case (name)
+      "workload":   return 150000;
+      "backtoback": return 80000;
+      "idle":       return 70000;
+      "reset_core": return 130000;
+      "reset_cfg":  return 90000;
+      "stalls":     return 120000;
+      "swap":       return 110000;
+      "budget":     return 110000;
+      "saturation": return 50000;
+      "residual":   return 80000;
+      "secded":     return 80000;
+      "regs":       return 110000;
+      "limited":    return 200000;
+      default:      return 0;
+    endcase
+  endfunction
+
+  function automatic void split_chain(string text);
+    int start = 0;
+    for (int i = 0; i <= text.len(); i++)
+      if (i == text.len() || text[i] == ",") begin
+        chain.push_back(text.substr(start, i - 1));
+        start = i + 1;
+      end
+  endfunction
+
+  task automatic run_test(string name);
+    case (name)
+      "workload":   test_workload();
+      "backtoback": test_case("workload");
+      "idle":       test_idle();
+      "reset_core": test_reset_core();
+      "reset_cfg":  test_reset_cfg();
+      "stalls":     test_stalls();
+      "swap":       test_swap();
+      "budget":     test_budget();
+      "saturation": test_case("saturation");
+      "residual":   test_case("residual");
+      "secded":     test_secded();
+      "regs":       test_regs();
+      "limited":    test_limited();
+      default:      ;
+    endcase
+    for (int k = 0; k < planned; k++)
+      if (u_sink.received[k] != SYMBOL_BEATS && !abandoned[k])
+        fail($sformatf("%s, symbol %0d: %0d of %0d output beats", name, k, u_sink.received[k], SYMBOL_BEATS));
+  endtask
+
+  // back to the state at time 0, with the checks off until power_on
+  task automatic restart_bench();
+    for (int k = 0; k < u_sink.planned; k++)
+      if (u_sink.mismatches[k] != 0)
+        $display("symbol %0d: %0d mismatching beats", k, u_sink.mismatches[k]);
+    stream_checks = 0;
+    u_axi.check_en = 0;
+    u_sink.check_en = 0;
+    u_sink.armed = 0;
+    u_sink.clear();
+    u_grid.junk_mask = '0;
+    u_coef.junk_mask = '0;
+    planned = 0;
+    sent = 0;
+    abandoned = '0;
+    for (int k = 0; k < 8; k++) begin
+      plan_symbol[k] = 0;
+      grid_first[k] = -1;
+      symbol_cycles[k] = -1;
+    end
+    #(half_ns / 2.0);
+  endtask
+
   initial begin
     // lets every part finish its own initialisation first
     #(DRIVE_NS);
@@ -1425,25 +1666,13 @@
     u_coef.seed = 32'h7F4A_7C15 ^ (32'(seed) * 32'h0010_0101);
     u_sink.seed = 32'h2545_F491 ^ (32'(seed) * 32'h0101_0001);
 
-    case (test)
-      "workload":   limit = 150000;
-      "backtoback": limit = 80000;
-      "idle":       limit = 70000;
-      "reset_core": limit = 130000;
-      "reset_cfg":  limit = 90000;
-      "stalls":     limit = 120000;
-      "swap":       limit = 110000;
-      "budget":     limit = 110000;
-      "saturation": limit = 50000;
-      "residual":   limit = 80000;
-      "secded":     limit = 80000;
-      "regs":       limit = 110000;
-      default:      limit = 0;
-    endcase
-
-    if (limit == 0) begin
-      fail($sformatf("unknown test '%s'", test));
-      finish_run();
+    split_chain(test);
+    foreach (chain[i]) begin
+      if (test_limit(chain[i]) == 0) begin
+        fail($sformatf("unknown test '%s'", chain[i]));
+        finish_run();
+      end
+      limit += test_limit(chain[i]);
     end
 
     fork
@@ -1455,24 +1684,13 @@
     join_none
 
     $display("test %s, seed %0d, clk period %0.6f ns", test, seed, period_ns);
-    case (test)
-      "workload":   test_workload();
-      "backtoback": test_case("workload");
-      "idle":       test_idle();
-      "reset_core": test_reset_core();
-      "reset_cfg":  test_reset_cfg();
-      "stalls":     test_stalls();
-      "swap":       test_swap();
-      "budget":     test_budget();
-      "saturation": test_case("saturation");
-      "residual":   test_case("residual");
-      "secded":     test_secded();
-      "regs":       test_regs();
-      default:      ;
-    endcase
-    for (int k = 0; k < planned; k++)
-      if (u_sink.received[k] != SYMBOL_BEATS && !(test == "reset_core" && k == 1))
-        fail($sformatf("symbol %0d: %0d of %0d output beats", k, u_sink.received[k], SYMBOL_BEATS));
+    foreach (chain[i]) begin
+      if (i > 0) begin
+        restart_bench();
+        $display("test %s at cycle %0d", chain[i], cycle);
+      end
+      run_test(chain[i]);
+    end
     finish_run();
   end
 
diff -ru a/tb/cfr_tb_sink.sv b/tb/cfr_tb_sink.sv
--- a/tb/cfr_tb_sink.sv	2026-12-24 07:29:17.994967895 +0000
+++ b/tb/cfr_tb_sink.sv	2026-12-24 07:29:53.351164858 +0000
@@ -93,6 +93,23 @@
     planned++;
   endfunction
 
+  // empty, for the next test of a run
+  function automatic void clear();
+    planned = 0;
+    total = 0;
+    held_cycles = 0;
+    stall = 0;
+    long_stall = 0;
+    held = 0;
+    for (int k = 0; k < SLOTS; k++) begin
+      received[k] = 0;
+      mismatches[k] = 0;
+      first_cycle[k] = -1;
+      done_cycle[k] = -1;
+    end
+    for (int a = 0; a < 16; a++) antenna_beats[a] = 0;
+  endfunction
+
   // the symbol in progress is abandoned and later beats belong to symbol k
   function automatic void restart(int k);
     for (int a = 0; a < 16; a++) antenna_beats[a] = k * BEATS;
