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
  reg [68:0] waiting;
  reg full;

  wire [LANES-1:0] odd;
  wire [LANES-1:0] complete;
  wire [68:0] beat [0:LANES-1];

  genvar l;

  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_pair
      assign odd[l] = fin_index[9 * l];
      assign complete[l] = en & fin_valid[l] & odd[l];
      assign beat[l] = {fin_index[9 * l +: 9] == 9'd511, fin_antenna[4 * l +: 4], fin_data[32 * l +: 32], half[l]};

      always @(posedge clk) begin
        if (en & fin_valid[l] & ~odd[l])
          half[l] <= fin_data[32 * l +: 32];
      end
    end
  endgenerate

  // lane 0 goes straight in; lane 1 waits a cycle whenever lane 0 is writing,
  // and a lane completes a beat at most every second cycle
  assign push = complete[0] | (en & full);
  assign push_data = complete[0] ? beat[0] : waiting;

  generate
    if (LANES == 2) begin : g_two
      always @(posedge clk) begin
        if (complete[1])
          waiting <= beat[1];
      end

      always @(posedge clk) begin
        if (rst)
          full <= 1'b0;
        else if (en)
          full <= complete[1] | (full & complete[0]);
      end

      always @(posedge clk) begin
        if (!rst) begin
          assert (!(complete[1] && full && complete[0]))
            else $error("output beat of lane 1 overwritten before it was queued");
        end
      end
    end else begin : g_one
      always @(posedge clk) begin
        waiting <= 69'd0;
        full <= 1'b0;
      end
    end
  endgenerate
endmodule
