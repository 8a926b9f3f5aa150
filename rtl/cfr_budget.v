module cfr_budget #(
  parameter LANES = 2
) (
  input                  clk,
  input                  rst,
  input                  en,
  input                  scan_en,

  input                  symbol_start,
  input  [7:0]           user_mod,
  input  [127:0]         user_pref,

  input                  pre_valid,
  input  [8:0]           pre_tone,
  input                  pre_iter,

  input                  cur_valid,
  input  [8:0]           cur_tone,
  input                  cur_iter,
  input  [127:0]         cur_error,

  input  [9*LANES-1:0]   scale_addr,
  output [4*LANES-1:0]   scale_data,

  output reg             budget_done
);

  // per-user budgets, B = floor(Pref * K / 65536), one bit of K a cycle
  reg [127:0] pref_shift;
  reg [7:0]   mod_shift;
  reg [26:0]  budget [0:3];
  reg [31:0]  product;
  reg [3:0]   bit_count;
  reg [1:0]   user_count;
  reg         budget_busy;

  reg [15:0] factor;

  always @(*) begin
    case (mod_shift[1:0])
      2'd0:    factor = 16'd2007;
      2'd1:    factor = 16'd1024;
      2'd2:    factor = 16'd419;
      default: factor = 16'd80;
    endcase
  end

  wire [32:0] partial = {1'b0, product} + (factor[bit_count] ? {1'b0, pref_shift[31:0]} : 33'd0);

  always @(posedge clk) begin
    if (rst) begin
      budget_busy <= 1'b0;
      bit_count   <= 4'd0;
      user_count  <= 2'd0;
    end else if (symbol_start) begin
      budget_busy <= 1'b1;
      bit_count   <= 4'd0;
      user_count  <= 2'd0;
    end else if (budget_busy) begin
      bit_count <= (bit_count == 4'd10) ? 4'd0 : bit_count + 4'd1;
      if (bit_count == 4'd10) begin
        user_count <= user_count + 2'd1;
        if (user_count == 2'd3)
          budget_busy <= 1'b0;
      end
    end
  end

  // low-first shift and add: after 11 bits, B is the sum shifted right by 5
  always @(posedge clk) begin
    if (symbol_start) begin
      pref_shift <= user_pref;
      mod_shift  <= user_mod;
      product    <= 32'd0;
    end else if (budget_busy) begin
      if (bit_count == 4'd10) begin
        product    <= 32'd0;
        pref_shift <= {pref_shift[31:0], pref_shift[127:32]};
        mod_shift  <= {mod_shift[1:0], mod_shift[7:2]};
        budget[3]  <= partial[32:6];
        budget[2]  <= budget[3];
        budget[1]  <= budget[2];
        budget[0]  <= budget[1];
      end else begin
        product <= partial[32:1];
      end
    end
  end

  // input register, so the MAC array's wires end on flops
  reg         taken;
  reg [8:0]   taken_tone;
  reg [127:0] taken_error;

  always @(posedge clk) begin
    if (rst)
      taken <= 1'b0;
    else if (en)
      taken <= cur_valid;
  end

  always @(posedge clk) begin
    if (en & cur_valid) begin
      taken_tone  <= cur_tone;
      taken_error <= cur_error;
    end
  end

  // stage control, stage 0 is the cycle after the one that takes cur_error
  reg  [5:1] valid;
  reg  [8:0] tone [1:4];
  wire [5:0] stage_valid = {valid, taken};

  always @(posedge clk) begin
    if (rst)
      valid <= 5'd0;
    else if (en)
      valid <= {valid[4:1], taken};
  end

  always @(posedge clk) begin
    if (en & taken)
      tone[1] <= taken_tone;
  end

  genvar k;
  generate
    for (k = 2; k <= 4; k = k + 1) begin : stage
      always @(posedge clk) begin
        if (en & valid[k-1])
          tone[k] <= tone[k-1];
      end
    end
  endgenerate

  // announcement, three cycles ahead of cur_valid and four ahead of stage 0
  reg [2:0] announce_valid;
  reg [2:0] announce_odd;
  reg [2:0] announce_iter;
  reg [8:1] announce_word;

  always @(posedge clk) begin
    if (rst)
      announce_valid <= 3'd0;
    else if (en)
      announce_valid <= {announce_valid[1:0], pre_valid};
  end

  always @(posedge clk) begin
    if (en) begin
      announce_odd  <= {announce_odd[1:0], pre_tone[0]};
      announce_iter <= {announce_iter[1:0], pre_iter};
      announce_word <= pre_tone[8:1];
    end
  end

  // cumulative-error macros: read two cycles ahead of stage 0, written in stage 5
  wire [1:0]   write_macro;
  wire [1:0]   read_macro;
  reg  [1:0]   mem_ce;
  reg  [1:0]   mem_we;
  reg  [7:0]   mem_addr [0:1];
  reg  [1:0]   read_done;
  wire [127:0] mem_rdata [0:1];
  reg  [127:0] cum_q [0:1];
  wire [127:0] cum_new;

  genvar m;
  generate
    for (m = 0; m < 2; m = m + 1) begin : bank
      assign write_macro[m] = valid[4] & (tone[4][0] == m);
      assign read_macro[m]  = announce_valid[0] & announce_iter[0] & (announce_odd[0] == m);

      always @(posedge clk) begin
        if (rst) begin
          mem_ce[m]    <= 1'b0;
          mem_we[m]    <= 1'b0;
          read_done[m] <= 1'b0;
        end else if (en) begin
          mem_ce[m]    <= write_macro[m] | read_macro[m];
          mem_we[m]    <= write_macro[m];
          read_done[m] <= mem_ce[m] & ~mem_we[m];
        end
      end

      always @(posedge clk) begin
        if (en)
          mem_addr[m] <= write_macro[m] ? tone[4][8:1] : announce_word;
      end

      always @(posedge clk) begin
        if (en & read_done[m])
          cum_q[m] <= mem_rdata[m];
      end
    end
  endgenerate

  cfr_sram_256x128 u_acc_cum [1:0] (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (mem_ce & {2{en}}),
    .we      (mem_we),
    .addr    ({mem_addr[1], mem_addr[0]}),
    .wdata   (cum_new),
    .rdata   ({mem_rdata[1], mem_rdata[0]})
  );

  // macro select for stage 0, registered from the announcement; the first
  // iteration selects neither and starts from zero
  reg [7:0] select;

  always @(posedge clk) begin
    if (rst)
      select <= 8'd0;
    else if (en)
      select <= {8{announce_valid[2] & announce_iter[2]}} & {4{announce_odd[2], ~announce_odd[2]}};
  end

  // one copy of the select for each user, to keep its fan-out off the trees
  wire [127:0] cumulative;

  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : pick
      assign cumulative[32*c +: 32] = ({32{select[2*c]}} & cum_q[0][32*c +: 32]) | ({32{select[2*c+1]}} & cum_q[1][32*c +: 32]);
    end
  endgenerate

  // users
  reg  [3:0]  scale;
  wire [31:0] pass;

  genvar u;
  generate
    for (u = 0; u < 4; u = u + 1) begin : user
      cfr_budget_user u_user (
        .clk            (clk),
        .en             (en),
        .stage_valid    (stage_valid[4:0]),
        .budget         (budget[u]),
        .cumulative     (cumulative[32*u +: 32]),
        .current        (taken_error[32*u +: 32]),
        .scale          (scale),
        .pass           (pass[8*u +: 8]),
        .cumulative_new (cum_new[32*u +: 32])
      );
    end
  endgenerate

  // largest scale that every user passes; whether 0 passes makes no difference
  wire [8:1] pass_all = pass[7:0] & pass[15:8] & pass[23:16] & pass[31:24];
  wire [3:0] scale_next = pass_all[8] ? 4'd8 :
                          pass_all[7] ? 4'd7 :
                          pass_all[6] ? 4'd6 :
                          pass_all[5] ? 4'd5 :
                          pass_all[4] ? 4'd4 :
                          pass_all[3] ? 4'd3 :
                          pass_all[2] ? 4'd2 :
                          pass_all[1] ? 4'd1 : 4'd0;

  always @(posedge clk) begin
    if (en & valid[3])
      scale <= scale_next;
  end

  // tone-scale table
  reg [3:0] scale_table [0:287];

  always @(posedge clk) begin
    if (en & valid[3])
      scale_table[tone[3]] <= scale_next;
  end

  genvar l;
  generate
    for (l = 0; l < LANES; l = l + 1) begin : port
      assign scale_data[4*l +: 4] = scale_table[scale_addr[9*l +: 9]];
    end
  endgenerate

  // tone 143 (bin 511) is the last of an iteration
  always @(posedge clk) begin
    if (rst)
      budget_done <= 1'b0;
    else
      budget_done <= en & valid[3] & (tone[3] == 9'd143);
  end

  // checks

  always @(posedge clk) begin
    if (!rst) begin
      assert (!(en && write_macro[0] && read_macro[0]))
        else $error("u_acc_cum[0] read and written in one cycle");
      assert (!(en && write_macro[1] && read_macro[1]))
        else $error("u_acc_cum[1] read and written in one cycle");
      assert (!(cur_valid && budget_busy))
        else $error("tone reached the budget unit before the budgets were ready");
      assert (!(en && (cur_valid != announce_valid[2])))
        else $error("tone reached the budget unit without its announcement");
      assert (!(en && cur_valid && (cur_iter != announce_iter[2] || cur_tone[0] != announce_odd[2])))
        else $error("tone reached the budget unit unlike its announcement");
    end
  end

endmodule
