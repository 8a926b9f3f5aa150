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
  output reg [38:0] res_word,
  output res_next_valid,
  output res_next_group,
  output [1:0] res_next_local,
  output reg dist_push,
  output reg dist_group,
  output reg [1:0] dist_local,
  output reg [10:0] dist_addr,
  output reg [38:0] dist_word,
  output dist_next_valid,
  output dist_next_group,
  output [1:0] dist_next_local,
  output reg da_valid,
  output reg [31:0] da_data,
  output reg [8:0] da_tone,
  output reg [3:0] da_antenna,
  output reg da_iter,
  output reg window,
  output reg [3:0] window_antenna,
  output reg fin_valid,
  output reg [8:0] fin_index,
  output reg [31:0] fin_data,
  output reg [3:0] fin_antenna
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
  wire [6:0] o_head = (oq_count != 2'd0) ? oq0 : 7'd0;
  wire [6:0] o_rec = (out_index == 9'd0) ? o_head : o_cur;

  wire r_push = rec_push & push_res[2];
  wire r_take = en & res_valid & (res_index == 9'd0);
  wire r_pop = r_take & (rq_count != 2'd0);
  wire [2:0] r_head = (rq_count != 2'd0) ? rq0 : 3'd0;
  wire [2:0] r_rec = (res_index == 9'd0) ? r_head : r_cur;

  always @(posedge clk) begin
    if (o_pop)
      oq0 <= (rec_push && oq_count == 2'd1) ? o_new : oq1;
    else if (rec_push && oq_count == 2'd0)
      oq0 <= o_new;
    if (rec_push && (o_pop ? oq_count == 2'd2 : oq_count == 2'd1))
      oq1 <= o_new;

    if (r_pop)
      rq0 <= (r_push && rq_count == 2'd1) ? push_res : rq1;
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
  reg [6:0] third;
  reg [1:0] place;
  wire [9:0] grid_base = {o_rec[3:1], 6'd0} + {1'b0, o_rec[3:1], 5'd0};
  reg [10:0] da_base;
  reg da_group;

  always @(posedge clk) begin
    if (dist_take) begin
      da_data <= out_data;
      da_tone <= out_index + 9'd144;
      da_antenna <= o_rec[3:0];
      da_iter <= o_rec[4];
      da_group <= o_rec[0];
      da_base <= {1'b0, grid_base} + 11'd768;
      if (out_index == 9'd0) begin
        third <= 7'd48;
        place <= 2'd1;
      end else if (out_index == 9'd368) begin
        third <= 7'd0;
        place <= 2'd1;
      end else if (place == 2'd2) begin
        third <= (third == 7'd95) ? 7'd0 : third + 7'd1;
        place <= 2'd0;
      end else begin
        place <= place + 2'd1;
      end
    end
    if (en) begin
      window_antenna <= o_rec[3:0];
      dist_group <= da_group;
      dist_local <= place;
      dist_addr <= da_base + {4'd0, third};
    end
  end

  wire [38:0] dist_encoded;
  wire [38:0] res_encoded;

  cfr_secded_enc u_enc_dist (
    .data(da_data),
    .word(dist_encoded)
  );

  // residual: time index n at word 1536 + 171 b + n / 3
  reg ra_valid;
  reg [31:0] ra_data;
  reg ra_group;
  reg [1:0] ra_place;
  reg [10:0] ra_addr;
  wire res_take = en & res_valid & r_rec[2];

  always @(posedge clk) begin
    if (res_take) begin
      ra_data <= res_data;
      ra_group <= r_rec[1];
      if (res_index == 9'd0) begin
        ra_place <= 2'd0;
        ra_addr <= r_rec[0] ? 11'd1707 : 11'd1536;
      end else begin
        ra_place <= (ra_place == 2'd2) ? 2'd0 : ra_place + 2'd1;
        ra_addr <= ra_addr + {10'd0, ra_place == 2'd2};
      end
    end
    if (en) begin
      res_group <= ra_group;
      res_local <= ra_place;
      res_addr <= ra_addr;
    end
  end

  cfr_secded_enc u_enc_res (
    .data(ra_data),
    .word(res_encoded)
  );

  always @(posedge clk) begin
    if (en) begin
      dist_word <= dist_encoded;
      res_word <= res_encoded;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      da_valid <= 1'b0;
      ra_valid <= 1'b0;
      dist_push <= 1'b0;
      res_push <= 1'b0;
      window <= 1'b0;
      fin_valid <= 1'b0;
    end else begin
      window <= o_take & (o_head[6:5] == DIST);
      if (en) begin
        da_valid <= dist_take;
        ra_valid <= res_take;
        dist_push <= da_valid;
        res_push <= ra_valid;
        fin_valid <= out_valid & (o_rec[6:5] == OUT);
      end
    end
  end

  always @(posedge clk) begin
    if (en) begin
      fin_index <= out_index;
      fin_data <= out_data;
      fin_antenna <= o_rec[3:0];
    end
  end

  assign dist_next_valid = en ? da_valid : dist_push;
  assign dist_next_group = en ? da_group : dist_group;
  assign dist_next_local = en ? place : dist_local;
  assign res_next_valid = en ? ra_valid : res_push;
  assign res_next_group = en ? ra_group : res_group;
  assign res_next_local = en ? ra_place : res_local;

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
