module cfr_seq_input (
  input clk,
  input rst,
  input core_reset,
  input clear_core_reset,
  input resume_grid,
  input enable,
  input [63:0] grid_tdata,
  input grid_tvalid,
  input grid_tlast,
  output reg grid_tready,
  input symbol_start,
  input grid_release,
  input abort_done,
  output reg [4:0] loaded,
  output reg pending,
  output frame_error,
  output abort_req,
  output reg [1:0] e_valid,
  output reg e_group,
  output reg [1:0] e_local0,
  output reg [1:0] e_local1,
  output reg [10:0] e_addr0,
  output reg [10:0] e_addr1,
  output reg [31:0] e_data0,
  output reg [31:0] e_data1,
  input [1:0] e_go,
  output first_beat,
  output dropped,
  output reg framing,
  output reg discarded
);
  // accepted beat
  reg i0_valid;
  reg i0_last;
  reg [63:0] i0_data;

  // position of the next beat within the symbol
  reg [3:0] antenna;
  reg [7:0] beat;
  reg [6:0] third;
  reg [1:0] phase;

  reg discard;
  reg in_packet;
  reg grid_busy;
  reg loading;
  reg running;
  reg e_antenna_done;

  wire first = (antenna == 4'd0) && (beat == 8'd0);
  wire symbol_last = (antenna == 4'd15) && (beat == 8'd143);

  assign frame_error = i0_valid & ~discard & (i0_last != symbol_last);
  assign abort_req = frame_error & (running | (symbol_start & loading));

  // the two tones of a beat go to different macros and are written apart
  wire [1:0] e_left = e_valid & ~e_go;
  wire e_free = e_left == 2'b00;
  wire e_finish = (e_valid != 2'b00) & e_free;

  wire i0_drop = i0_valid & (discard | frame_error);
  wire i0_move = i0_valid & ~discard & ~frame_error & e_free;
  wire i0_done = i0_drop | i0_move;

  wire accept = grid_tvalid & grid_tready;

  assign first_beat = accept & ~in_packet & ~discard;
  assign dropped = frame_error & ~abort_req;

  // tone 2t of the beat and tone 2t + 1
  wire [9:0] base = {antenna[3:1], 6'd0} + {1'b0, antenna[3:1], 5'd0};
  wire [1:0] phase1 = (phase == 2'd2) ? 2'd0 : phase + 2'd1;
  wire [6:0] third1 = third + {6'd0, phase == 2'd2};

  // a ready cycle always finds the accepted slot free or emptying, so the
  // data register loads on ready alone and grid_tvalid stays off its enable
  always @(posedge clk) begin
    if (grid_tready)
      i0_data <= grid_tdata;
    if (grid_tready)
      i0_last <= grid_tlast;
    if (i0_move) begin
      e_group <= antenna[0];
      e_local0 <= phase;
      e_local1 <= phase1;
      e_addr0 <= {1'b0, base + {3'd0, third}};
      e_addr1 <= {1'b0, base + {3'd0, third1}};
      e_data0 <= i0_data[31:0];
      e_data1 <= i0_data[63:32];
      e_antenna_done <= beat == 8'd143;
    end
  end

  // stream state
  wire discard_next = clear_core_reset & core_reset ? resume_grid :
                      frame_error ? 1'b1 :
                      (i0_valid & discard & i0_last) ? 1'b0 : discard;
  wire in_packet_next = accept ? ~grid_tlast : in_packet;
  wire i0_next = accept | (i0_valid & ~i0_done);
  wire e_next = (~e_free & ~frame_error) | i0_move;
  wire release_grid = grid_release | abort_done | dropped;
  wire busy_next = (grid_busy | (i0_move & first)) & ~release_grid;

  always @(posedge clk) begin
    if (rst) begin
      grid_tready <= 1'b0;
      i0_valid <= 1'b0;
      e_valid <= 2'b00;
      discard <= 1'b0;
      in_packet <= 1'b0;
      antenna <= 4'd0;
      beat <= 8'd0;
      third <= 7'd0;
      phase <= 2'd0;
      grid_busy <= 1'b0;
      pending <= 1'b0;
      loading <= 1'b0;
      running <= 1'b0;
      loaded <= 5'd0;
      framing <= 1'b0;
      discarded <= 1'b0;
    end else begin
      // a tlast beat is followed by one idle cycle, so that the next
      // packet is gated by the state that its predecessor leaves
      grid_tready <= ~core_reset & ~(accept & grid_tlast) & ~(i0_next & e_next) &
                     (discard_next | in_packet_next | (enable & ~busy_next));
      i0_valid <= i0_next;
      e_valid <= frame_error ? 2'b00 : i0_move ? 2'b11 : e_left;
      discard <= discard_next;
      in_packet <= clear_core_reset & core_reset ? 1'b0 : in_packet_next;
      grid_busy <= busy_next;
      framing <= frame_error;
      discarded <= i0_valid & discard;

      if (frame_error) begin
        antenna <= 4'd0;
        beat <= 8'd0;
        third <= 7'd0;
        phase <= 2'd0;
      end else if (i0_move) begin
        if (beat == 8'd143) begin
          antenna <= antenna + 4'd1;
          beat <= 8'd0;
          third <= 7'd0;
          phase <= 2'd0;
        end else begin
          beat <= beat + 8'd1;
          third <= third + {6'd0, phase != 2'd0};
          phase <= (phase == 2'd0) ? 2'd2 : phase - 2'd1;
        end
      end

      if (frame_error)
        pending <= 1'b0;
      else if (i0_move & first)
        pending <= 1'b1;
      else if (symbol_start)
        pending <= 1'b0;

      if (frame_error)
        loading <= 1'b0;
      else if (i0_move & first)
        loading <= 1'b1;
      else if (i0_move & symbol_last)
        loading <= 1'b0;

      if (frame_error | (i0_move & symbol_last))
        running <= 1'b0;
      else if (symbol_start & loading)
        running <= 1'b1;

      if (frame_error | grid_release | abort_done)
        loaded <= 5'd0;
      else if (e_finish & e_antenna_done)
        loaded <= loaded + 5'd1;
    end
  end
endmodule
