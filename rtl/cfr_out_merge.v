module cfr_out_merge #(
  parameter LANES = 2
) (
  input clk,
  input rst,
  input en,
  input [LANES-1:0] fin_valid,
  input [9*LANES-1:0] fin_index,
  input [32*LANES-1:0] fin_data,
  input [4*LANES-1:0] fin_antenna,
  output push,
  output [68:0] push_data
);
  reg [31:0] half [0:LANES-1];
  reg [68:0] beat [0:LANES-1];
  reg [LANES-1:0] full;

  // lane 0 first; a lane completes a beat at most every second cycle
  wire pick = (LANES == 2) & ~full[0];
  assign push = en & (|full);
  assign push_data = beat[pick];

  integer l;

  always @(posedge clk) begin
    for (l = 0; l < LANES; l = l + 1) begin
      if (en & fin_valid[l]) begin
        if (!fin_index[9 * l])
          half[l] <= fin_data[32 * l +: 32];
        else
          beat[l] <= {fin_index[9 * l +: 9] == 9'd511, fin_antenna[4 * l +: 4], fin_data[32 * l +: 32], half[l]};
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      full <= {LANES{1'b0}};
    end else if (en) begin
      for (l = 0; l < LANES; l = l + 1) begin
        if (fin_valid[l] & fin_index[9 * l])
          full[l] <= 1'b1;
        else if (pick == l)
          full[l] <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      for (l = 0; l < LANES; l = l + 1) begin
        assert (!(en && fin_valid[l] && fin_index[9 * l] && full[l] && pick != l))
          else $error("output beat overwritten before it was queued");
      end
    end
  end
endmodule
