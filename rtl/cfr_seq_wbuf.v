module cfr_seq_wbuf (
  input clk,
  input rst,
  input [2:0] push,
  input [32:0] push_addr,
  input [95:0] push_data,
  input pop,
  output head_valid,
  output [10:0] head_addr,
  output [31:0] head_data,
  output reg [2:0] count
);
  reg [10:0] addr_q [0:3];
  reg [31:0] data_q [0:3];
  reg [1:0] wp;
  reg [1:0] rp;

  // each push takes the next free entry in port order
  wire [1:0] slot0 = wp;
  wire [1:0] slot1 = wp + {1'b0, push[0]};
  wire [1:0] slot2 = wp + {1'b0, push[0]} + {1'b0, push[1]};
  wire [2:0] pushes = {2'b00, push[0]} + {2'b00, push[1]} + {2'b00, push[2]};

  integer e;

  always @(posedge clk) begin
    for (e = 0; e < 4; e = e + 1) begin
      if (push[2] && slot2 == e[1:0]) begin
        addr_q[e] <= push_addr[32:22];
        data_q[e] <= push_data[95:64];
      end else if (push[1] && slot1 == e[1:0]) begin
        addr_q[e] <= push_addr[21:11];
        data_q[e] <= push_data[63:32];
      end else if (push[0] && slot0 == e[1:0]) begin
        addr_q[e] <= push_addr[10:0];
        data_q[e] <= push_data[31:0];
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      wp <= 2'd0;
      rp <= 2'd0;
      count <= 3'd0;
    end else begin
      wp <= wp + pushes[1:0];
      rp <= rp + {1'b0, pop};
      count <= count + pushes - {2'b00, pop};
    end
  end

  assign head_valid = count != 3'd0;
  assign head_addr = addr_q[rp];
  assign head_data = data_q[rp];

  // checks
  always @(posedge clk) begin
    if (!rst) begin
      assert ({1'b0, count} + {1'b0, pushes} - {3'b000, pop} <= 4'd4)
        else $error("write buffer overflow");
      assert (!pop || head_valid)
        else $error("write buffer popped while empty");
    end
  end
endmodule
