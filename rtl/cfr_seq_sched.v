module cfr_seq_sched #(
  parameter LANES = 2
) (
  input clk,
  input rst,
  input en,
  input enable,
  input coef_ready,
  input budget_done,
  input [15:0] reg_clip_level,
  input [3:0] reg_gain,
  input pending,
  input [4:0] loaded,
  input frame_error,
  input abort_req,
  output reg [15:0] clip_level,
  output reg [3:0] gain,
  output reg symbol_start,
  output reg iter_start,
  output reg grid_release,
  output reg abort_done,
  output reg final_done,
  output wait_next,
  output running,
  output reg [1:0] iter,
  output reg slot_enter,
  output slot_ready,
  output feed_valid,
  output [8:0] feed_index,
  output reg rec_push,
  output reg [2*LANES-1:0] kind,
  output reg [4*LANES-1:0] antenna
);
  localparam N = 16 / LANES;
  localparam ITER_SLOTS = 2 * N + 3;
  localparam FINAL_SLOTS = N + 1;

  localparam IDLE = 2'd0;
  localparam RUN = 2'd1;
  localparam BUDGET = 2'd2;

  localparam NONE = 2'd0;
  localparam INV = 2'd1;
  localparam FWD = 2'd2;
  localparam ZERO = 2'd3;

  // slot table: kind in 5:4, antenna index within the lane in 3:0
  function automatic [5:0] entry;
    input [1:0] pass;
    input [5:0] slot;
    input lane;
    reg [6:0] u;
    begin
      u = {1'b0, slot} - ((LANES == 2 && pass != 2'd2) ? {6'd0, lane} : 7'd0);
      entry = {NONE, 4'd0};
      if (pass == 2'd2) begin
        if (u < N)
          entry = {INV, u[3:0]};
        else if (u == N)
          entry = {ZERO, 4'd0};
      end else if (!u[6]) begin
        if (u == 7'd0)
          entry = {INV, 4'd0};
        else if (u[0] && u <= 2 * N - 3)
          entry = {INV, u[4:1] + 4'd1};
        else if (!u[0] && u >= 2 && u <= 2 * N - 2)
          entry = {FWD, u[4:1] - 4'd1};
        else if (u == 2 * N - 1)
          entry = {ZERO, 4'd0};
        else if (u == 2 * N)
          entry = {FWD, N[3:0] - 4'd1};
        else if (u == 2 * N + 1)
          entry = {ZERO, 4'd0};
      end
    end
  endfunction

  function automatic [3:0] overall;
    input [3:0] index;
    input lane;
    begin
      overall = (LANES == 2) ? {index[2:0], lane} : index;
    end
  endfunction

  reg [1:0] state;
  reg [5:0] slot;
  reg reading;
  reg [8:0] count;
  reg budget_seen;
  reg abort_pending;

  wire [5:0] slots = (iter == 2'd2) ? FINAL_SLOTS[5:0] : ITER_SLOTS[5:0];
  wire slot_end = (state == RUN) & reading & (count == 9'd511);
  wire last_slot = slot + 6'd1 == slots;
  wire at_start = (state == RUN) & ~reading & (count == 9'd0);

  // next slot and its readiness in the first iteration
  reg [2*LANES-1:0] kind_next;
  reg [4*LANES-1:0] antenna_next;
  reg ready_next;
  reg ready_now;
  reg [5:0] e;
  integer l;

  always @* begin
    ready_next = 1'b1;
    ready_now = 1'b1;
    for (l = 0; l < LANES; l = l + 1) begin
      e = entry(iter, slot + 6'd1, l[0]);
      kind_next[2 * l +: 2] = e[5:4];
      antenna_next[4 * l +: 4] = overall(e[3:0], l[0]);
      if (iter == 2'd0 && e[5:4] == INV && {1'b0, antenna_next[4 * l +: 4]} >= loaded)
        ready_next = 1'b0;
      if (iter == 2'd0 && kind[2 * l +: 2] == INV && {1'b0, antenna[4 * l +: 4]} >= loaded)
        ready_now = 1'b0;
    end
  end

  assign slot_ready = ready_now;
  assign running = state != IDLE;
  assign feed_valid = (state == RUN) & reading;
  assign feed_index = count;

  // lanes wait at the boundary of a slot whose antennas are still loading
  assign wait_next = (state == RUN) & (iter == 2'd0) & ~abort_pending &
                     ((en & slot_end & ~last_slot & ~ready_next) | (~en & at_start & ~ready_now));

  wire start = (state == IDLE) & en & pending & (loaded != 5'd0) & enable & coef_ready & ~frame_error;
  wire abort = at_start & (iter == 2'd0) & abort_pending;

  // first slot of a pass
  reg [2*LANES-1:0] kind_first;
  reg [4*LANES-1:0] antenna_first;
  reg [1:0] pass_first;
  reg [5:0] f;

  always @* begin
    pass_first = (state == IDLE) ? 2'd0 : iter + 2'd1;
    for (l = 0; l < LANES; l = l + 1) begin
      f = entry(pass_first, 6'd0, l[0]);
      kind_first[2 * l +: 2] = f[5:4];
      antenna_first[4 * l +: 4] = overall(f[3:0], l[0]);
    end
  end

  // sampled a cycle after the start; the lanes see no sample before the gap ends
  always @(posedge clk) begin
    if (symbol_start) begin
      clip_level <= reg_clip_level;
      gain <= reg_gain;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      iter <= 2'd0;
      slot <= 6'd0;
      reading <= 1'b0;
      count <= 9'd0;
      budget_seen <= 1'b0;
      abort_pending <= 1'b0;
      kind <= {2 * LANES{1'b0}};
      antenna <= {4 * LANES{1'b0}};
      symbol_start <= 1'b0;
      iter_start <= 1'b0;
      grid_release <= 1'b0;
      abort_done <= 1'b0;
      final_done <= 1'b0;
      slot_enter <= 1'b0;
      rec_push <= 1'b0;
    end else begin
      symbol_start <= start;
      iter_start <= start | (en & (state == BUDGET) & budget_seen & (iter == 2'd0));
      grid_release <= 1'b0;
      abort_done <= abort;
      final_done <= 1'b0;
      slot_enter <= 1'b0;
      rec_push <= en & (state == RUN) & ~reading & (count == 9'd15);

      // the budget unit may finish before the last slot of the pass ends
      if (budget_done)
        budget_seen <= 1'b1;
      else if (slot_enter & (slot == 6'd0))
        budget_seen <= 1'b0;

      if (abort_req)
        abort_pending <= 1'b1;
      else if (abort | (state == IDLE))
        abort_pending <= 1'b0;

      if (abort) begin
        state <= IDLE;
        kind <= {2 * LANES{1'b0}};
      end else if (en) begin
        case (state)
          IDLE: begin
            if (start) begin
              state <= RUN;
              iter <= 2'd0;
              slot <= 6'd0;
              reading <= 1'b0;
              count <= 9'd0;
              kind <= kind_first;
              antenna <= antenna_first;
              slot_enter <= 1'b1;
            end
          end
          RUN: begin
            if (~reading) begin
              if (count == 9'd15) begin
                reading <= 1'b1;
                count <= 9'd0;
              end else if (count != 9'd0 || ready_now) begin
                count <= count + 9'd1;
              end
            end else if (count != 9'd511) begin
              count <= count + 9'd1;
            end else if (last_slot) begin
              state <= (iter == 2'd2) ? IDLE : BUDGET;
              final_done <= iter == 2'd2;
              kind <= {2 * LANES{1'b0}};
            end else begin
              slot <= slot + 6'd1;
              reading <= 1'b0;
              count <= 9'd0;
              kind <= kind_next;
              antenna <= antenna_next;
              slot_enter <= 1'b1;
              grid_release <= (iter == 2'd2) & (slot + 6'd1 == N);
            end
          end
          BUDGET: begin
            if (budget_seen) begin
              state <= RUN;
              iter <= iter + 2'd1;
              slot <= 6'd0;
              reading <= 1'b0;
              count <= 9'd0;
              kind <= kind_first;
              antenna <= antenna_first;
              slot_enter <= 1'b1;
            end
          end
          default: state <= IDLE;
        endcase
      end
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      assert (!(en && at_start && !ready_now && !abort_pending))
        else $error("slot started before its antennas were loaded");
    end
  end
endmodule
