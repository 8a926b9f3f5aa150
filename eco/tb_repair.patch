diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-25 01:43:30.459058695 +0000
+++ b/tb/README.rst	2026-12-25 01:43:30.475973437 +0000
@@ -14,7 +14,7 @@
    * - module
      - function
    * - ``cfr_tb``
-     - clocks, resets, the design, register shadow, the thirteen tests
+     - clocks, resets, the design, register shadow, thirteen of the tests
    * - ``cfr_tb_axi``
      - AXI4-Lite master (address and data together or in either order,
        random delays, a write and a read in one cycle), checks of the
@@ -22,9 +22,16 @@
    * - ``cfr_tb_source``
      - grid and coefficient stream source with random bubbles, long gaps,
        tlast placed at will and an abort for a source that starts over
+   * - ``cfr_tb_repair``
+     - the tests ``limited_hold``, ``stray_clear``, ``slot_framing`` and
+       ``lanes``, which drive the bench through ``cfr_tb``'s own tasks; kept
+       out of ``cfr_tb`` because Verilator folds a bench top into its root
+       only below a certain size, and sign-off compiles only the root's long
+       processes without optimization
    * - ``cfr_tb_sink``
      - output collector with per-antenna comparison, random backpressure
-       and the AXI4-Stream stability rule on ``out_*``
+       or a hold of a set length, and the AXI4-Stream stability rule on
+       ``out_*``
 
 ``clk`` runs at the period given by ``+period_ns`` (0.678168 ns in every
 run, from a real half period), and ``clk_cfg`` at twice that period with
@@ -35,6 +42,14 @@
 bench's own generators, seeded by ``+seed`` (default 1), so a run repeats
 exactly in any simulator.
 
+The bench builds ``cfr`` with its default of two lanes, or with the count
+that the define ``CFR_LANES`` gives, since sign-off's runs must leave the
+design's parameters as they are. The bench's ``LANES`` follows it. The lane
+field of ``ID`` and the cycle figure of the ``lanes`` test follow it, and a
+run with one lane gets twice the watchdog limit of each test. ``secded``,
+``reset_cfg`` and ``slot_framing`` place their injections and their framing
+error for two lanes, so a run with one lane refuses them.
+
 A run may chain tests, separated by commas (``+test=saturation,residual``).
 Each test then starts from a power-on reset of its own, with the sources,
 the sink and the symbol plan emptied, and the watchdog allows the sum of
@@ -43,6 +58,12 @@
 expected and received values for a data mismatch) and ends the run with
 ``BENCH FAIL``, as does the watchdog.
 
+An assertion in the RTL fails the run as well. In the simulator that
+sign-off uses, the first one stops the run before its last line. The team's
+simulator reports every one as an error and goes on to ``BENCH PASS``, but
+exits with a non-zero status, so a run there passes only with ``BENCH PASS``
+as its last line and an exit status of 0.
+
 Runs
 ----
 
@@ -56,16 +77,28 @@
        grid beat a cycle, ``out_tready`` high throughout; prints
        ``FIGURE symbol_cycles N`` for the slower symbol and checks
        ``SYMBOL_CYCLES`` and ``SYMBOL_COUNT``
-   * - ``+test=backtoback``
+   * - ``+test=backtoback,stray_clear``
      - the workload symbols, each offered as soon as the previous one is
