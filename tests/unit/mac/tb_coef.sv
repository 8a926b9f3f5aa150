`timescale 1ns/1ps

module tb_coef;

  localparam LANES = 2;

  reg         clk = 1'b0;
  reg         rst = 1'b1;

  always #0.339 clk = ~clk;

  reg  [31:0] coef_tdata = 32'd0;
  reg         coef_tvalid = 1'b0;
  reg         coef_tlast = 1'b0;
  wire        coef_tready;
  reg         core_reset = 1'b1;
  reg         clear_core_reset = 1'b0;
  reg         resume = 1'b0;
  reg         symbol_start = 1'b0;
  reg         iter_start = 1'b0;
  reg         window_start = 1'b0;
  reg         window_lane = 1'b0;
  reg  [3:0]  window_antenna = 4'd0;
  wire        coef_ready;
  wire        coef_busy;
  wire [1:0]  rf_we;
  wire [6:0]  rf_waddr0;
  wire [6:0]  rf_waddr1;
  wire [23:0] rf_wdata0;
  wire [23:0] rf_wdata1;
  wire        framing;
  wire        discard;
  wire [1:0]  slot_valid;
  wire        active_slot;
  wire        active;

  // the top's register of coef_tvalid on the free clock
  reg tvalid_seen;

  always @(posedge clk) begin
    tvalid_seen <= rst ? 1'b0 : coef_tvalid;
  end

  cfr_coef_load #(.LANES(LANES)) u_dut (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .coef_tdata (coef_tdata), .coef_tvalid (coef_tvalid), .coef_tlast (coef_tlast), .coef_tready (coef_tready),
    .tvalid_seen (tvalid_seen), .core_reset (core_reset), .clear_core_reset (clear_core_reset), .resume (resume),
    .symbol_start (symbol_start), .coef_ready (coef_ready),
    .iter_start (iter_start), .window_start (window_start), .window_lane (window_lane),
    .window_antenna (window_antenna), .coef_busy (coef_busy),
    .rf_we (rf_we), .rf_waddr0 (rf_waddr0), .rf_waddr1 (rf_waddr1), .rf_wdata0 (rf_wdata0), .rf_wdata1 (rf_wdata1),
    .framing (framing), .discard (discard), .slot_valid (slot_valid), .active_slot (active_slot), .active (active)
  );

  wire [95:0] rdata;

  cfr_coef_rf u_rf (
    .clk (clk), .we (rf_we), .waddr0 (rf_waddr0), .waddr1 (rf_waddr1), .wdata0 (rf_wdata0), .wdata1 (rf_wdata1),
    .raddr_load (1'b0), .raddr_lane (1'b0), .raddr_bank (1'b0), .raddr_group (3'd0), .rdata (rdata)
  );

  reg [31:0] sets [0:1151];

  initial $readmemh("build/mac/vectors/coef_sets.hex", sets);

  integer errors = 0;
  integer framing_count = 0;
  integer discard_count = 0;
  integer refused = 0;

  always @(posedge clk) begin
    if (framing)
      framing_count <= framing_count + 1;
    if (discard)
      discard_count <= discard_count + 1;
  end

  // the clock gate enable must be high in every cycle in which the loader changes state
  reg [1:0] slot_valid_seen;
  reg       active_seen;
  reg       ready_seen;
  reg       busy_seen;

  always @(posedge clk) begin
    slot_valid_seen <= slot_valid;
    ready_seen      <= u_dut.ready_q;
    busy_seen       <= coef_busy;
  end

  always @(negedge clk) begin
    if (!rst && (slot_valid !== slot_valid_seen || u_dut.ready_q !== ready_seen || coef_busy !== busy_seen) && !active_seen) begin
      $error("loader changed state in a cycle its clock gate was shut");
      errors = errors + 1;
    end
  end



  always @(posedge clk)
    active_seen <= active | rst;

  task automatic fail(input [8*64-1:0] what);
    begin
      $error("%0s", what);
      errors = errors + 1;
    end
  endtask

  // send beats first .. first + count - 1 of a set, tlast on the beat given (-1 for none)
  task automatic send(input integer set, input integer first, input integer count, input integer last_at,
                      input integer gaps);
    integer n;
    begin
      n = 0;
      while (n < count) begin
        @(negedge clk);
        coef_tvalid = gaps ? (($urandom % 3) != 0) : 1'b1;
        coef_tdata  = sets[384 * set + first + n];
        coef_tlast  = n == last_at;
        @(posedge clk);
        if (coef_tvalid && coef_tready)
          n = n + 1;
      end
      @(negedge clk);
      coef_tvalid = 1'b0;
      coef_tlast  = 1'b0;
    end
  endtask

  // offer a beat for some cycles and count how many are taken
  task automatic offer(input integer cycles);
    integer n;
    begin
      for (n = 0; n < cycles; n = n + 1) begin
        @(negedge clk);
        coef_tvalid = 1'b1;
        coef_tlast  = 1'b0;
        @(posedge clk);
        if (coef_tready)
          refused = refused + 1;
      end
      @(negedge clk);
      coef_tvalid = 1'b0;
    end
  endtask

  task automatic pulse_symbol(input with_iter);
    begin
      @(negedge clk);
      symbol_start = 1'b1;
      iter_start = with_iter;
      @(negedge clk);
      symbol_start = 1'b0;
      iter_start = 1'b0;
    end
  endtask

  task automatic pulse_window(input integer antenna);
    begin
      @(negedge clk);
      window_start = 1'b1;
      window_lane = antenna % 2;
      window_antenna = antenna;
      @(negedge clk);
      window_start = 1'b0;
    end
  endtask

  task automatic clear(input mid_packet);
    begin
      @(negedge clk);
      clear_core_reset = 1'b1;
      resume = mid_packet;
      @(negedge clk);
      clear_core_reset = 1'b0;
      core_reset = 1'b0;
      @(negedge clk);
    end
  endtask

  // register file entries of one antenna against a set
  task automatic check_antenna(input integer set, input integer antenna, input integer lane, input integer bank);
    integer g;
    integer u;
    integer e;
    begin
      wait (!coef_busy);
      @(negedge clk);
      for (g = 0; g < 6; g = g + 1) begin
        for (u = 0; u < 4; u = u + 1) begin
          e = 48 * lane + 24 * bank + 4 * g + u;
          if (u_rf.entry[e] !== sets[384 * set + 24 * antenna + 4 * g + u][23:0]) begin
            $error("entry %0d: %h, expected antenna %0d of set %0d (%h)", e, u_rf.entry[e], antenna, set,
                   sets[384 * set + 24 * antenna + 4 * g + u][23:0]);
            errors = errors + 1;
          end
        end
      end
    end
  endtask

  task automatic expect_counts(input integer framings, input integer discards);
    begin
      repeat (2) @(negedge clk);
      if (framing_count != framings || discard_count != discards) begin
        $error("%0d framing errors and %0d discarded beats, expected %0d and %0d", framing_count, discard_count,
               framings, discards);
        errors = errors + 1;
      end
    end
  endtask

  integer k;

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // nothing is taken while the core-reset bit is set
    offer(20);
    if (refused != 0)
      fail("beats taken during a core reset");

    // the source was mid-packet: discard up to its tlast
    clear(1'b1);
    send(2, 0, 10, 9, 1);
    expect_counts(0, 10);
    if (slot_valid !== 2'b00 || coef_ready)
      fail("discarded beats filled a slot");

    // first set goes to slot 1, and the stream stops with no slot free
    send(0, 0, 384, 383, 1);
    repeat (3) @(negedge clk);
    if (slot_valid !== 2'b10 || active_slot !== 1'b0 || !coef_ready)
      fail("first set not complete in slot 1");
    refused = 0;
    offer(12);
    if (refused != 0)
      fail("beat taken with no slot free");

    // swap and first antennas in one cycle, then window fills with the stream running
    pulse_symbol(1'b1);
    if (active_slot !== 1'b1 || slot_valid !== 2'b10)
      fail("swap did not activate slot 1");
    check_antenna(0, 0, 0, 0);
    check_antenna(0, 1, 1, 0);
    fork
      send(1, 0, 100, 99, 0);
      begin
        pulse_window(0);
        repeat (5) @(negedge clk);
        pulse_window(1);
      end
    join
    check_antenna(0, 2, 0, 1);
    check_antenna(0, 3, 1, 1);
    expect_counts(1, 10);
    if (slot_valid !== 2'b10)
      fail("short set filled a slot");

    // after a framing error the next packet is discarded up to its tlast
    send(2, 0, 7, 6, 1);
    expect_counts(1, 17);

    // a full set while the register file fills; antenna 2's window loads antenna 4
    fork
      send(1, 0, 384, 383, 0);
      begin
        repeat (30) @(negedge clk);
        pulse_window(2);
        repeat (40) @(negedge clk);
        pulse_window(3);
        repeat (40) @(negedge clk);
        pulse_window(14);
      end
    join
    check_antenna(0, 4, 0, 0);
    check_antenna(0, 5, 1, 0);
    repeat (3) @(negedge clk);
    if (slot_valid !== 2'b11)
      fail("second set not complete in slot 0");

    // next symbol swaps to slot 0
    pulse_symbol(1'b1);
    check_antenna(1, 0, 0, 0);
    check_antenna(1, 1, 1, 0);
    if (active_slot !== 1'b0 || slot_valid !== 2'b01)
      fail("swap did not activate slot 0");

    // a set without its tlast discards up to the next one
    send(2, 0, 384, -1, 1);
    send(2, 0, 5, 4, 1);
    expect_counts(2, 22);
    if (slot_valid !== 2'b01)
      fail("set without tlast filled a slot");

    // a symbol with no pending set keeps the active one
    pulse_symbol(1'b1);
    check_antenna(1, 1, 1, 0);
    if (active_slot !== 1'b0)
      fail("swap without a pending set");

    send(2, 0, 384, 383, 1);
    pulse_symbol(1'b1);
    check_antenna(2, 0, 0, 0);
    check_antenna(2, 1, 1, 0);

    // core reset in the middle of a set: slots empty, then resume mid-packet
    send(0, 0, 200, -1, 1);
    @(negedge clk);
    rst = 1'b1;
    core_reset = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
    if (slot_valid !== 2'b00 || coef_ready || coef_tready)
      fail("core reset left a slot or the ready");
    framing_count = 0;
    discard_count = 0;
    clear(1'b1);
    send(0, 200, 184, 183, 1);
    expect_counts(0, 184);
    send(1, 0, 384, 383, 1);
    repeat (3) @(negedge clk);
    if (slot_valid !== 2'b10)
      fail("set after resume not complete");

    // core reset between packets, resumed without discard
    @(negedge clk);
    rst = 1'b1;
    core_reset = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    clear(1'b0);
    send(0, 0, 384, 383, 1);
    pulse_symbol(1'b1);
    check_antenna(0, 1, 1, 0);
    expect_counts(0, 184);

    if (errors == 0)
      $display("BENCH PASS coef: sets, swaps, framing errors, resume and register file contents");
    else
      $display("BENCH FAIL coef: %0d mismatches", errors);
    $finish;
  end

  initial begin
    #30000;
    $display("BENCH FAIL coef: watchdog");
    $finish;
  end

endmodule
