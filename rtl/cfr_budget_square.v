module cfr_budget_square #(
  parameter WIDTH = 34
) (
  input  [15:0]        x,
  output [9*WIDTH-1:0] rows
);

  // x^2 = y^2 + x15 * (2y + 1) with y = x ^ {16{x15}}, a 15-bit magnitude
  wire        sign = x[15];
  wire [14:0] y = x[14:0] ^ {15{sign}};

  // folded rows: row i holds y_i at 2i and y_i & y_j at i + j + 1
  wire [WIDTH-1:0] folded [0:14];

  genvar i;
  generate
    for (i = 0; i < 15; i = i + 1) begin : fold
      wire [15:0] upper;
      if (i < 14) begin : inner
        assign upper = {{(i+2){1'b0}}, y[14:i+1]} & {16{y[i]}};
      end else begin : top
        assign upper = 16'd0;
      end
      wire [WIDTH-1:0] body = {{(WIDTH-18){1'b0}}, upper, 1'b0, y[i]};
      assign folded[i] = body << (2 * i);
    end
  endgenerate

  // rows i and i + 8 never overlap
  generate
    for (i = 0; i < 7; i = i + 1) begin : pair
      assign rows[i*WIDTH +: WIDTH] = folded[i] | folded[i+8];
    end
  endgenerate

  assign rows[7*WIDTH +: WIDTH] = folded[7];
  assign rows[8*WIDTH +: WIDTH] = {{(WIDTH-16){1'b0}}, y & {15{sign}}, sign};

endmodule