-       sent
-   * - ``+test=idle``
+       sent; then ``stray_clear``, ``clear_core_reset`` with ``core_reset``
+       clear: once after power-on with both streams idle and ``RESUME`` at
+       3, before the first set, and once in each of sets 1 and 2 of the
+       ``swap`` case between beats 150 and 380 while the previous symbol
+       runs (``RESUME`` at 0, then at 3 after a completed symbol); every
+       set is used, the three symbols are bit-exact, and no framing bit or
+       discard count appears
+   * - ``+test=idle,limited_hold``
      - 20,000 cycles enabled without traffic (no output, ``STATUS`` and
        counters unchanged), then one symbol whose grid comes before any
        coefficient set (it waits with ``busy`` high and no output until the
        set arrives), then a grid with ``grid_tlast`` on beat 100, dropped
        before its first antenna is complete (``grid_framing``, ``busy``
-       low, 2,203 beats in ``GRID_DISCARD``)
+       low, 2,203 beats in ``GRID_DISCARD``); then ``limited_hold``,
+       symbols 1 and 2 of the ``limited`` case back to back (no tone and
+       every tone limited), with ``out_tready`` low for 40,000 cycles
+       from the cycle in which 1 to 3 beats of the first are left, so that
+       the second runs both iterations meanwhile; ``LIMITED_TONES`` reads
+       0 with ``SYMBOL_COUNT`` at 1, then 0x01200120, and both symbols are
+       bit-exact
    * - ``+test=reset_core``
      - ``rst_n`` alone twice: during the first iteration with both sources
        mid-packet (``RESUME`` marks the coefficient source), and while a
@@ -97,13 +130,18 @@
    * - ``+test=saturation,residual``
      - those cases one after the other, bit-exact, with random bits 31:24
        on ``coef_tdata``
-   * - ``+test=secded``
+   * - ``+test=secded,slot_framing``
      - a single error on a grid input write (counted in both iterations),
        single errors in both lanes on two written-back words that the final
        pass reads in one cycle, one on an even and one on an odd read
        cycle (each counts exactly 2), a double error in both lanes
        (``DED_COUNT``, ``STATUS.ded``, ``cfg_irq`` with its enable), and
-       ``clear_status``
+       ``clear_status``; then ``slot_framing``, three symbols whose 2,304th
+       beat comes without ``grid_tlast`` at the edge that opens the gap of
+       slot 9, 10 and 11 of the first iteration (below), each dropped with
+       ``grid_framing``, ``busy`` low, 10 beats in ``GRID_DISCARD``, no
+       output and no RTL assertion, and a workload symbol after them
+       bit-exact
    * - ``+test=regs``
      - reset values, strobes and field widths, read-only registers
        (``LIMITED_TONES`` among them), ``COMMAND`` with and without its
@@ -123,7 +161,17 @@
        cycles later; then a symbol bit-exact that loads it again
 
 Sign-off allows twelve runs, so ``saturation`` and ``residual`` share one,
-and a second seed of ``stalls`` would need another such pair.
+and a second seed of ``stalls`` would need another such pair. The
+``limited_hold``, ``stray_clear`` and ``slot_framing`` tests ride on three
+of the shorter runs for the same reason.
+
+The ``lanes`` test runs apart from the twelve, on the bench built with
+``LANES = 1``. It sends one workload symbol with its set loaded first, one
+grid beat a cycle and ``out_tready`` high, and checks it bit-exact, ``ID``
+at 0x43465201 and ``SYMBOL_CYCLES`` within half a slot (264 cycles) of the
+reference model's 45,249 cycles for one lane (Llanquihue-CFR plan,
+Schedule). A slot more or less in any pass moves the count by 528. With two
+lanes the same test holds the count to 25,185.
 
 Every symbol whose ``SYMBOL_CYCLES`` and ``SYMBOL_COUNT`` a run checks is
 also followed by a read of ``LIMITED_TONES``, compared with the case's
@@ -142,6 +190,17 @@
 schedule of the plan (Llanquihue-CFR plan, Schedule) to within about 1,400
 cycles.
 
+The ``slot_framing`` tries need one exact edge. Each try starts a symbol
+from idle and offers its grid at one beat a cycle, except the last beat,
+which is held back until that edge. No slot then waits for input, so slot
+``s`` opens 528 ``s`` cycles after slot 0. Slot 0 opens 3 cycles after the
+edge that takes the last beat of antenna 0, and a second set that waits on
+the coefficient port for the swap at that start has its first beat taken 2
+cycles after it. Both latencies were measured on the design. A try fails
+before its beat if the two ports disagree, so a change in one of them stops
+the test rather than moving the beat off the gap. Each try prints the
+start of slot 0 and the cycle of the beat.
+
 Budget edge
 -----------
 
