module cfr_out_fifo #(
  parameter STORE = 4
) (
  input clk,
  input rst,
  input push,
  input [68:0] push_data,
  output reg out_tvalid,
  output reg [63:0] out_tdata,
  output reg [3:0] out_tid,
  output reg out_tlast,
  input out_tready,
  output [4:0] count
);
  localparam SBITS = (STORE > 8) ? 4 : (STORE > 4) ? 3 : 2;

  // pushes always enter the store, so that out_tready reaches only the head
  reg [68:0] store [0:STORE-1];
  reg [SBITS:0] wp;
  reg [SBITS:0] rp;
  wire [SBITS:0] stored = wp - rp;

  wire load = ~out_tvalid | out_tready;
  wire take = load & (stored != 0);

  assign count = {{4 - SBITS{1'b0}}, stored};

  always @(posedge clk) begin
    if (push)
      store[wp[SBITS-1:0]] <= push_data;
    if (take) begin
      out_tdata <= store[rp[SBITS-1:0]][63:0];
      out_tid <= store[rp[SBITS-1:0]][67:64];
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      out_tvalid <= 1'b0;
      out_tlast <= 1'b0;
      wp <= {SBITS + 1{1'b0}};
      rp <= {SBITS + 1{1'b0}};
    end else begin
      if (load)
        out_tvalid <= stored != 0;
      if (take)
        out_tlast <= store[rp[SBITS-1:0]][68];
      if (push)
        wp <= wp + 1'b1;
      if (take)
        rp <= rp + 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      assert (!(push && stored == STORE && !take))
        else $error("output fifo overflow");
    end
  end
endmodule
