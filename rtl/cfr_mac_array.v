module cfr_mac_array #(
  parameter LANES = 2
) (
  input          clk,
  input          rst,
  input          en,
  input          scan_en,

  input          dist_valid,
  input  [31:0]  dist_data,
  input  [8:0]   dist_tone,
  input  [3:0]   dist_antenna,
  input          dist_lane,
  input          dist_first,
  input          dist_last,
  input          dist_iter,

  input  [1:0]   rf_we,
  input  [6:0]   rf_waddr0,
  input  [6:0]   rf_waddr1,
  input  [23:0]  rf_wdata0,
  input  [23:0]  rf_wdata1,

  output         pre_valid,
  output [8:0]   pre_tone,
  output         pre_iter,

  output         cur_valid,
  output [8:0]   cur_tone,
  output         cur_iter,
  output [127:0] cur_error
);

  wire take = dist_valid & en;

  // register file address of the sample
  wire       read_lane = (LANES == 2) ? dist_lane : 1'b0;
  wire       read_bank = (LANES == 2) ? dist_antenna[1] : dist_antenna[0];
  wire [2:0] read_group = (dist_tone < 9'd48)  ? 3'd0 :
                          (dist_tone < 9'd96)  ? 3'd1 :
                          (dist_tone < 9'd144) ? 3'd2 :
                          (dist_tone < 9'd192) ? 3'd3 :
                          (dist_tone < 9'd240) ? 3'd4 : 3'd5;

  // stage control
  reg  [5:1] valid;
  reg  [8:0] tone  [1:5];
  reg  [5:1] first;
  reg  [5:1] last;
  reg  [5:1] iter;

  always @(posedge clk) begin
    if (rst)
      valid <= 5'd0;
    else if (en)
      valid <= {valid[4:1], dist_valid};
  end

  always @(posedge clk) begin
    if (take) begin
      tone[1]  <= dist_tone;
      first[1] <= dist_first;
      last[1]  <= dist_last;
      iter[1]  <= dist_iter;
    end
  end

  genvar k;
  generate
    for (k = 2; k <= 5; k = k + 1) begin : stage
      always @(posedge clk) begin
        if (en & valid[k-1]) begin
          tone[k]  <= tone[k-1];
          first[k] <= first[k-1];
          last[k]  <= last[k-1];
          iter[k]  <= iter[k-1];
        end
      end
    end
  endgenerate

  // distortion operand and its triple, shared by the four users
  reg [31:0] sample_1;
  reg [31:0] sample_2;
  reg [35:0] triple_2;

  always @(posedge clk) begin
    if (take)
      sample_1 <= dist_data;
  end

  wire [17:0] triple_i = {{2{sample_1[15]}}, sample_1[15:0]} + {sample_1[15], sample_1[15:0], 1'b0};
  wire [17:0] triple_q = {{2{sample_1[31]}}, sample_1[31:16]} + {sample_1[31], sample_1[31:16], 1'b0};

  always @(posedge clk) begin
    if (en & valid[1]) begin
      sample_2 <= sample_1;
      triple_2 <= {triple_q, triple_i};
    end
  end

  // coefficient register file
  wire [95:0] coef;

  cfr_coef_rf u_coef_rf (
    .clk         (clk),
    .we          (rf_we),
    .waddr0      (rf_waddr0),
    .waddr1      (rf_waddr1),
    .wdata0      (rf_wdata0),
    .wdata1      (rf_wdata1),
    .raddr_load  (take),
    .raddr_lane  (read_lane),
    .raddr_bank  (read_bank),
    .raddr_group (read_group),
    .rdata       (coef)
  );

  // current-error accumulators: read in stage 2, written in stage 5
  wire [1:0] write_macro;
  wire [1:0] read_macro;
  reg  [1:0] mem_ce;
  reg  [1:0] mem_we;
  reg  [7:0] mem_addr [0:1];
  reg  [1:0] read_done;
  wire [127:0] mem_rdata [0:1];
  reg  [127:0] acc_q [0:1];
  wire [127:0] acc_new;

  genvar m;
  generate
    for (m = 0; m < 2; m = m + 1) begin : bank
      assign write_macro[m] = valid[4] & (tone[4][0] == m);
      assign read_macro[m]  = valid[1] & ~first[1] & (tone[1][0] == m);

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
          mem_addr[m] <= write_macro[m] ? tone[4][8:1] : tone[1][8:1];
      end

      always @(posedge clk) begin
        if (en & read_done[m])
          acc_q[m] <= mem_rdata[m];
      end
    end
  endgenerate

  cfr_sram_256x128 u_acc_cur [1:0] (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (mem_ce & {2{en}}),
    .we      (mem_we),
    .addr    ({mem_addr[1], mem_addr[0]}),
    .wdata   (acc_new),
    .rdata   ({mem_rdata[1], mem_rdata[0]})
  );

  wire [127:0] acc_old = tone[4][0] ? acc_q[1] : acc_q[0];

  // user lanes
  cfr_mac u_mac [3:0] (
    .clk         (clk),
    .en          (en),
    .stage_valid (valid[4:1]),
    .first       (first[4]),
    .coef        (coef),
    .sample      (sample_2),
    .triple      (triple_2),
    .acc_in      (acc_old),
    .acc_out     (acc_new)
  );

  assign pre_valid = valid[2] & last[2];
  assign pre_tone  = tone[2];
  assign pre_iter  = iter[2];

  assign cur_valid = valid[5] & last[5];
  assign cur_tone  = tone[5];
  assign cur_iter  = iter[5];
  assign cur_error = acc_new;

  // checks
  reg       read_lane_1;
  reg       read_bank_1;
  wire [6:0] hit0 = rf_waddr0 - (read_lane_1 ? 7'd48 : 7'd0) - (read_bank_1 ? 7'd24 : 7'd0);
  wire [6:0] hit1 = rf_waddr1 - (read_lane_1 ? 7'd48 : 7'd0) - (read_bank_1 ? 7'd24 : 7'd0);

  always @(posedge clk) begin
    if (take) begin
      read_lane_1 <= read_lane;
      read_bank_1 <= read_bank;
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      assert (!(en && write_macro[0] && read_macro[0]))
        else $error("u_acc_cur[0] read and written in one cycle");
      assert (!(en && write_macro[1] && read_macro[1]))
        else $error("u_acc_cur[1] read and written in one cycle");
      assert (!(valid[1] && !en && ((rf_we[0] && hit0 < 7'd24) || (rf_we[1] && hit1 < 7'd24))))
        else $error("register file entry written under a pending read");
    end
  end

endmodule