@@ -346,6 +405,52 @@
      - 1.3 s
      - pass
 
+Four tests were added for faults found in the RTL of release 1.1, each
+written to fail on one of them. They were run in the team's simulator with
+4 threads, one run at a time, on that RTL and on the repaired RTL. The
+wall times are those of each test alone, start from the simulator's cache
+included, over two passes. On the repaired RTL the twelve runs of release
+1.1, without the new tests, pass with the cycle counts of the table above,
+and with the new tests chained the ``idle``, ``backtoback`` and ``secded``
+runs take 123,809, 126,531 and 94,915 cycles. At the rate of sign-off's
+simulator in the runs of release 1.1 (about 10 us a cycle) the three
+chained tests would add about 1.9 s to the twelve runs. Sign-off's bench
+check was not run with them.
+
+.. list-table::
+   :header-rows: 1
+
+   * - test
+     - cycles
+     - release 1.1 RTL
+     - repaired RTL
+     - wall time
+   * - ``limited_hold``
+     - 69,991
+     - fails: ``symbol 0: LIMITED_TONES 01200120, expected 00000000``
+     - pass
+     - 5.7 to 6.2 s
+   * - ``stray_clear``
+     - 75,797
+     - fails: ``STATUS 00000000 after set 0`` with 384 beats in
+       ``COEF_DISCARD``, ``STATUS 00000042 after set 1``, and the watchdog,
+       since symbol 0 never starts
+     - pass
+     - 6.2 to 6.4 s
+   * - ``slot_framing``
+     - 44,001
+     - fails: the RTL assertion ``lane queue empty when the lane needed a
+       sample``, 150 times over the three tries, exit status 1 in the
+       team's simulator
+     - pass
+     - 4.5 to 5.0 s
+   * - ``lanes``, ``LANES = 1``
+     - 45,809
+     - fails: ``lanes: 46205 cycles with LANES = 1, 45249 in the model's
+       schedule``
+     - pass, 45,209 cycles
+     - 2.4 to 3.2 s
+
 Mutants
 -------
 
@@ -531,6 +636,23 @@
        description of the mutant, not from the RTL, and was not proved,
        because sign-off does not try survivors on a design of this size.
 
+Sign-off's default draw on the bench and RTL of release 1.2 (``cfr-eco2``)
+passes with 26 of the 30 over all modules and 18 of the 20 in control
+logic (run 022). Five of its six survivors are the kept survivors of
+release 1.0 named above for release 1.1, and release 1.1's
+``limited_first`` mutant is not drawn. The sixth is in logic that the ECO
+did not change.
+
+.. list-table::
+   :header-rows: 1
+
+   * - mutant
+     - why no port shows it
+   * - ``u_seq.g_lane[0].u_feed.p3_group``: its next value read as 0
+     - With two lanes the group of lane 0's reads is the constant 0
+       (``LANE == 1`` is false), so the register holds 0 with or without
+       the mutant.
+
 Checks seen to fail
 -------------------
 
@@ -560,6 +682,20 @@
 LIMITED_TONES 010700d5, expected 010700d6``). A run that chains an unknown
 test (``+test=saturation,bogus``) fails before it starts.
 
+The checks that the four added tests make of their own stimulus were each
+run once on a copy of the bench, not kept, on the repaired RTL. With the
+hold started 6 beats before the end ``limited_hold`` fails (``limited_hold:
+hold with 5 beats of symbol 0 left``), with the clear issued from beat 100
+``stray_clear`` fails (``stray_clear: clear_core_reset between beats 100
+and 108 of set 1``), and with a start latency of 4 ``slot_framing`` fails
+before its first beat (``slot_framing: antenna 0 in at cycle 748, set from
+cycle 753, grid in at cycle 5057``). On the RTL of release 1.1 the clear
+while idle hides the later ones, since symbol 0 never starts. A copy of
+``stray_clear`` without it shows them too: the clear in set 1 leaves
+``STATUS`` at 0x5A (``coef_framing``), the marked clear in set 2 leaves
+384 beats in ``COEF_DISCARD``, and 4,096 and 4,094 beats of symbols 1 and
+2 differ.
+
 Running one
 -----------
 
