`timescale 1ns/1ps

module tb_budget;

  localparam LANES = 2;

  reg          clk = 1'b0;
  reg          rst = 1'b1;
  reg          en = 1'b1;
  reg          symbol_start = 1'b0;
  reg  [7:0]   user_mod = 8'd0;
  reg  [127:0] user_pref = 128'd0;
  reg  [17:0]  scale_addr = 18'd0;
  wire [7:0]   scale_data;
  wire         budget_done;

  reg          pre_valid;
  reg  [8:0]   pre_tone;
  reg          pre_iter;
  reg          cur_valid;
  reg  [8:0]   cur_tone;
  reg          cur_iter;
  reg  [127:0] cur_error;

  always #0.339 clk = ~clk;

  cfr_budget #(.LANES(LANES)) u_dut (
    .clk          (clk),
    .rst          (rst),
    .en           (en),
    .scan_en      (1'b0),
    .symbol_start (symbol_start),
    .user_mod     (user_mod),
    .user_pref    (user_pref),
    .pre_valid    (pre_valid),
    .pre_tone     (pre_tone),
    .pre_iter     (pre_iter),
    .cur_valid    (cur_valid),
    .cur_tone     (cur_tone),
    .cur_iter     (cur_iter),
    .cur_error    (cur_error),
    .scale_addr   (scale_addr),
    .scale_data   (scale_data),
    .budget_done  (budget_done)
  );

  // vectors
  reg [31:0]  cfg [0:15];
  reg [127:0] current [0:575];
  reg [127:0] prior [0:287];
  reg [3:0]   expect_scale [0:575];
  reg [127:0] expect_new [0:575];

  initial begin
    $readmemh("build/mac/vectors/budget_cfg.hex", cfg);
    $readmemh("build/mac/vectors/budget_cur.hex", current);
    $readmemh("build/mac/vectors/budget_prior.hex", prior);
    $readmemh("build/mac/vectors/budget_scale.hex", expect_scale);
    $readmemh("build/mac/vectors/budget_new.hex", expect_new);
  end

  // stream schedule: bin b in step b, so tone parity follows step parity
  integer pass;
  integer step;
  integer hold_percent;
  integer errors = 0;
  integer done_count = 0;
  reg     running = 1'b0;

  function automatic integer tone_of(input integer bin);
    if (bin < 0)
      tone_of = -1;
    else if (bin < 144)
      tone_of = bin + 144;
    else if (bin >= 368)
      tone_of = bin - 368;
    else
      tone_of = -1;
  endfunction

  always @(*) begin
    pre_valid = running && step + 3 >= 0 && step + 3 < 512 && tone_of(step + 3) >= 0;
    pre_tone  = pre_valid ? tone_of(step + 3) : 9'd0;
    pre_iter  = pass;
    cur_valid = running && step >= 0 && step < 512 && tone_of(step) >= 0;
    cur_tone  = cur_valid ? tone_of(step) : 9'd0;
    cur_iter  = pass;
    cur_error = cur_valid ? current[288 * pass + tone_of(step)] : 128'dx;
  end

  always @(posedge clk) begin
    if (running && en)
      step <= step + 1;
    en <= ($urandom % 100) >= hold_percent;
    if (budget_done)
      done_count <= done_count + 1;
  end

  task automatic start_symbol(input integer index);
    integer u;
    begin
      for (u = 0; u < 4; u = u + 1) begin
        user_mod[2*u +: 2]    = cfg[8*index + u][1:0];
        user_pref[32*u +: 32] = cfg[8*index + 4 + u];
      end
      @(negedge clk);
      symbol_start = 1'b1;
      @(negedge clk);
      symbol_start = 1'b0;
      user_mod = 8'hxx;
      user_pref = {128{1'bx}};
      repeat (60) @(negedge clk);
    end
  endtask

  task automatic run_pass(input integer index);
    integer k;
    integer l;
    reg [127:0] word;
    begin
      pass = index;
      step = -3;
      running = 1'b1;
      wait (step >= 520);
      running = 1'b0;
      repeat (20) @(negedge clk);
      if (done_count != index + 1) begin
        $error("pass %0d: %0d budget_done pulses, %0d expected", index, done_count, index + 1);
        errors = errors + 1;
      end
      // every tone scale, through both read ports
      for (k = 0; k < 288; k = k + 1) begin
        l = k % LANES;
        scale_addr[9*l +: 9] = k;
        #0.1;
        if (scale_data[4*l +: 4] !== expect_scale[288 * index + k]) begin
          $error("pass %0d tone %0d: scale %0d, expected %0d", index, k, scale_data[4*l +: 4], expect_scale[288 * index + k]);
          errors = errors + 1;
        end
      end
      // cumulative errors as written back
      for (k = 0; k < 288; k = k + 1) begin
        word = (k % 2) ? u_dut.u_acc_cum[1].u_ram.mem[k / 2] : u_dut.u_acc_cum[0].u_ram.mem[k / 2];
        if (word !== expect_new[288 * index + k]) begin
          $error("pass %0d tone %0d: cumulative %h, expected %h", index, k, word, expect_new[288 * index + k]);
          errors = errors + 1;
        end
      end
    end
  endtask

  integer k;

  initial begin
    if (!$value$plusargs("hold=%d", hold_percent))
      hold_percent = 30;
    pass = 0;
    step = 0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    start_symbol(0);
    run_pass(0);

    start_symbol(1);
    for (k = 0; k < 288; k = k + 1) begin
      if (k % 2)
        u_dut.u_acc_cum[1].u_ram.mem[k / 2] = prior[k];
      else
        u_dut.u_acc_cum[0].u_ram.mem[k / 2] = prior[k];
    end
    run_pass(1);

    if (errors == 0)
      $display("BENCH PASS budget: 576 tone scales and 576 cumulative errors match, holds %0d%%", hold_percent);
    else
      $display("BENCH FAIL budget: %0d mismatches", errors);
    $finish;
  end

  initial begin
    #40000;
    $display("BENCH FAIL budget: watchdog");
    $finish;
  end

endmodule
