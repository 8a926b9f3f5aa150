module cfr_coef_rf (
  input         clk,
  input  [1:0]  we,
  input  [6:0]  waddr0,
  input  [6:0]  waddr1,
  input  [23:0] wdata0,
  input  [23:0] wdata1,
  input         raddr_load,
  input         raddr_lane,
  input         raddr_bank,
  input  [2:0]  raddr_group,
  output [95:0] rdata
);

  // port 0 writes the even entries and port 1 the odd ones, so no entry needs a data select
  reg [23:0] entry [0:95];

  genvar e;
  generate
    for (e = 0; e < 96; e = e + 2) begin : pair
      localparam integer INDEX = e / 2;

      always @(posedge clk) begin
        if (we[0] && waddr0[6:1] == INDEX[5:0])
          entry[e] <= wdata0;
      end

      always @(posedge clk) begin
        if (we[1] && waddr1[6:1] == INDEX[5:0])
          entry[e+1] <= wdata1;
      end
    end
  endgenerate

  // one address register per read port, each port serving one user
  genvar u;
  genvar s;
  generate
    for (u = 0; u < 4; u = u + 1) begin : port
      reg       lane;
      reg       bank;
      reg [2:0] group;

      always @(posedge clk) begin
        if (raddr_load) begin
          lane  <= raddr_lane;
          bank  <= raddr_bank;
          group <= raddr_group;
        end
      end

      wire [23:0] column [0:31];

      for (s = 0; s < 32; s = s + 1) begin : select
        if (s % 8 < 6) begin : used
          assign column[s] = entry[48 * (s / 16) + 24 * ((s / 8) % 2) + 4 * (s % 8) + u];
        end else begin : unused
          assign column[s] = 24'd0;
        end
      end

      assign rdata[24*u +: 24] = column[{lane, bank, group}];
    end
  endgenerate

endmodule
