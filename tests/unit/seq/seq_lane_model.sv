// Test fixture standing in for cfr_lane. It keeps the engine's frame timing
// (sample n of a frame leaves as sample n - 1 of the next frame enters, and
// sample 0 with the frame's own last sample) but passes data through: output
// n of a frame is its n-th input. A clipped frame also gives a residual
// res(n) = (Q + 3, I - 5) of its output, clip_delay cycles later.
module seq_lane_model #(
  parameter int ID = 0
) (
  input clk,
  input rst,
  input en,
  input in_valid,
  input [31:0] in_data,
  input in_inverse,
  input in_clip,
  output reg out_valid,
  output reg [8:0] out_index,
  output reg out_inverse,
  output reg out_clip,
  output reg [31:0] out_data,
  output reg res_valid,
  output reg [8:0] res_index,
  output reg [31:0] res_data
);
  int engine_delay = 19;
  int clip_delay = 21;

  typedef struct {
    longint t;
    logic [8:0] index;
    logic inverse;
    logic clip;
    logic [31:0] data;
  } item_t;

  item_t out_q[$];
  item_t res_q[$];
  logic [31:0] frame_data [0:1][0:511];
  logic frame_inverse [0:1];
  logic frame_clip [0:1];
  int pos;
  int frame;
  longint tick;

  initial begin
    void'($value$plusargs("engine_delay=%d", engine_delay));
    void'($value$plusargs("clip_delay=%d", clip_delay));
    // lane 1 can be given its own depth, to see the lanes' streams collide
    if (ID == 1)
      void'($value$plusargs("engine_delay1=%d", engine_delay));
  end

  function automatic logic [31:0] residual(logic [31:0] x);
    return {x[31:16] + 16'd3, x[15:0] - 16'd5};
  endfunction

  task automatic emit(int f, int n);
    item_t it;
    it.t = tick + engine_delay;
    it.index = n[8:0];
    if (f < 0) begin
      it.inverse = 1'b1;
      it.clip = 1'b0;
      it.data = 32'd0;
    end else begin
      it.inverse = frame_inverse[f % 2];
      it.clip = frame_clip[f % 2];
      it.data = frame_data[f % 2][n];
    end
    out_q.push_back(it);
    if (it.clip) begin
      item_t r = it;
      r.t = it.t + clip_delay;
      r.data = residual(it.data);
      res_q.push_back(r);
    end
  endtask

  always @(posedge clk) begin
    if (rst) begin
      pos = 0;
      frame = 0;
      tick = 0;
      out_q.delete();
      res_q.delete();
      out_valid <= 1'b0;
      res_valid <= 1'b0;
    end else if (en) begin
      tick = tick + 1;
      if (in_valid) begin
        frame_data[frame % 2][pos] = in_data;
        if (pos == 0) begin
          frame_inverse[frame % 2] = in_inverse;
          frame_clip[frame % 2] = in_clip;
        end else if (in_inverse != frame_inverse[frame % 2] || in_clip != frame_clip[frame % 2]) begin
          $error("lane flags changed inside a frame");
        end
        if (pos == 511)
          emit(frame, 0);
        else
          emit(frame - 1, pos + 1);
        pos = pos + 1;
        if (pos == 512) begin
          pos = 0;
          frame = frame + 1;
        end
      end
      out_valid <= 1'b0;
      if (out_q.size() != 0 && out_q[0].t == tick) begin
        out_valid <= 1'b1;
        out_index <= out_q[0].index;
        out_inverse <= out_q[0].inverse;
        out_clip <= out_q[0].clip;
        out_data <= out_q[0].data;
        void'(out_q.pop_front());
      end
      res_valid <= 1'b0;
      if (res_q.size() != 0 && res_q[0].t == tick) begin
        res_valid <= 1'b1;
        res_index <= res_q[0].index;
        res_data <= res_q[0].data;
        void'(res_q.pop_front());
      end
    end
  end
endmodule