@@ -575,5 +711,8 @@
        -v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
    build/tb/obj/cfr_tb +test=swap +period_ns=0.678168
 
+The ``lanes`` run builds the bench with one lane (``+define+CFR_LANES=1``
+added to the first command) and runs ``+test=lanes``.
+
 The team's own simulator takes the same files (tools/README.rst).
 ``+cases=DIR`` reads the vectors from another folder of the same layout.
diff -ruN a/tb/cfr_tb.sv b/tb/cfr_tb.sv
--- a/tb/cfr_tb.sv	2026-12-25 01:43:30.461410275 +0000
+++ b/tb/cfr_tb.sv	2026-12-25 01:43:30.470522164 +0000
@@ -1,7 +1,18 @@
 `timescale 1ns/1ps
 
+// the design's own lane count unless CFR_LANES names another, since sign-off's runs take the default
+`ifdef CFR_LANES
+`define CFR_DUT_PARAMETERS #(.LANES(`CFR_LANES))
+`define CFR_BENCH_LANES `CFR_LANES
+`else
+`define CFR_DUT_PARAMETERS
+`define CFR_BENCH_LANES 2
+`endif
+
 module cfr_tb;
 
+  localparam int LANES = `CFR_BENCH_LANES;
+
   // register map
   localparam logic [11:0] ID            = 12'h000;
   localparam logic [11:0] CTRL          = 12'h004;
@@ -22,7 +33,7 @@
   localparam logic [11:0] INJECT        = 12'h058;
   localparam logic [11:0] LIMITED_TONES = 12'h05C;
 
-  localparam logic [31:0] ID_VALUE = 32'h4346_5202;
+  localparam logic [31:0] ID_VALUE = {24'h434652, 8'(LANES)};
 
   localparam logic [31:0] CLEAR_CORE_RESET = 32'h1;
   localparam logic [31:0] CLEAR_STATUS     = 32'h2;
@@ -103,7 +114,7 @@
   logic        cfg_irq;
   logic [23:0] scan_out;
 
-  cfr dut (
+  cfr `CFR_DUT_PARAMETERS dut (
     .clk         (clk),
     .clk_cfg     (clk_cfg),
     .rst_n       (rst_n),
@@ -186,6 +197,8 @@
     .tready (grid_tready)
   );
 
+  cfr_tb_repair #(.LANES(LANES)) u_repair ();
+
   cfr_tb_source #(.WIDTH(32), .DEPTH(MAX_SYMBOLS * SET_BEATS)) u_coef (
     .clk    (clk),
     .cycle  (cycle),
@@ -1584,20 +1597,24 @@
 
   function automatic int test_limit(string name);
     case (name)
-      "workload":   return 150000;
-      "backtoback": return 80000;
-      "idle":       return 70000;
-      "reset_core": return 130000;
-      "reset_cfg":  return 90000;
-      "stalls":     return 120000;
-      "swap":       return 110000;
-      "budget":     return 110000;
-      "saturation": return 50000;
-      "residual":   return 80000;
-      "secded":     return 80000;
-      "regs":       return 110000;
-      "limited":    return 200000;
-      default:      return 0;
+      "workload":     return 150000;
+      "backtoback":   return 80000;
+      "idle":         return 70000;
+      "reset_core":   return 130000;
+      "reset_cfg":    return 90000;
+      "stalls":       return 120000;
+      "swap":         return 110000;
+      "budget":       return 110000;
+      "saturation":   return 50000;
+      "residual":     return 80000;
+      "secded":       return 80000;
+      "regs":         return 110000;
+      "limited":      return 200000;
+      "limited_hold": return 110000;
+      "stray_clear":  return 100000;
+      "lanes":        return 60000;
+      "slot_framing": return 60000;
+      default:        return 0;
     endcase
   endfunction
 
