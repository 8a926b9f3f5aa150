module cfr_out_fifo #(
  parameter STORE = 8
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

  // the head sits in the output registers, the rest in the store
  reg [68:0] store [0:STORE-1];
  reg [SBITS-1:0] wp;
  reg [SBITS-1:0] rp;
  reg [SBITS:0] stored;

  wire pop = out_tvalid & out_tready;
  wire load = ~out_tvalid | pop;
  wire from_store = load & (stored != 0);
  wire store_push = push & ~(load & (stored == 0));
  wire [68:0] next = (stored != 0) ? store[rp] : push_data;

  assign count = {4'd0, out_tvalid} + stored;

  always @(posedge clk) begin
    if (store_push)
      store[wp] <= push_data;
    if (load) begin
      out_tdata <= next[63:0];
      out_tid <= next[67:64];
      out_tlast <= next[68];
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      out_tvalid <= 1'b0;
      wp <= {SBITS{1'b0}};
      rp <= {SBITS{1'b0}};
      stored <= {SBITS + 1{1'b0}};
    end else begin
      if (load)
        out_tvalid <= (stored != 0) | push;
      if (store_push)
        wp <= wp + 1'b1;
      if (from_store)
        rp <= rp + 1'b1;
      stored <= stored + {{SBITS{1'b0}}, store_push} - {{SBITS{1'b0}}, from_store};
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      assert (!(store_push && stored == STORE && !from_store))
        else $error("output fifo overflow");
    end
  end
endmodule
