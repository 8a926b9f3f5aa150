module cfr_budget_user (
  input             clk,
  input             en,
  input      [4:0]  stage_valid,
  input      [26:0] budget,
  input      [31:0] cumulative,
  input      [31:0] current,
  input      [3:0]  scale,
  output     [8:1]  pass,
  output reg [31:0] cumulative_new
);

  localparam TEST = 41;

  // one carry-save partial-product tree per square and product
  wire [31:0] square_sum [0:3];
  wire [31:0] square_carry [0:3];
  wire [32:0] product_sum [0:1];
  wire [32:0] product_carry [0:1];
  wire [15:0] square_in [0:3];

  assign square_in[0] = cumulative[15:0];
  assign square_in[1] = cumulative[31:16];
  assign square_in[2] = current[15:0];
  assign square_in[3] = current[31:16];

  genvar t;
  generate
    for (t = 0; t < 4; t = t + 1) begin : square
      wire [9*32-1:0] rows;

      cfr_budget_square #(.WIDTH(32)) u_rows (
        .x (square_in[t]), .rows (rows)
      );

      cfr_mac_csa #(.ROWS(9), .WIDTH(32)) u_tree (
        .rows (rows), .sum (square_sum[t]), .carry (square_carry[t])
      );
    end

    for (t = 0; t < 2; t = t + 1) begin : product
      wire [8*33-1:0] rows;
      wire            neg;

      cfr_mac_booth #(.XW(16), .YW(16), .WIDTH(33)) u_rows (
        .x (cumulative[16*t +: 16]), .y (current[16*t +: 16]), .negate (1'b0), .rows (rows), .neg_last (neg)
      );

      cfr_mac_csa #(.ROWS(9), .WIDTH(33)) u_tree (
        .rows ({{18'd0, neg, 14'd0}, rows}), .sum (product_sum[t]), .carry (product_carry[t])
      );
    end
  endgenerate

  reg [31:0] square_sum_q [0:3];
  reg [31:0] square_carry_q [0:3];
  reg [32:0] product_sum_q [0:1];
  reg [32:0] product_carry_q [0:1];

  integer r;

  always @(posedge clk) begin
    if (en & stage_valid[0]) begin
      for (r = 0; r < 4; r = r + 1) begin
        square_sum_q[r]   <= square_sum[r];
        square_carry_q[r] <= square_carry[r];
      end
      for (r = 0; r < 2; r = r + 1) begin
        product_sum_q[r]   <= product_sum[r];
        product_carry_q[r] <= product_carry[r];
      end
    end
  end

  // G1 = A - B - 1, X and E; A and E stay below 2^32, X needs 33 bits
  wire [31:0] g_sum;
  wire [31:0] g_carry;
  wire [31:0] e_sum;
  wire [31:0] e_carry;
  wire [32:0] x_sum;
  wire [32:0] x_carry;

  cfr_mac_csa #(.ROWS(5), .WIDTH(32)) u_excess (
    .rows ({~{5'd0, budget}, square_carry_q[1], square_sum_q[1], square_carry_q[0], square_sum_q[0]}),
    .sum (g_sum), .carry (g_carry)
  );

  cfr_mac_csa #(.ROWS(4), .WIDTH(33)) u_dot (
    .rows ({product_carry_q[1], product_sum_q[1], product_carry_q[0], product_sum_q[0]}),
    .sum (x_sum), .carry (x_carry)
  );

  cfr_mac_csa #(.ROWS(4), .WIDTH(32)) u_energy (
    .rows ({square_carry_q[3], square_sum_q[3], square_carry_q[2], square_sum_q[2]}),
    .sum (e_sum), .carry (e_carry)
  );

  reg [31:0] excess;
  reg [32:0] dot;
  reg [31:0] energy;

  always @(posedge clk) begin
    if (en & stage_valid[1]) begin
      excess <= g_sum + g_carry;
      dot    <= x_sum + x_carry;
      energy <= e_sum + e_carry;
    end
  end

  // 64 A + 16 s X + s^2 E <= 64 B, tested as a sign after dividing out the
  // common power of two, with G1 = A - B - 1 and the -1 moved into ones below it
  wire [TEST-1:0] g = {{(TEST-32){excess[31]}}, excess};
  wire [TEST-1:0] x = {{(TEST-33){dot[32]}}, dot};
  wire [TEST-1:0] e = {{(TEST-32){1'b0}}, energy};
  wire [TEST-1:0] base6 = {g[TEST-7:0], 6'b111111};
  wire [TEST-1:0] base4 = {g[TEST-5:0], 4'b1111};
  wire [TEST-1:0] base2 = {g[TEST-3:0], 2'b11};

  wire [TEST-1:0] sum1;
  wire [TEST-1:0] carry1;
  wire [TEST-1:0] sum2;
  wire [TEST-1:0] carry2;
  wire [TEST-1:0] sum4;
  wire [TEST-1:0] carry4;
  wire [TEST-1:0] sum8;
  wire [TEST-1:0] carry8;
  wire [TEST-1:0] sum3;
  wire [TEST-1:0] carry3;
  wire [TEST-1:0] sum5;
  wire [TEST-1:0] carry5;
  wire [TEST-1:0] sum6;
  wire [TEST-1:0] carry6;
  wire [TEST-1:0] sum7;
  wire [TEST-1:0] carry7;

  // 64 G + 16 X + E
  cfr_mac_csa #(.ROWS(3), .WIDTH(TEST)) u_test1 (
    .rows ({e, x << 4, base6}), .sum (sum1), .carry (carry1)
  );

  // 16 G + 8 X + E
  cfr_mac_csa #(.ROWS(3), .WIDTH(TEST)) u_test2 (
    .rows ({e, x << 3, base4}), .sum (sum2), .carry (carry2)
  );

  // 4 G + 4 X + E
  cfr_mac_csa #(.ROWS(3), .WIDTH(TEST)) u_test4 (
    .rows ({e, x << 2, base2}), .sum (sum4), .carry (carry4)
  );

  // G + 2 X + E
  cfr_mac_csa #(.ROWS(3), .WIDTH(TEST)) u_test8 (
    .rows ({e, x << 1, g}), .sum (sum8), .carry (carry8)
  );

  // 64 G + 48 X + 9 E
  cfr_mac_csa #(.ROWS(5), .WIDTH(TEST)) u_test3 (
    .rows ({e, e << 3, x << 4, x << 5, base6}), .sum (sum3), .carry (carry3)
  );

  // 64 G + 80 X + 25 E
  cfr_mac_csa #(.ROWS(6), .WIDTH(TEST)) u_test5 (
    .rows ({e, e << 3, e << 4, x << 4, x << 6, base6}), .sum (sum5), .carry (carry5)
  );

  // 16 G + 24 X + 9 E
  cfr_mac_csa #(.ROWS(5), .WIDTH(TEST)) u_test6 (
    .rows ({e, e << 3, x << 3, x << 4, base4}), .sum (sum6), .carry (carry6)
  );

  // 64 G + 112 X + 49 E, with 112 X as 128 X + ~(16 X) + 1 and the 1 in the free low bit of 32 E
  cfr_mac_csa #(.ROWS(6), .WIDTH(TEST)) u_test7 (
    .rows ({e, e << 4, (e << 5) | 41'd1, ~(x << 4), x << 7, base6}), .sum (sum7), .carry (carry7)
  );

  // each sum fits the width whose top bit is taken as its sign
  wire [TEST-1:0] total1 = sum1 + carry1;
  wire [TEST-1:0] total2 = sum2 + carry2;
  wire [TEST-1:0] total4 = sum4 + carry4;
  wire [TEST-1:0] total8 = sum8 + carry8;

  // the deeper trees split their sign over two cycles at bit 20
  wire [20:0] low3 = {1'b0, sum3[19:0]} + {1'b0, carry3[19:0]};
  wire [20:0] low5 = {1'b0, sum5[19:0]} + {1'b0, carry5[19:0]};
  wire [20:0] low6 = {1'b0, sum6[19:0]} + {1'b0, carry6[19:0]};
  wire [20:0] low7 = {1'b0, sum7[19:0]} + {1'b0, carry7[19:0]};

  reg        pass1;
  reg        pass2;
  reg        pass4;
  reg        pass8;
  reg [18:0] high_sum3;
  reg [18:0] high_carry3;
  reg [19:0] high_sum5;
  reg [19:0] high_carry5;
  reg [17:0] high_sum6;
  reg [17:0] high_carry6;
  reg [19:0] high_sum7;
  reg [19:0] high_carry7;
  reg [3:0]  low_carry;

  always @(posedge clk) begin
    if (en & stage_valid[2]) begin
      pass1       <= total1[38];
      pass2       <= total2[36];
      pass4       <= total4[35];
      pass8       <= total8[34];
      high_sum3   <= sum3[38:20];
      high_carry3 <= carry3[38:20];
      high_sum5   <= sum5[39:20];
      high_carry5 <= carry5[39:20];
      high_sum6   <= sum6[37:20];
      high_carry6 <= carry6[37:20];
      high_sum7   <= sum7[39:20];
      high_carry7 <= carry7[39:20];
      low_carry   <= {low7[20], low6[20], low5[20], low3[20]};
    end
  end

  wire [18:0] high3 = high_sum3 + high_carry3 + {18'd0, low_carry[0]};
  wire [19:0] high5 = high_sum5 + high_carry5 + {19'd0, low_carry[1]};
  wire [17:0] high6 = high_sum6 + high_carry6 + {17'd0, low_carry[2]};
  wire [19:0] high7 = high_sum7 + high_carry7 + {19'd0, low_carry[3]};

  assign pass = {pass8, high7[19], high6[17], high5[19], pass4, high3[18], pass2, pass1};

  // operands wait for the scale
  reg [31:0] cumulative_q [1:4];
  reg [31:0] current_q [1:4];

  always @(posedge clk) begin
    if (en & stage_valid[0]) begin
      cumulative_q[1] <= cumulative;
      current_q[1]    <= current;
    end
  end

  genvar k;
  generate
    for (k = 2; k <= 4; k = k + 1) begin : delay
      always @(posedge clk) begin
        if (en & stage_valid[k-1]) begin
          cumulative_q[k] <= cumulative_q[k-1];
          current_q[k]    <= current_q[k-1];
        end
      end
    end
  endgenerate

  // m' = sat16(m + round3(s e)) as floor((8 m + 4 + s e) / 8)
  wire [31:0] rescaled;

  genvar p;
  generate
    for (p = 0; p < 2; p = p + 1) begin : part
      wire [15:0] prior = cumulative_q[4][16*p +: 16];
      wire [20:0] error = {{5{current_q[4][16*p+15]}}, current_q[4][16*p +: 16]};
      wire [20:0] row_m = {{2{prior[15]}}, prior, 3'b100};
      wire [20:0] row_1 = scale[0] ? error : 21'd0;
      wire [20:0] row_2 = scale[1] ? (error << 1) : 21'd0;
      wire [20:0] row_4 = scale[3] ? (error << 3) : (scale[2] ? (error << 2) : 21'd0);
      wire [20:0] sum;
      wire [20:0] carry;

      cfr_mac_csa #(.ROWS(4), .WIDTH(21)) u_rescale (
        .rows ({row_4, row_2, row_1, row_m}), .sum (sum), .carry (carry)
      );

      wire [20:0] total = sum + carry;
      wire [17:0] value = total[20:3];

      assign rescaled[16*p +: 16] = (value[17:15] == 3'b000 || value[17:15] == 3'b111) ? value[15:0] : {value[17], {15{~value[17]}}};
    end
  endgenerate

  always @(posedge clk) begin
    if (en & stage_valid[4])
      cumulative_new <= rescaled;
  end

endmodule
