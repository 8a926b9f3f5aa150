`timescale 1ns/1ps

module cfr_tb_axi (
  input  logic        clk_cfg,
  input  logic        quiet,
  output logic [11:0] cfg_awaddr,
  output logic        cfg_awvalid,
  input  logic        cfg_awready,
  output logic [31:0] cfg_wdata,
  output logic [3:0]  cfg_wstrb,
  output logic        cfg_wvalid,
  input  logic        cfg_wready,
  input  logic [1:0]  cfg_bresp,
  input  logic        cfg_bvalid,
  output logic        cfg_bready,
  output logic [11:0] cfg_araddr,
  output logic        cfg_arvalid,
  input  logic        cfg_arready,
  input  logic [31:0] cfg_rdata,
  input  logic [1:0]  cfg_rresp,
  input  logic        cfg_rvalid,
  output logic        cfg_rready,
  output int          errors,
  output int          lines
);

  // Inputs change this long after the sampling edge. The simulator turns
  // non-blocking assignments in tasks into blocking ones, so none are used.
  localparam real DRIVE_NS = 0.05;
  localparam int  TIMEOUT = 4000;

  // set by the testbench
  bit          delays = 0;
  bit          abort = 0;
  bit          check_en = 0;
  logic [31:0] seed = 32'h1234_5678;

  bit lock = 0;
  int tickets = 0;
  int serving = 0;
  int held_cycles = 0;
  bit b_expected = 0;
  bit r_expected = 0;

  initial begin
    cfg_awaddr = '0;
    cfg_awvalid = 1'b0;
    cfg_wdata = '0;
    cfg_wstrb = '0;
    cfg_wvalid = 1'b0;
    cfg_bready = 1'b0;
    cfg_araddr = '0;
    cfg_arvalid = 1'b0;
    cfg_rready = 1'b0;
    errors = 0;
    lines = 0;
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
      $display("[%0t] axi: %s", $time, message);
      lines++;
    end
  endfunction

  // First come, first served, so that a polling loop starves no one. With
  // align 0 the request is presented at once instead of after the next edge.
  task automatic acquire(input bit align);
    int mine;
    mine = tickets;
    tickets++;
    while (serving != mine || lock) @(posedge clk_cfg);
    lock = 1;
    if (align) begin
      @(posedge clk_cfg);
      #(DRIVE_NS);
    end
  endtask

  task automatic release_bus();
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_bready = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_rready = 1'b0;
    b_expected = 0;
    r_expected = 0;
    lock = 0;
    serving++;
  endtask

  task automatic pause(int unsigned most);
    int unsigned cycles;
    cycles = delays ? rand_below(most + 1) : 0;
    repeat (cycles) @(posedge clk_cfg);
    if (cycles > 0) #(DRIVE_NS);
  endtask

  // order 0: address and data together, 1: address first, 2: data first,
  // -1: random when delays are on
  task automatic write(input logic [11:0] addr, input logic [31:0] data,
                       input logic [3:0] strb = 4'hF, input int order = -1);
    int cycles;
    int gap;
    bit aw_hs, w_hs, b_hs;
    bit aw_done, w_done, b_done;
    logic [1:0] bresp;

    acquire(1);
    if (order < 0) order = delays ? int'(rand_below(3)) : 0;
    gap = delays ? 1 + int'(rand_below(3)) : 1;
    pause(3);

    cfg_awaddr = addr;
    cfg_wdata = data;
    cfg_wstrb = strb;
    cfg_awvalid = (order != 2);
    cfg_wvalid = (order != 1);
    cfg_bready = !delays;
    b_expected = 1;
    {aw_done, w_done, b_done} = '0;
    cycles = 0;

    while (!b_done && !abort && cycles < TIMEOUT) begin
      @(posedge clk_cfg);
      aw_hs = cfg_awvalid && cfg_awready === 1'b1;
      w_hs = cfg_wvalid && cfg_wready === 1'b1;
      b_hs = cfg_bvalid === 1'b1 && cfg_bready;
      bresp = cfg_bresp;
      #(DRIVE_NS);
      cycles++;
      if (abort) break;
      if (aw_hs) begin
        aw_done = 1;
        cfg_awvalid = 1'b0;
      end
      if (w_hs) begin
        w_done = 1;
        cfg_wvalid = 1'b0;
      end
      if (b_hs) begin
        if (!(aw_done && w_done))
          fail($sformatf("write 0x%03h answered before address and data were taken", addr));
        if (bresp !== 2'b00) fail($sformatf("write 0x%03h bresp %0d", addr, bresp));
        b_done = 1;
      end else begin
        // the second channel follows after a gap, taken or not, because a
        // slave may wait for both valids
        if (order == 1 && !w_done && !cfg_wvalid && (aw_done || cycles == gap)) cfg_wvalid = 1'b1;
        if (order == 2 && !aw_done && !cfg_awvalid && (w_done || cycles == gap)) cfg_awvalid = 1'b1;
        if (delays && !cfg_bready && rand_below(3) == 0) cfg_bready = 1'b1;
      end
    end

    if (!b_done && !abort) fail($sformatf("write 0x%03h timed out", addr));
    release_bus();
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    int cycles;
    bit ar_hs, r_hs;
    bit ar_done, r_done;
    logic [1:0] rresp;
    logic [31:0] rdata;

    acquire(1);
    pause(3);
    data = '0;
    cfg_araddr = addr;
    cfg_arvalid = 1'b1;
    cfg_rready = !delays;
    r_expected = 1;
    {ar_done, r_done} = '0;
    cycles = 0;

    while (!r_done && !abort && cycles < TIMEOUT) begin
      @(posedge clk_cfg);
      ar_hs = cfg_arvalid && cfg_arready === 1'b1;
      r_hs = cfg_rvalid === 1'b1 && cfg_rready;
      rresp = cfg_rresp;
      rdata = cfg_rdata;
      #(DRIVE_NS);
      cycles++;
      if (abort) break;
      if (ar_hs) begin
        ar_done = 1;
        cfg_arvalid = 1'b0;
      end
      if (r_hs) begin
        if (!ar_done) fail($sformatf("read 0x%03h answered before the address was taken", addr));
        if (rresp !== 2'b00) fail($sformatf("read 0x%03h rresp %0d", addr, rresp));
        data = rdata;
        r_done = 1;
      end else if (delays && !cfg_rready && rand_below(3) == 0) begin
        cfg_rready = 1'b1;
      end
    end

    if (!r_done && !abort) fail($sformatf("read 0x%03h timed out", addr));
    release_bus();
  endtask

  // write and read presented in the same clk_cfg cycle
  task automatic write_read(input logic [11:0] waddr, input logic [31:0] wdata,
                            input logic [11:0] raddr, output logic [31:0] data,
                            input bit align = 1);
    int cycles;
    bit aw_hs, w_hs, b_hs, ar_hs, r_hs;
    bit aw_done, w_done, b_done, ar_done, r_done;
    logic [1:0] bresp;
    logic [1:0] rresp;
    logic [31:0] rdata;

    acquire(align);
    data = '0;
    cfg_awaddr = waddr;
    cfg_wdata = wdata;
    cfg_wstrb = 4'hF;
    cfg_awvalid = 1'b1;
    cfg_wvalid = 1'b1;
    cfg_bready = 1'b1;
    cfg_araddr = raddr;
    cfg_arvalid = 1'b1;
    cfg_rready = 1'b1;
    b_expected = 1;
    r_expected = 1;
    {aw_done, w_done, b_done, ar_done, r_done} = '0;
    cycles = 0;

    while (!(b_done && r_done) && !abort && cycles < TIMEOUT) begin
      @(posedge clk_cfg);
      aw_hs = cfg_awvalid && cfg_awready === 1'b1;
      w_hs = cfg_wvalid && cfg_wready === 1'b1;
      ar_hs = cfg_arvalid && cfg_arready === 1'b1;
      b_hs = cfg_bvalid === 1'b1 && cfg_bready;
      r_hs = cfg_rvalid === 1'b1 && cfg_rready;
      bresp = cfg_bresp;
      rresp = cfg_rresp;
      rdata = cfg_rdata;
      #(DRIVE_NS);
      cycles++;
      if (abort) break;
      if (aw_hs) begin aw_done = 1; cfg_awvalid = 1'b0; end
      if (w_hs) begin w_done = 1; cfg_wvalid = 1'b0; end
      if (ar_hs) begin ar_done = 1; cfg_arvalid = 1'b0; end
      if (b_hs) begin
        if (bresp !== 2'b00) fail($sformatf("write 0x%03h bresp %0d", waddr, bresp));
        b_done = 1;
        cfg_bready = 1'b0;
      end
      if (r_hs) begin
        if (rresp !== 2'b00) fail($sformatf("read 0x%03h rresp %0d", raddr, rresp));
        data = rdata;
        r_done = 1;
        cfg_rready = 1'b0;
      end
    end

    if (!(b_done && r_done) && !abort)
      fail($sformatf("write 0x%03h with read 0x%03h timed out", waddr, raddr));
    release_bus();
  endtask

  // presents a write and withholds bready until abort
  task automatic hang_write(input logic [11:0] addr, input logic [31:0] data);
    bit aw_hs, w_hs;
    acquire(1);
    cfg_awaddr = addr;
    cfg_wdata = data;
    cfg_wstrb = 4'hF;
    cfg_awvalid = 1'b1;
    cfg_wvalid = 1'b1;
    cfg_bready = 1'b0;
    b_expected = 1;
    while (!abort) begin
      @(posedge clk_cfg);
      aw_hs = cfg_awvalid && cfg_awready === 1'b1;
      w_hs = cfg_wvalid && cfg_wready === 1'b1;
      #(DRIVE_NS);
      if (aw_hs) cfg_awvalid = 1'b0;
      if (w_hs) cfg_wvalid = 1'b0;
    end
    release_bus();
  endtask

  // slave side of the handshakes
  bit          b_pending = 0;
  bit          r_pending = 0;
  logic [1:0]  b_held = '0;
  logic [33:0] r_held = '0;

  always @(posedge clk_cfg) begin
    if (check_en) begin
      if ($isunknown({cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid}))
        fail("unknown ready or valid");
      if (b_pending && (cfg_bvalid !== 1'b1 || cfg_bresp !== b_held))
        fail("bvalid or bresp changed before bready");
      if (r_pending && (cfg_rvalid !== 1'b1 || {cfg_rresp, cfg_rdata} !== r_held))
        fail("rvalid or rdata changed before rready");
      if (cfg_bvalid === 1'b1 && !b_expected) fail("bvalid with no write outstanding");
      if (cfg_rvalid === 1'b1 && !r_expected) fail("rvalid with no read outstanding");
    end
    b_pending = check_en && cfg_bvalid === 1'b1 && !cfg_bready;
    r_pending = check_en && cfg_rvalid === 1'b1 && !cfg_rready;
    if (b_pending || r_pending) held_cycles++;
    b_held = cfg_bresp;
    r_held = {cfg_rresp, cfg_rdata};
  end

endmodule
