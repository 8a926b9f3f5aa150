`timescale 1ns/1ps

module cfr_tb_sink #(
  parameter int SYMBOLS = 3,
  parameter int SLOTS = 8
) (
  input  logic        clk,
  input  longint      cycle,
  input  logic        quiet,
  input  logic [63:0] out_tdata,
  input  logic [3:0]  out_tid,
  input  logic        out_tvalid,
  input  logic        out_tlast,
  output logic        out_tready,
  output int          errors,
  output int          lines
);

  localparam int BEATS = 256;
  localparam int SYMBOL_BEATS = 16 * BEATS;
  localparam logic [63:0] EMPTY = 64'hDEAD_0BAD_DEAD_0BAD;

  logic [63:0] expected [0:SYMBOLS*SYMBOL_BEATS-1];

  // output symbol k carries case symbol order[k], and antennas in skip[k]
  // are counted but not compared
  int          order [SLOTS];
  logic [15:0] skip [SLOTS];
  int          planned = 0;

  // set by the testbench
  int          stall = 0;         // percent of cycles with out_tready low
  int          long_stall = 0;    // per 10,000 cycles, start of a long stall
  bit          check_en = 0;
  bit          armed = 0;         // beats count from the end of the power-on reset
  logic [31:0] seed = 32'h2545_F491;

  int     antenna_beats [16];
  int     received [SLOTS];
  int     mismatches [SLOTS];
  longint first_cycle [SLOTS];
  longint done_cycle [SLOTS];
  int     total = 0;
  int     held_cycles = 0;
  int     stall_left = 0;

  bit          held = 0;
  logic [68:0] held_beat = '0;

  initial begin
    out_tready = 1'b0;
    errors = 0;
    lines = 0;
    for (int k = 0; k < SLOTS; k++) begin
      order[k] = 0;
      skip[k] = '0;
      received[k] = 0;
      mismatches[k] = 0;
      first_cycle[k] = -1;
      done_cycle[k] = -1;
    end
    for (int a = 0; a < 16; a++) antenna_beats[a] = 0;
  end

  function automatic int unsigned rand_below(int unsigned n);
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return (n == 0) ? 0 : seed % n;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (!quiet) begin
      $display("[%0t] out: %s", $time, message);
      lines++;
    end
  endfunction

  task automatic load(input string file);
    for (int i = 0; i < SYMBOLS * SYMBOL_BEATS; i++) expected[i] = EMPTY;
    $readmemh(file, expected);
  endtask

  function automatic bit loaded(int symbols);
    return symbols > 0 && symbols <= SYMBOLS && expected[0] !== EMPTY
           && expected[symbols * SYMBOL_BEATS - 1] !== EMPTY;
  endfunction

  function automatic void plan(int symbol, logic [15:0] unchecked = '0);
    order[planned] = symbol;
    skip[planned] = unchecked;
    planned++;
  endfunction

  // the symbol in progress is abandoned and later beats belong to symbol k
  function automatic void restart(int k);
    for (int a = 0; a < 16; a++) antenna_beats[a] = k * BEATS;
  endfunction

  function automatic bit in_packet();
    for (int a = 0; a < 16; a++)
      if (antenna_beats[a] % BEATS != 0) return 1;
    return 0;
  endfunction

  function automatic void take();
    int a;
    int k;
    int t;
    logic [63:0] want;
    a = int'(out_tid);
    k = antenna_beats[a] / BEATS;
    t = antenna_beats[a] % BEATS;
    total++;
    if (k >= planned) begin
      fail($sformatf("unexpected beat antenna %0d beat %0d data %016h", a, t, out_tdata));
      return;
    end
    want = expected[order[k] * SYMBOL_BEATS + a * BEATS + t];
    if (!skip[k][a] && out_tdata !== want) begin
      mismatches[k]++;
      fail($sformatf("symbol %0d antenna %0d beat %0d expected %016h received %016h",
                     k, a, t, want, out_tdata));
    end
    if (out_tlast !== (t == BEATS - 1))
      fail($sformatf("symbol %0d antenna %0d beat %0d tlast %b", k, a, t, out_tlast));
    if (received[k] == 0) first_cycle[k] = cycle;
    received[k]++;
    if (received[k] == SYMBOL_BEATS) done_cycle[k] = cycle;
    antenna_beats[a]++;
  endfunction

  always @(posedge clk) begin
    if (check_en) begin
      if ($isunknown(out_tvalid))
        fail("unknown out_tvalid");
      else if (out_tvalid && $isunknown({out_tid, out_tlast, out_tdata}))
        fail("unknown out_tdata, out_tid or out_tlast");
      if (held && (out_tvalid !== 1'b1 || {out_tlast, out_tid, out_tdata} !== held_beat))
        fail($sformatf("beat of antenna %0d changed or withdrawn while out_tready was low",
                       held_beat[67:64]));
    end
    if (armed && out_tvalid === 1'b1 && out_tready) take();
    held = check_en && out_tvalid === 1'b1 && !out_tready;
    if (held) held_cycles++;
    held_beat = {out_tlast, out_tid, out_tdata};

    if (stall_left > 0) begin
      stall_left--;
      out_tready <= 1'b0;
    end else if (long_stall > 0 && rand_below(10000) < long_stall) begin
      stall_left = 100 + rand_below(400);
      out_tready <= 1'b0;
    end else begin
      out_tready <= !(stall > 0 && rand_below(100) < stall);
    end
  end

endmodule