@@ -1612,20 +1629,24 @@
 
   task automatic run_test(string name);
     case (name)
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
-      "limited":    test_limited();
-      default:      ;
+      "workload":     test_workload();
+      "backtoback":   test_case("workload");
+      "idle":         test_idle();
+      "reset_core":   test_reset_core();
+      "reset_cfg":    test_reset_cfg();
+      "stalls":       test_stalls();
+      "swap":         test_swap();
+      "budget":       test_budget();
+      "saturation":   test_case("saturation");
+      "residual":     test_case("residual");
+      "secded":       test_secded();
+      "regs":         test_regs();
+      "limited":      test_limited();
+      "limited_hold": u_repair.test_limited_hold();
+      "stray_clear":  u_repair.test_stray_clear();
+      "lanes":        u_repair.test_lanes();
+      "slot_framing": u_repair.test_slot_framing();
+      default:        ;
     endcase
     for (int k = 0; k < planned; k++)
       if (u_sink.received[k] != SYMBOL_BEATS && !abandoned[k])
@@ -1672,7 +1693,13 @@
         fail($sformatf("unknown test '%s'", chain[i]));
         finish_run();
       end
-      limit += test_limit(chain[i]);
+      // their injections and slot timing assume two lanes
+      if (LANES != 2 && (chain[i] == "secded" || chain[i] == "reset_cfg" || chain[i] == "slot_framing")) begin
+        fail($sformatf("test '%s' needs LANES = 2", chain[i]));
+        finish_run();
+      end
+      // a symbol takes about 1.8 times as long on one lane
+      limit += (LANES == 1) ? 2 * test_limit(chain[i]) : test_limit(chain[i]);
     end
 
     fork
