module cfr_seq_feed #(
  parameter LANE = 0,
  parameter LANES = 2,
  parameter QDEPTH = 7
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
  output [2:0] rd_x_local,
  output [10:0] rd_x_addr,
  output rd_d_valid,
  output [2:0] rd_d_local,
  output [10:0] rd_d_addr,
  input [233:0] words,
  output reg in_valid,
  output reg [31:0] in_data,
  output reg in_inverse,
  output reg in_clip,
  output reg wb_valid,
  output reg wb_group,
  output reg [1:0] wb_local,
  output [10:0] wb_addr,
  output [31:0] wb_data,
  output wb_next_valid,
  output wb_next_group,
  output [2:0] wb_next_local,
  output [1:0] sec,
  output [1:0] ded
);
  localparam INV = 2'd1;
  localparam FWD = 2'd2;
  localparam QBITS = (QDEPTH > 8) ? 4 : 3;

  function automatic [8:0] reverse;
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
  reg [2:0] p3_x_local;
  reg [10:0] p3_x_addr;
  reg [2:0] p3_d_local;
  reg [10:0] p3_d_addr;
  reg [3:0] p3_scale;

  reg [QBITS:0] total;
  reg credit;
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
      p3_x_local <= 3'b001 << p2_rem;
      p3_x_addr <= p2_fwd ? (p2_buffer ? 11'd1707 : 11'd1536) + {3'd0, p2_third} :
                            {1'b0, grid_base} + {3'd0, p2_third};
      p3_d_local <= wrap ? 3'b001 : 3'b010 << p2_rem;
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
  reg [8:0] t_x_local;
  reg [8:0] t_d_local;
  reg [11:0] t_scale;

  always @(posedge clk) begin
    if (rst | flush)
      t_valid <= 3'd0;
    else
      t_valid <= {t_valid[1:0], issue};
  end

  always @(posedge clk) begin
    t_dist <= {t_dist[1:0], p3_dist};
    t_group <= {t_group[1:0], p3_group};
    t_x_local <= {t_x_local[5:0], p3_x_local};
    t_d_local <= {t_d_local[5:0], p3_d_local};
    t_scale <= {t_scale[7:0], p3_scale};
  end

  // one-hot selects, so that the decoder starts a gate after the registers
  function automatic [38:0] pick;
    input [233:0] all;
    input group;
    input [2:0] place;
    reg [116:0] half;
    begin
      half = group ? all[233:117] : all[116:0];
      pick = ({39{place[0]}} & half[38:0]) | ({39{place[1]}} & half[77:39]) | ({39{place[2]}} & half[116:78]);
    end
  endfunction

  wire lane_group = (LANES == 2) ? (LANE == 1) : t_group[2];
  wire [38:0] x_word = pick(words, lane_group, t_x_local[8:6]);
  wire [38:0] d_word = pick(words, lane_group, t_d_local[8:6]);

  wire [6:0] x_syndrome;
  wire [6:0] d_syndrome;
  wire [31:0] x_fixed;
  wire [31:0] d_fixed;
  wire x_sec;
  wire x_ded;
  wire d_sec;
  wire d_ded;

  cfr_secded_syn u_syn_x (
    .word(x_word),
    .syndrome(x_syndrome)
  );

  cfr_secded_syn u_syn_d (
    .word(d_word),
    .syndrome(d_syndrome)
  );

  cfr_secded_fix u_fix_x (
    .data(x_word[31:0]),
    .syndrome(x_syndrome),
    .fixed(x_fixed),
    .sec(x_sec),
    .ded(x_ded)
  );

  cfr_secded_fix u_fix_d (
    .data(d_word[31:0]),
    .syndrome(d_syndrome),
    .fixed(d_fixed),
    .sec(d_sec),
    .ded(d_ded)
  );

  reg s1_valid;
  reg [31:0] s1_x;
  reg [31:0] s1_d;
  reg [3:0] s1_scale;
  reg [2:0] s1_local;
  reg [1:0] s1_sec;
  reg [1:0] s1_ded;

  always @(posedge clk) begin
    if (rst | flush) begin
      s1_valid <= 1'b0;
      s1_sec <= 2'd0;
      s1_ded <= 2'd0;
    end else begin
      s1_valid <= t_valid[2];
      s1_sec <= {t_valid[2] & t_dist[2] & d_sec, t_valid[2] & x_sec};
      s1_ded <= {t_valid[2] & t_dist[2] & d_ded, t_valid[2] & x_ded};
    end
    s1_x <= x_fixed;
    s1_d <= t_dist[2] ? d_fixed : 32'd0;
    // s is 0 to 8, so bit 3 alone means 8; the selects leave here decoded
    s1_scale <= {t_scale[11], t_scale[11] | t_scale[10], t_scale[9:8]};
    s1_local <= t_x_local[8:6];
  end

  assign sec = s1_sec;
  assign ded = s1_ded;

  // X + round3(s * D) as two partial sums, then one add and saturation
  function automatic [39:0] partial;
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
      wide = s[2] ? (s[3] ? (ds <<< 3) : (ds <<< 2)) : 20'sd0;
      high = wide + (s[1] ? (ds <<< 1) : 20'sd0);
      low = {xs[16:0], 3'b100} + (s[0] ? ds : 20'sd0);
      partial = {high, low};
    end
  endfunction

  function automatic [15:0] finish;
    input [39:0] p;
    reg [20:0] sum;
    begin
      sum = {p[39], p[39:20]} + {p[19], p[19:0]};
      // bits 20:18 all equal the sign of bits 17:3 when they fit in 16 bits
      if (sum[20:18] == 3'b000 || sum[20:18] == 3'b111)
        finish = sum[18:3];
      else
        finish = sum[20] ? 16'h8000 : 16'h7fff;
    end
  endfunction

  reg s3_valid;
  reg [39:0] s3_i;
  reg [39:0] s3_q;
  reg [2:0] s3_local;

  always @(posedge clk) begin
    if (rst | flush)
      s3_valid <= 1'b0;
    else
      s3_valid <= s1_valid;
    s3_i <= partial(s1_x[15:0], s1_d[15:0], s1_scale);
    s3_q <= partial(s1_x[31:16], s1_d[31:16], s1_scale);
    s3_local <= s1_local;
  end

  // queue between the free-running reads and the held lane
  reg [34:0] queue [0:QDEPTH-1];
  reg [QBITS-1:0] q_write;
  reg [QBITS-1:0] q_read;
  reg [QBITS:0] q_count;

  wire [34:0] head = queue[q_read];
  wire [1:0] head_local = {head[34], head[33]};
  wire [8:0] c_bin = reverse(feed_index);
  wire [8:0] c_tone = c_bin + 9'd144;
  wire want = feed_valid & ((kind == FWD) | ((kind == INV) & (c_tone < 9'd288)));
  wire pop = want & en;
  wire write_back = (kind == INV) & (iter == 2'd1);
  wire [QBITS:0] total_next = total + {{QBITS{1'b0}}, issue} - {{QBITS{1'b0}}, pop};

  always @(posedge clk) begin
    if (s3_valid)
      queue[q_write] <= {s3_local, finish(s3_q), finish(s3_i)};
  end

  always @(posedge clk) begin
    if (rst | flush) begin
      q_write <= {QBITS{1'b0}};
      q_read <= {QBITS{1'b0}};
      q_count <= {QBITS + 1{1'b0}};
      total <= {QBITS + 1{1'b0}};
      credit <= 1'b1;
    end else begin
      if (s3_valid)
        q_write <= (q_write == QDEPTH - 1) ? {QBITS{1'b0}} : q_write + 1'b1;
      if (pop)
        q_read <= (q_read == QDEPTH - 1) ? {QBITS{1'b0}} : q_read + 1'b1;
      q_count <= q_count + {{QBITS{1'b0}}, s3_valid} - {{QBITS{1'b0}}, pop};
      total <= total_next;
      credit <= total_next < QDEPTH;
    end
  end

  // lane input, and the write-back of X', advanced with the hold
  reg [6:0] wb_third;
  reg [2:0] wb_antenna;
  wire [6:0] c_third = c_tone / 9'd3;
  wire [9:0] wb_base = {wb_antenna, 6'd0} + {1'b0, wb_antenna, 5'd0};

  always @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      wb_valid <= 1'b0;
    end else if (en) begin
      in_valid <= feed_valid & (kind != 2'd0);
      wb_valid <= want & write_back;
    end
  end

  always @(posedge clk) begin
    if (en) begin
      in_data <= want ? head[31:0] : 32'd0;
      in_inverse <= kind != FWD;
      in_clip <= (kind == INV) & (iter != 2'd2);
      wb_group <= (LANES == 2) ? (LANE == 1) : antenna[0];
      wb_local <= head_local;
      wb_third <= c_third;
      wb_antenna <= antenna[3:1];
    end
  end

  assign wb_addr = {1'b0, wb_base + {3'd0, wb_third}};
  assign wb_data = in_data;

  // a write-back in the next cycle, known before its tone is
  assign wb_next_valid = en ? feed_valid & write_back : wb_valid;
  assign wb_next_group = en ? ((LANES == 2) ? (LANE == 1) : antenna[0]) : wb_group;
  assign wb_next_local = en ? head[34:32] : (3'b001 << wb_local);

  // checks
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(pop && q_count == 0))
        else $error("lane queue empty when the lane needed a sample");
      assert (!(slot_enter && active))
        else $error("slot entered before the previous slot was read");
      assert (!(pop && write_back && head_local != c_tone % 9'd3))
        else $error("write-back macro differs from the read");
    end
  end
endmodule
