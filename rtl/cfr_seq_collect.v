module cfr_seq_collect #(
  parameter LANES = 2
) (
  input clk,
  input rst,
  input en,
  input abort,
  input rec_push,
  input [1:0] rec_kind,
  input [1:0] rec_iter,
  input [3:0] rec_antenna,
  input out_valid,
  input [8:0] out_index,
  input out_inverse,
  input out_clip,
  input [31:0] out_data,
  input res_valid,
  input [8:0] res_index,
  input [31:0] res_data,
  output reg res_push,
  output reg res_group,
  output reg [1:0] res_local,
  output reg [10:0] res_addr,
  output reg [31:0] res_word,
  output [1:0] res_next_group,
  output [2:0] res_next_local,
  output reg dist_push,
  output reg dist_group,
  output reg [1:0] dist_local,
  output reg [10:0] dist_addr,
  output reg [31:0] dist_word,
  output [1:0] dist_next_group,
  output [2:0] dist_next_local,
  output reg [8:0] dist_tone,
  output reg [3:0] dist_antenna,
  output reg dist_iter,
  output reg window,
  output reg [3:0] window_antenna,
  output fin_valid,
  output [3:0] fin_antenna
);
  localparam INV = 2'd1;
  localparam FWD = 2'd2;

  // what the lane's output of a frame is for
  localparam DROP = 2'd0;
  localparam CLIP = 2'd1;
  localparam DIST = 2'd2;
  localparam OUT = 2'd3;

  wire [1:0] push_use = (rec_kind == FWD) ? DIST :
                        (rec_kind == INV) ? ((rec_iter == 2'd2) ? OUT : CLIP) : DROP;
  // residual record: valid, group, buffer
  wire [2:0] push_res = {rec_kind == INV && rec_iter != 2'd2,
                         rec_antenna[0],
                         (LANES == 2) ? rec_antenna[1] : rec_antenna[0]};

  // frame records, oldest first
  reg [6:0] oq0;
  reg [6:0] oq1;
  reg [1:0] oq_count;
  reg [6:0] o_cur;
  reg [2:0] rq0;
  reg [2:0] rq1;
  reg [1:0] rq_count;
  reg [2:0] r_cur;

  wire [6:0] o_new = {push_use, rec_iter[0], rec_antenna};
  wire o_take = en & out_valid & (out_index == 9'd0);
  wire o_pop = o_take & (oq_count != 2'd0);
  wire [6:0] o_head = oq0;
  wire [6:0] o_rec = (out_index == 9'd0) ? o_head : o_cur;

  wire r_push = rec_push & push_res[2];
  wire r_take = en & res_valid & (res_index == 9'd0);
  wire r_pop = r_take & (rq_count != 2'd0);
  wire [2:0] r_head = rq0;
  wire [2:0] r_rec = (res_index == 9'd0) ? r_head : r_cur;

  // an empty queue shows a DROP record at its head
  always @(posedge clk) begin
    if (rst | abort)
      oq0 <= 7'd0;
    else if (o_pop)
      oq0 <= (oq_count == 2'd2) ? oq1 : rec_push ? o_new : 7'd0;
    else if (rec_push && oq_count == 2'd0)
      oq0 <= o_new;
    if (rec_push && (o_pop ? oq_count == 2'd2 : oq_count == 2'd1))
      oq1 <= o_new;

    if (rst | abort)
      rq0 <= 3'd0;
    else if (r_pop)
      rq0 <= (rq_count == 2'd2) ? rq1 : r_push ? push_res : 3'd0;
    else if (r_push && rq_count == 2'd0)
      rq0 <= push_res;
    if (r_push && (r_pop ? rq_count == 2'd2 : rq_count == 2'd1))
      rq1 <= push_res;
  end

  always @(posedge clk) begin
    if (rst | abort) begin
      oq_count <= 2'd0;
      rq_count <= 2'd0;
      o_cur <= 7'd0;
      r_cur <= 3'd0;
    end else begin
      oq_count <= oq_count + {1'b0, rec_push} - {1'b0, o_pop};
      rq_count <= rq_count + {1'b0, r_push} - {1'b0, r_pop};
      if (o_take)
        o_cur <= o_head;
      if (r_take)
        r_cur <= r_head;
    end
  end

  // distortion: in-band bins in natural order, tone k at word (k + 1) / 3 mod 96
  wire in_band = (out_index < 9'd144) | (out_index >= 9'd368);
  wire dist_take = en & out_valid & (o_rec[6:5] == DIST) & in_band;
  // word of tone 0 in the distortion grid of an antenna, 768 + 96 * (antenna / 2)
  function automatic [10:0] dist_base;
    input [2:0] local_antenna;
    begin
      dist_base = 11'd768 + {1'b0, local_antenna, 7'd0} - {3'b000, local_antenna, 5'd0};
    end
  endfunction

  reg [10:0] cur_base;
  reg [6:0] third;
  wire wrap = dist_local == 2'd2;

  always @(posedge clk) begin
    if (o_take)
      cur_base <= dist_base(o_head[3:1]);
    // the data follow every sample and count only with dist_push
    if (en) begin
      dist_word <= out_data;
      dist_tone <= out_index + 9'd144;
      dist_antenna <= o_rec[3:0];
      dist_iter <= o_rec[4];
    end
    if (dist_take) begin
      dist_group <= o_rec[0];
      if (out_index == 9'd0) begin
        third <= 7'd48;
        dist_local <= 2'd1;
        dist_addr <= dist_base(o_head[3:1]) + 11'd48;
      end else if (out_index == 9'd368) begin
        third <= 7'd0;
        dist_local <= 2'd1;
        dist_addr <= cur_base;
      end else begin
        third <= (wrap & (third == 7'd95)) ? 7'd0 : third + {6'd0, wrap};
        dist_local <= wrap ? 2'd0 : dist_local + 2'd1;
        dist_addr <= (wrap & (third == 7'd95)) ? cur_base : dist_addr + {10'd0, wrap};
      end
    end
  end

  // residual: time index n at word 1536 + 171 b + n / 3
  wire res_take = en & res_valid & r_rec[2];

  always @(posedge clk) begin
    if (en)
      res_word <= res_data;
    if (res_take) begin
      res_group <= r_rec[1];
      if (res_index == 9'd0) begin
        res_local <= 2'd0;
        res_addr <= r_rec[0] ? 11'd1707 : 11'd1536;
      end else begin
        res_local <= (res_local == 2'd2) ? 2'd0 : res_local + 2'd1;
        res_addr <= res_addr + {10'd0, res_local == 2'd2};
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      dist_push <= 1'b0;
      res_push <= 1'b0;
      window <= 1'b0;
    end else begin
      window <= o_take & (o_head[6:5] == DIST);
      if (en) begin
        dist_push <= dist_take;
        res_push <= res_take;
      end
    end
    if (en)
      window_antenna <= o_rec[3:0];
  end

  assign fin_valid = out_valid & (o_rec[6:5] == OUT);
  assign fin_antenna = o_rec[3:0];

  // macro of the write that the lane's present output makes in the next cycle
  wire [2:0] res_step = (res_local == 2'd0) ? 3'b010 : (res_local == 2'd1) ? 3'b100 : 3'b001;
  wire [2:0] dist_step = (dist_local == 2'd0) ? 3'b010 : (dist_local == 2'd1) ? 3'b100 : 3'b001;
  wire [2:0] res_target = (res_index == 9'd0) ? 3'b001 : res_step;
  wire [2:0] dist_target = ((out_index == 9'd0) | (out_index == 9'd368)) ? 3'b010 : dist_step;
  wire res_coming = res_valid & r_rec[2];
  wire dist_coming = out_valid & (o_rec[6:5] == DIST) & in_band;

  assign res_next_local = en ? (res_coming ? res_target : 3'b000) :
                               (res_push ? (3'b001 << res_local) : 3'b000);
  assign dist_next_local = en ? (dist_coming ? dist_target : 3'b000) :
                                (dist_push ? (3'b001 << dist_local) : 3'b000);
  assign res_next_group = en ? (r_rec[1] ? 2'b10 : 2'b01) : (res_group ? 2'b10 : 2'b01);
  assign dist_next_group = en ? (o_rec[0] ? 2'b10 : 2'b01) : (dist_group ? 2'b10 : 2'b01);

  // checks
  reg [8:0] o_last;
  reg [8:0] r_last;

  always @(posedge clk) begin
    if (rst) begin
      o_last <= 9'd511;
      r_last <= 9'd511;
    end else begin
      if (en & out_valid)
        o_last <= out_index;
      if (en & res_valid)
        r_last <= res_index;
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      assert (!(rec_push && oq_count == 2'd2 && !o_pop))
        else $error("frame record queue overflow");
      assert (!(r_push && rq_count == 2'd2 && !r_pop))
        else $error("residual record queue overflow");
      assert (!(en && out_valid && o_rec[6:5] == DIST && out_inverse))
        else $error("inverse output where a forward frame was expected");
      assert (!(en && out_valid && o_rec[6:5] == OUT && (!out_inverse || out_clip)))
        else $error("unexpected frame at the output of the final pass");
      assert (!(en && out_valid && o_rec[6:5] != DROP && out_index != o_last + 9'd1))
        else $error("lane output out of order");
      assert (!(en && res_valid && r_rec[2] && res_index != r_last + 9'd1))
        else $error("residual out of order");
    end
  end
endmodule
