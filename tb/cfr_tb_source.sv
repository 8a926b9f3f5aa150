`timescale 1ns/1ps

module cfr_tb_source #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4096
) (
  input  logic             clk,
  input  longint           cycle,
  output logic [WIDTH-1:0] tdata,
  output logic             tvalid,
  output logic             tlast,
  input  logic             tready
);

  // inputs change this long after the sampling edge, never on it
  localparam real DRIVE_NS = 0.05;
  localparam logic [WIDTH-1:0] EMPTY = {(WIDTH/16){16'hDEAD}};

  logic [WIDTH-1:0] mem [0:DEPTH-1];

  // set by the testbench
  int          bubble = 0;        // percent of cycles left idle before a beat
  int          long_gap = 0;      // per mille of beats preceded by a long gap
  int          pace = 0;          // beats offered at most every pace cycles
  logic [WIDTH-1:0] junk_mask = '0;
  bit          abort = 0;
  logic [31:0] seed = 32'h9E37_79B9;

  // state of the current or last packet
  bit     busy = 0;
  int     taken = 0;
  longint first_cycle = -1;
  longint last_cycle = -1;
  int     bubbles = 0;

  initial begin
    tdata = '0;
    tvalid = 1'b0;
    tlast = 1'b0;
  end

  function automatic int unsigned rand_below(int unsigned n);
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return (n == 0) ? 0 : seed % n;
  endfunction

  function automatic logic [WIDTH-1:0] junk();
    logic [WIDTH-1:0] value;
    for (int i = 0; i < WIDTH; i += 32) value[i +: 32] = rand_below(32'hFFFF_FFFF);
    return value & junk_mask;
  endfunction

  task automatic load(input string file);
    for (int i = 0; i < DEPTH; i++) mem[i] = EMPTY;
    $readmemh(file, mem);
  endtask

  function automatic bit loaded(int words);
    return words > 0 && words <= DEPTH && mem[0] !== EMPTY && mem[words - 1] !== EMPTY;
  endfunction

  // offers mem[first +: count] with tlast on beats last_a and last_b
  // (packet-relative, -1 for none) and returns once all are taken or on abort
  task automatic send(input int first, input int count,
                      input int last_a = -1, input int last_b = -1);
    int i;
    bit took;
    longint edge_cycle;
    busy = 1;
    taken = 0;
    first_cycle = -1;
    i = 0;
    @(posedge clk);
    #(DRIVE_NS);
    while (i < count && !abort) begin
      if (long_gap > 0 && rand_below(1000) < long_gap) begin
        tvalid = 1'b0;
        repeat (64 + rand_below(256)) @(posedge clk);
        #(DRIVE_NS);
      end
      if (bubble > 0 && rand_below(100) < bubble) begin
        bubbles++;
        tvalid = 1'b0;
        @(posedge clk);
        #(DRIVE_NS);
        continue;
      end
      tdata = (junk_mask == '0) ? mem[first + i] : mem[first + i] ^ junk();
      tlast = (i == last_a) || (i == last_b);
      tvalid = 1'b1;
      do begin
        @(posedge clk);
        took = tready === 1'b1;
        edge_cycle = cycle;
        #(DRIVE_NS);
      end while (!took && !abort);
      if (!took) break;
      if (taken == 0) first_cycle = edge_cycle;
      last_cycle = edge_cycle;
      taken++;
      i++;
      if (pace > 1) begin
        tvalid = 1'b0;
        repeat (pace - 1) begin
          bubbles++;
          @(posedge clk);
        end
        #(DRIVE_NS);
      end
    end
    tvalid = 1'b0;
    tlast = 1'b0;
    busy = 0;
  endtask

endmodule
