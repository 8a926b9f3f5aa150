module cfr_seq_feed #(
  parameter LANE = 0,
  parameter LANES = 2,
  parameter QDEPTH = 8
) (
  input clk,
  input rst,
  input en,
  input flush,
  input [1:0] iter,
  input [1:0] kind,
  input [3:0] antenna,
  input slot_enter,
  input slot_ready,
  input feed_valid,
  input [8:0] feed_index,
  output [8:0] scale_addr,
  input [3:0] scale_data,
  output rd_group,
  output rd_x_valid,
  output [1:0] rd_x_local,
  output [10:0] rd_x_addr,
  output rd_d_valid,
  output [1:0] rd_d_local,
  output [10:0] rd_d_addr,
  input [233:0] words,
  output reg in_valid,
  output reg [31:0] in_data,
  output reg in_inverse,
  output reg in_clip,
  output reg wb_valid,
  output reg wb_group,
  output reg [1:0] wb_local,
  output reg [10:0] wb_addr,
  output reg [38:0] wb_data,
  output wb_next_valid,
  output wb_next_group,
  output [1:0] wb_next_local,
  output [1:0] sec,
  output [1:0] ded
);
  localparam INV = 2'd1;
  localparam FWD = 2'd2;
  localparam QBITS = (QDEPTH > 8) ? 4 : 3;

  function [8:0] reverse;
    input [8:0] x;
    integer b;
    begin
      for (b = 0; b < 9; b = b + 1)
        reverse[b] = x[8 - b];
    end
  endfunction

  // producer: runs ahead of the lane, limited by queue credits
  reg pend;
  reg active;
  reg [8:0] pos;
  reg p_fwd;
  reg p_dist;
  reg [3:0] p_antenna;

  reg p1_valid;
  reg p1_fwd;
  reg p1_dist;
  reg [3:0] p1_antenna;
  reg [8:0] p1_value;

  reg p2_valid;
  reg p2_fwd;
  reg p2_dist;
  reg [3:0] p2_antenna;
  reg [7:0] p2_third;
  reg [1:0] p2_rem;
  reg [3:0] p2_scale;

  reg p3_valid;
  reg p3_group;
  reg p3_dist;
  reg [1:0] p3_x_local;
  reg [10:0] p3_x_addr;
  reg [1:0] p3_d_local;
  reg [10:0] p3_d_addr;
  reg [3:0] p3_scale;

  reg [QBITS:0] total;
  wire credit = total < QDEPTH;
  wire advance = ~p3_valid | credit;
  wire issue = p3_valid & credit;

  wire [8:0] p0_bin = reverse(pos);
  wire [8:0] p0_tone = p0_bin + 9'd144;

  // third and remainder of a tone or time index
  wire [7:0] p1_third = p1_value / 9'd3;
  wire [1:0] p1_rem = p1_value % 9'd3;

  wire [9:0] grid_base = {p2_antenna[3:1], 6'd0} + {1'b0, p2_antenna[3:1], 5'd0};
  wire [10:0] dist_base = {1'b0, grid_base} + 11'd768;
  wire wrap = p2_rem == 2'd2;
  wire last_third = p2_third == 8'd95;

  always @(posedge clk) begin
    if (rst | flush) begin
      pend <= 1'b0;
      active <= 1'b0;
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
    end else begin
      if (slot_enter)
        pend <= 1'b1;
      else if (pend & ~active & slot_ready)
        pend <= 1'b0;

      if (pend & ~active & slot_ready) begin
        active <= (kind == INV) | (kind == FWD);
        pos <= 9'd0;
        p_fwd <= kind == FWD;
        p_dist <= (kind == INV) & (iter != 2'd0);
        p_antenna <= antenna;
      end else if (active & advance) begin
        pos <= pos + 9'd1;
        if (pos == 9'd511)
          active <= 1'b0;
      end

      if (advance) begin
        p1_valid <= active & (p_fwd | (p0_tone < 9'd288));
        p2_valid <= p1_valid;
        p3_valid <= p2_valid;
      end
    end
  end

  // the reorder buffer of an antenna alternates with its index in the lane
  wire p2_buffer = (LANES == 2) ? p2_antenna[1] : p2_antenna[0];

  always @(posedge clk) begin
    if (advance) begin
      p1_fwd <= p_fwd;
      p1_dist <= p_dist;
      p1_antenna <= p_antenna;
      p1_value <= p_fwd ? p0_bin : p0_tone;

      p2_fwd <= p1_fwd;
      p2_dist <= p1_dist;
      p2_antenna <= p1_antenna;
      p2_third <= p1_third;
      p2_rem <= p1_rem;
      p2_scale <= p1_dist ? scale_data : 4'd0;

      p3_group <= (LANES == 2) ? (LANE == 1) : p2_antenna[0];
      p3_dist <= p2_dist;
      p3_x_local <= p2_rem;
      p3_x_addr <= p2_fwd ? (p2_buffer ? 11'd1707 : 11'd1536) + {3'd0, p2_third} :
                            {1'b0, grid_base} + {3'd0, p2_third};
      p3_d_local <= wrap ? 2'd0 : p2_rem + 2'd1;
      p3_d_addr <= (wrap & last_third) ? dist_base : dist_base + {3'd0, p2_third} + {10'd0, wrap};
      p3_scale <= p2_scale;
    end
  end

  assign scale_addr = p1_value;
  assign rd_group = p3_group;
  assign rd_x_valid = issue;
  assign rd_x_local = p3_x_local;
  assign rd_x_addr = p3_x_addr;
  assign rd_d_valid = issue & p3_dist;
  assign rd_d_local = p3_d_local;
  assign rd_d_addr = p3_d_addr;

  // read data path: command, macro, output register, then decode
  reg [2:0] t_valid;
  reg [2:0] t_dist;
  reg [2:0] t_group;
  reg [5:0] t_x_local;
  reg [5:0] t_d_local;
  reg [11:0] t_scale;
  reg [35:0] t_wb;

  always @(posedge clk) begin
    if (rst | flush)
      t_valid <= 3'd0;
    else
      t_valid <= {t_valid[1:0], issue};
  end

  always @(posedge clk) begin
    t_dist <= {t_dist[1:0], p3_dist};
    t_group <= {t_group[1:0], p3_group};
    t_x_local <= {t_x_local[3:0], p3_x_local};
    t_d_local <= {t_d_local[3:0], p3_d_local};
    t_scale <= {t_scale[7:0], p3_scale};
    t_wb <= {t_wb[23:0], p3_x_local, p3_x_addr[9:0]};
  end

  function [38:0] pick;
    input [233:0] all;
    input group;
    input [1:0] place;
    begin
      case ({group, place})
        3'b001: pick = all[77:39];
        3'b010: pick = all[116:78];
        3'b100: pick = all[155:117];
        3'b101: pick = all[194:156];
        3'b110: pick = all[233:195];
        default: pick = all[38:0];
      endcase
    end
  endfunction

  wire lane_group = (LANES == 2) ? (LANE == 1) : t_group[2];
  wire [38:0] x_word = pick(words, lane_group, t_x_local[5:4]);
  wire [38:0] d_word = pick(words, lane_group, t_d_local[5:4]);

  wire [6:0] x_syndrome;
  wire [6:0] d_syndrome;

  cfr_secded_syn u_syn_x (
    .word(x_word),
    .syndrome(x_syndrome)
  );

  cfr_secded_syn u_syn_d (
    .word(d_word),
    .syndrome(d_syndrome)
  );

  reg s1_valid;
  reg s1_dist;
  reg [31:0] s1_x;
  reg [6:0] s1_x_syndrome;
  reg [31:0] s1_d;
  reg [6:0] s1_d_syndrome;
  reg [3:0] s1_scale;
  reg [11:0] s1_wb;

  always @(posedge clk) begin
    if (rst | flush)
      s1_valid <= 1'b0;
    else
      s1_valid <= t_valid[2];
    s1_dist <= t_dist[2];
    s1_x <= x_word[31:0];
    s1_x_syndrome <= x_syndrome;
    s1_d <= d_word[31:0];
    s1_d_syndrome <= d_syndrome;
    s1_scale <= t_scale[11:8];
    s1_wb <= t_wb[35:24];
  end

  wire [31:0] x_fixed;
  wire [31:0] d_fixed;
  wire x_sec;
  wire x_ded;
  wire d_sec;
  wire d_ded;

  cfr_secded_fix u_fix_x (
    .data(s1_x),
    .syndrome(s1_x_syndrome),
    .fixed(x_fixed),
    .sec(x_sec),
    .ded(x_ded)
  );

  cfr_secded_fix u_fix_d (
    .data(s1_d),
    .syndrome(s1_d_syndrome),
    .fixed(d_fixed),
    .sec(d_sec),
    .ded(d_ded)
  );

  assign sec = {1'b0, s1_valid & x_sec} + {1'b0, s1_valid & s1_dist & d_sec};
  assign ded = {1'b0, s1_valid & x_ded} + {1'b0, s1_valid & s1_dist & d_ded};

  reg s2_valid;
  reg [31:0] s2_x;
  reg [31:0] s2_d;
  reg [3:0] s2_scale;
  reg [11:0] s2_wb;

  always @(posedge clk) begin
    if (rst | flush)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
    s2_x <= x_fixed;
    s2_d <= s1_dist ? d_fixed : 32'd0;
    s2_scale <= s1_scale;
    s2_wb <= s1_wb;
  end

  // X + round3(s * D) as two partial sums, then one add and saturation
  function [39:0] partial;
    input [15:0] x;
    input [15:0] d;
    input [3:0] s;
    reg signed [19:0] xs;
    reg signed [19:0] ds;
    reg signed [19:0] high;
    reg signed [19:0] low;
    reg signed [19:0] wide;
    begin
      xs = {{4{x[15]}}, x};
      ds = {{4{d[15]}}, d};
      wide = s[3] ? (ds <<< 3) : s[2] ? (ds <<< 2) : 20'sd0;
      high = wide + (s[1] ? (ds <<< 1) : 20'sd0);
      low = {xs[16:0], 3'b100} + (s[0] ? ds : 20'sd0);
      partial = {high, low};
    end
  endfunction

  function [15:0] finish;
    input [39:0] p;
    reg signed [20:0] sum;
    reg signed [17:0] y;
    begin
      sum = {p[39], p[39:20]} + {p[19], p[19:0]};
      y = sum[20:3];
      if (y > 18'sd32767)
        finish = 16'h7fff;
      else if (y < -18'sd32768)
        finish = 16'h8000;
      else
        finish = y[15:0];
    end
  endfunction

  reg s3_valid;
  reg [39:0] s3_i;
  reg [39:0] s3_q;
  reg [11:0] s3_wb;

  always @(posedge clk) begin
    if (rst | flush)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
    s3_i <= partial(s2_x[15:0], s2_d[15:0], s2_scale);
    s3_q <= partial(s2_x[31:16], s2_d[31:16], s2_scale);
    s3_wb <= s2_wb;
  end

  // queue between the free-running reads and the held lane
  reg [43:0] queue [0:QDEPTH-1];
  reg [QBITS-1:0] q_write;
  reg [QBITS-1:0] q_read;
  reg [QBITS:0] q_count;

  wire [43:0] head = queue[q_read];
  wire [8:0] c_bin = reverse(feed_index);
  wire [8:0] c_tone = c_bin + 9'd144;
  wire want = feed_valid & ((kind == FWD) | ((kind == INV) & (c_tone < 9'd288)));
  wire pop = want & en;

  always @(posedge clk) begin
    if (s3_valid)
      queue[q_write] <= {s3_wb, finish(s3_q), finish(s3_i)};
  end

  always @(posedge clk) begin
    if (rst | flush) begin
      q_write <= {QBITS{1'b0}};
      q_read <= {QBITS{1'b0}};
      q_count <= {QBITS + 1{1'b0}};
      total <= {QBITS + 1{1'b0}};
    end else begin
      if (s3_valid)
        q_write <= (q_write == QDEPTH - 1) ? {QBITS{1'b0}} : q_write + 1'b1;
      if (pop)
        q_read <= (q_read == QDEPTH - 1) ? {QBITS{1'b0}} : q_read + 1'b1;
      q_count <= q_count + {{QBITS{1'b0}}, s3_valid} - {{QBITS{1'b0}}, pop};
      total <= total + {{QBITS{1'b0}}, issue} - {{QBITS{1'b0}}, pop};
    end
  end

  // lane input and write-back, advanced with the hold
  reg wa_valid;
  reg [1:0] wa_local;
  reg [9:0] wa_addr;
  reg slot_group;

  wire [38:0] wb_word;

  cfr_secded_enc u_enc (
    .data(in_data),
    .word(wb_word)
  );

  always @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      wa_valid <= 1'b0;
      wb_valid <= 1'b0;
    end else if (en) begin
      in_valid <= feed_valid & (kind != 2'd0);
      wa_valid <= want & (kind == INV) & (iter == 2'd1);
      wb_valid <= wa_valid;
    end
  end

  always @(posedge clk) begin
    if (en) begin
      in_data <= want ? head[31:0] : 32'd0;
      in_inverse <= kind != FWD;
      in_clip <= (kind == INV) & (iter != 2'd2);
      wa_local <= head[43:42];
      wa_addr <= head[41:32];
      slot_group <= (LANES == 2) ? (LANE == 1) : antenna[0];
      wb_group <= slot_group;
      wb_local <= wa_local;
      wb_addr <= {1'b0, wa_addr};
      wb_data <= wb_word;
    end
  end

  assign wb_next_valid = en ? wa_valid : wb_valid;
  assign wb_next_group = en ? slot_group : wb_group;
  assign wb_next_local = en ? wa_local : wb_local;

  // checks
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(pop && q_count == 0))
        else $error("lane queue empty when the lane needed a sample");
      assert (!(slot_enter && active))
        else $error("slot entered before the previous slot was read");
    end
  end
endmodule