diff -ruN a/tb/cfr_tb_repair.sv b/tb/cfr_tb_repair.sv
--- a/tb/cfr_tb_repair.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/cfr_tb_repair.sv	2026-12-25 01:43:30.475868941 +0000
@@ -0,0 +1,206 @@
+`timescale 1ns/1ps
+
+// the tests of the RTL repairs, apart from cfr_tb so that its own process stays small enough for the
+// bench compiler to fold it into the top
+module cfr_tb_repair #(
+  parameter int LANES = 2
+);
+  /* verilator no_inline_module */
+
+  // Output held with the last beats of a symbol in the FIFO while the next
+  // symbol runs both iterations. The case's symbol 1 limits no tone and its
+  // symbol 2 every tone, so a count taken from the wrong symbol shows.
+  localparam int HOLD_CYCLES = 40000;
+
+  task automatic test_limited_hold();
+    longint hold_start;
+    int left;
+    cfr_tb.load_case("limited");
+    cfr_tb.power_on();
+    cfr_tb.expect_symbol(1);
+    cfr_tb.expect_symbol(2);
+    if (cfr_tb.limited[1] != 0 || cfr_tb.limited[2] != cfr_tb.limited_word(288, 288))
+      cfr_tb.fail($sformatf("limited_hold: case counts %08h and %08h", cfr_tb.limited[1], cfr_tb.limited[2]));
+
+    fork
+      begin
+        while (cfr_tb.u_sink.received[0] < cfr_tb.SYMBOL_BEATS - 3) begin
+          @(posedge cfr_tb.clk);
+          #(cfr_tb.DRIVE_NS);
+        end
+        cfr_tb.u_sink.stall_left = HOLD_CYCLES;
+        @(posedge cfr_tb.clk);
+        #(cfr_tb.DRIVE_NS);
+        hold_start = cfr_tb.cycle;
+        left = cfr_tb.SYMBOL_BEATS - cfr_tb.u_sink.received[0];
+      end
+    join_none
+    cfr_tb.run_symbols(0);
+
+    $display("limited_hold: out_tready low for %0d cycles from cycle %0d with %0d beats of symbol 0 left",
+             HOLD_CYCLES, hold_start, left);
+    if (left < 1 || left > 3) cfr_tb.fail($sformatf("limited_hold: hold with %0d beats of symbol 0 left", left));
+    if (cfr_tb.u_sink.done_cycle[0] < hold_start + HOLD_CYCLES)
+      cfr_tb.fail($sformatf("limited_hold: symbol 0 ended at cycle %0d, inside the hold", cfr_tb.u_sink.done_cycle[0]));
+    if (cfr_tb.u_sink.first_cycle[1] < hold_start + HOLD_CYCLES)
+      cfr_tb.fail($sformatf("limited_hold: symbol 1 output from cycle %0d, inside the hold", cfr_tb.u_sink.first_cycle[1]));
+  endtask
+
+  // clear_core_reset with core_reset clear: after power-on with both
+  // streams idle and both sources marked mid-packet, then in the middle of
+  // a set that arrives while a symbol runs, unmarked and marked
+  task automatic test_stray_clear();
+    logic [31:0] value;
+    logic [31:0] resume;
+    int taken_at_write;
+    int taken_at_response;
+    cfr_tb.load_case("swap");
+    cfr_tb.power_on();
+    for (int s = 0; s < cfr_tb.symbols; s++) cfr_tb.expect_symbol(s);
+    cfr_tb.program_symbol(0);
+    cfr_tb.reg_write(cfr_tb.CTRL, 1);
+    cfr_tb.reg_write(cfr_tb.RESUME, 3);
+    cfr_tb.command(cfr_tb.CLEAR_CORE_RESET);
+    repeat (20) @(posedge cfr_tb.clk);
+    cfr_tb.reg_expect(cfr_tb.STATUS, 0, '1, "stray_clear: streams idle");
+
+    cfr_tb.send_set(0);
+    repeat (8) @(posedge cfr_tb.clk);
+    cfr_tb.reg_read(cfr_tb.STATUS, value);
+    if ((value[3:2] != 2'b01 && value[3:2] != 2'b10) || (value & (cfr_tb.COEF_FRAMING | cfr_tb.CORE_RESET)) != 0)
+      cfr_tb.fail($sformatf("stray_clear: STATUS %08h after set 0", value));
+    cfr_tb.check_counters(0, 0, 0, 0, "stray_clear: after set 0");
+    fork
+      cfr_tb.watch_symbols(0, cfr_tb.symbols - 1, 0);
+    join_none
+    cfr_tb.send_symbol(0);
+
+    for (int k = 1; k < cfr_tb.symbols; k++) begin
+      if (k > 1) cfr_tb.wait_output(k - 2);
+      resume = (k == 1) ? 0 : 3;
+      cfr_tb.program_symbol(k);
+      cfr_tb.reg_write(cfr_tb.RESUME, resume);
+      fork
+        cfr_tb.send_set(k);
+        begin
+          while (!cfr_tb.u_coef.busy || cfr_tb.u_coef.taken < 200) @(posedge cfr_tb.clk);
+          taken_at_write = cfr_tb.u_coef.taken;
+          cfr_tb.command(cfr_tb.CLEAR_CORE_RESET);
+          taken_at_response = cfr_tb.u_coef.taken;
+        end
+      join
+      $display("stray_clear: RESUME %0d, clear_core_reset between beats %0d and %0d of set %0d", resume,
+               taken_at_write, taken_at_response, k);
+      if (taken_at_write < 150 || taken_at_response > 380)
+        cfr_tb.fail($sformatf("stray_clear: clear_core_reset between beats %0d and %0d of set %0d", taken_at_write,
+                       taken_at_response, k));
+      repeat (8) @(posedge cfr_tb.clk);
+      cfr_tb.reg_read(cfr_tb.STATUS, value);
+      if (value[3:2] != 2'b11 || (value & (cfr_tb.COEF_FRAMING | cfr_tb.CORE_RESET)) != 0)
+        cfr_tb.fail($sformatf("stray_clear: STATUS %08h after set %0d", value, k));
+      cfr_tb.check_counters(0, 0, 0, 0, $sformatf("stray_clear: after set %0d", k));
+      cfr_tb.send_symbol(k);
+    end
+    cfr_tb.wait_output(cfr_tb.symbols - 1);
+    repeat (60) @(posedge cfr_tb.clk);
+    cfr_tb.reg_expect(cfr_tb.STATUS, cfr_tb.SYMBOL_DONE, '1 ^ cfr_tb.SLOT_VALID ^ cfr_tb.ACTIVE_SLOT, "stray_clear: after the last symbol");
+    cfr_tb.check_counters(0, 0, 0, 0, "stray_clear: after the last symbol");
+  endtask
+
+  // one symbol with its set loaded first, one grid beat a cycle and
+  // out_tready high, against the reference model's schedule
+  localparam int MODEL_CYCLES = (LANES == 1) ? 45249 : 25185;
+  localparam int SLOT_CYCLES = 528;
+
+  task automatic test_lanes();
+    cfr_tb.load_case("workload");
+    cfr_tb.power_on();
+    cfr_tb.reg_expect(cfr_tb.ID, cfr_tb.ID_VALUE, '1, "lanes");
+    cfr_tb.expect_symbol(0);
+    cfr_tb.program_symbol(0);
+    cfr_tb.send_set(0);
+    cfr_tb.reg_write(cfr_tb.CTRL, 1);
+    fork
+      cfr_tb.watch_symbols(0, 0, 0);
+    join_none
+    cfr_tb.send_symbol(0);
+    cfr_tb.wait_output(0);
+    repeat (60) @(posedge cfr_tb.clk);
+    $display("FIGURE lanes %0d symbol_cycles %0d", LANES, cfr_tb.symbol_cycles[0]);
+    // a slot more or less in any pass moves the count by 528
+    if (cfr_tb.symbol_cycles[0] < 0 || cfr_tb.symbol_cycles[0] <= MODEL_CYCLES - SLOT_CYCLES / 2
+        || cfr_tb.symbol_cycles[0] >= MODEL_CYCLES + SLOT_CYCLES / 2)
+      cfr_tb.fail($sformatf("lanes: %0d cycles with LANES = %0d, %0d in the model's schedule", cfr_tb.symbol_cycles[0], LANES,
+                     MODEL_CYCLES));
+  endtask
+
+  // A grid beat 2,304 without grid_tlast, taken at the edge that opens the
+  // gap of a first-iteration slot whose antennas are loaded. Each try starts
+  // a symbol from idle with its grid at one beat a cycle but that last beat,
+  // so no slot waits for input and slot s opens 528 s cycles after slot 0.
+  // Slot 0 opens START_LATENCY cycles after the edge that takes the last beat
+  // of antenna 0. A second set waits on the coefficient port for the swap at
+  // that start, and its first beat is taken SWAP_LATENCY cycles after it, which
+  // confirms the start from another port. Both latencies were measured on the
+  // design, and a try stops with a failure if the two disagree.
+  localparam int START_LATENCY = 3;
+  localparam int SWAP_LATENCY = 2;
+
+  task automatic test_slot_framing();
+    int slots [3] = '{9, 10, 11};
+    longint anchor;
+    longint start;
+    longint target;
+    longint mark;
+    logic [31:0] value;
+    cfr_tb.load_case("workload");
+    cfr_tb.power_on();
+    cfr_tb.program_symbol(0);
+    cfr_tb.send_set(0);
+    cfr_tb.reg_write(cfr_tb.CTRL, 1);
+    foreach (slots[i]) begin
+      fork
+        cfr_tb.send_set(0);
+      join_none
+      cfr_tb.u_grid.send(0, cfr_tb.GRID_BEATS / 16);
+      anchor = cfr_tb.u_grid.last_cycle;
+      cfr_tb.u_grid.send(cfr_tb.GRID_BEATS / 16, cfr_tb.GRID_BEATS - cfr_tb.GRID_BEATS / 16 - 1);
+      while (cfr_tb.u_coef.busy) @(posedge cfr_tb.clk);
+      start = cfr_tb.u_coef.first_cycle - SWAP_LATENCY;
+      target = start + SLOT_CYCLES * slots[i];
+      if (cfr_tb.u_coef.taken != cfr_tb.SET_BEATS || start != anchor + START_LATENCY || cfr_tb.u_grid.last_cycle >= target) begin
+        cfr_tb.fail($sformatf("slot_framing: antenna 0 in at cycle %0d, set from cycle %0d, grid in at cycle %0d",
+                       anchor, cfr_tb.u_coef.first_cycle, cfr_tb.u_grid.last_cycle));
+        return;
+      end
+
+      // send() offers its beat after the next edge, so it is taken two edges on
+      do @(posedge cfr_tb.clk); while (cfr_tb.cycle < target - 2);
+      cfr_tb.u_grid.send(cfr_tb.GRID_BEATS - 1, 1);
+      $display("slot_framing: slot 0 from cycle %0d, beat %0d without grid_tlast taken at cycle %0d, slot %0d from %0d",
+               start, cfr_tb.GRID_BEATS, cfr_tb.u_grid.last_cycle, slots[i], target);
+      if (cfr_tb.u_grid.last_cycle != target)
+        cfr_tb.fail($sformatf("slot_framing: beat %0d taken at cycle %0d, %0d intended", cfr_tb.GRID_BEATS, cfr_tb.u_grid.last_cycle,
+                       target));
+
+      // the stream drops beats up to the next grid_tlast and counts them
+      cfr_tb.u_grid.send(0, 10, 9);
+      mark = cfr_tb.cycle;
+      do cfr_tb.reg_read(cfr_tb.STATUS, value); while ((value & cfr_tb.BUSY) != 0 && cfr_tb.cycle < mark + 2 * SLOT_CYCLES);
+      cfr_tb.reg_expect(cfr_tb.STATUS, cfr_tb.GRID_FRAMING, '1 ^ cfr_tb.SLOT_VALID ^ cfr_tb.ACTIVE_SLOT,
+                 $sformatf("slot_framing: slot %0d", slots[i]));
+      cfr_tb.check_counters(0, 0, 10, 0, $sformatf("slot_framing: slot %0d", slots[i]));
+      cfr_tb.command(cfr_tb.CLEAR_STATUS);
+    end
+    if (cfr_tb.u_sink.total != 0) cfr_tb.fail($sformatf("slot_framing: %0d output beats from dropped symbols", cfr_tb.u_sink.total));
+
+    cfr_tb.expect_symbol(0);
+    fork
+      cfr_tb.watch_symbols(0, 0, 0);
+    join_none
+    cfr_tb.send_symbol(0);
+    cfr_tb.wait_output(0);
+    repeat (60) @(posedge cfr_tb.clk);
+    cfr_tb.reg_expect(cfr_tb.STATUS, cfr_tb.SYMBOL_DONE, '1 ^ cfr_tb.SLOT_VALID ^ cfr_tb.ACTIVE_SLOT, "slot_framing: after the symbol");
+  endtask
+endmodule
diff -ruN a/tb/cfr_tb_sink.sv b/tb/cfr_tb_sink.sv
--- a/tb/cfr_tb_sink.sv	2026-12-25 01:43:30.461875658 +0000
+++ b/tb/cfr_tb_sink.sv	2026-12-25 01:43:30.474401389 +0000
@@ -100,6 +100,7 @@
     held_cycles = 0;
     stall = 0;
     long_stall = 0;
+    stall_left = 0;
     held = 0;
     for (int k = 0; k < SLOTS; k++) begin
       received[k] = 0;
