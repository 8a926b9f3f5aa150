module cfr_mac (
  input             clk,
  input             en,
  input      [4:1]  stage_valid,
  input             first,
  input      [23:0] coef,
  input      [31:0] sample,
  input      [35:0] triple,
  input      [31:0] acc_in,
  output reg [31:0] acc_out
);

  localparam WIDTH = 29;

  // operand register, loaded by the one-cycle register file read
  reg [23:0] coef_q;

  always @(posedge clk) begin
    if (en & stage_valid[1])
      coef_q <= coef;
  end

  wire [15:0] d_i = sample[15:0];
  wire [15:0] d_q = sample[31:16];
  wire [11:0] c_i = coef_q[11:0];
  wire [11:0] c_q = coef_q[23:12];

  // partial products, radix-8 digits of the coefficient on the shared 3 D
  wire [17:0] t_i = triple[17:0];
  wire [17:0] t_q = triple[35:18];
  wire [4*WIDTH-1:0] rows_ii;
  wire [4*WIDTH-1:0] rows_qq;
  wire [4*WIDTH-1:0] rows_iq;
  wire [4*WIDTH-1:0] rows_qi;
  wire               neg_ii;
  wire               neg_qq;
  wire               neg_iq;
  wire               neg_qi;

  cfr_mac_booth8 #(.XW(16), .YW(12), .WIDTH(WIDTH)) u_booth_ii (
    .x (d_i), .x3 (t_i), .y (c_i), .negate (1'b0), .rows (rows_ii), .neg_last (neg_ii)
  );

  cfr_mac_booth8 #(.XW(16), .YW(12), .WIDTH(WIDTH)) u_booth_qq (
    .x (d_q), .x3 (t_q), .y (c_q), .negate (1'b1), .rows (rows_qq), .neg_last (neg_qq)
  );

  cfr_mac_booth8 #(.XW(16), .YW(12), .WIDTH(WIDTH)) u_booth_iq (
    .x (d_i), .x3 (t_i), .y (c_q), .negate (1'b0), .rows (rows_iq), .neg_last (neg_iq)
  );

  cfr_mac_booth8 #(.XW(16), .YW(12), .WIDTH(WIDTH)) u_booth_qi (
    .x (d_q), .x3 (t_q), .y (c_i), .negate (1'b0), .rows (rows_qi), .neg_last (neg_qi)
  );

  // last digits' +1 at bit 9 and the rounding half of round11 share bits 11:9
  wire [WIDTH-1:0] extra_i = {{(WIDTH-12){1'b0}}, neg_ii & neg_qq, ~(neg_ii & neg_qq), neg_ii ^ neg_qq, 9'd0};
  wire [WIDTH-1:0] extra_q = {{(WIDTH-12){1'b0}}, neg_iq & neg_qi, ~(neg_iq & neg_qi), neg_iq ^ neg_qi, 9'd0};

  wire [WIDTH-1:0] sum_i;
  wire [WIDTH-1:0] carry_i;
  wire [WIDTH-1:0] sum_q;
  wire [WIDTH-1:0] carry_q;

  cfr_mac_csa #(.ROWS(9), .WIDTH(WIDTH)) u_tree_i (
    .rows ({extra_i, rows_qq, rows_ii}), .sum (sum_i), .carry (carry_i)
  );

  cfr_mac_csa #(.ROWS(9), .WIDTH(WIDTH)) u_tree_q (
    .rows ({extra_q, rows_qi, rows_iq}), .sum (sum_q), .carry (carry_q)
  );

  reg [WIDTH-1:0] sum_i_q;
  reg [WIDTH-1:0] carry_i_q;
  reg [WIDTH-1:0] sum_q_q;
  reg [WIDTH-1:0] carry_q_q;

  always @(posedge clk) begin
    if (en & stage_valid[2]) begin
      sum_i_q   <= sum_i;
      carry_i_q <= carry_i;
      sum_q_q   <= sum_q;
      carry_q_q <= carry_q;
    end
  end

  // final add, round11 and sat16
  wire [WIDTH-1:0] total_i = sum_i_q + carry_i_q;
  wire [WIDTH-1:0] total_q = sum_q_q + carry_q_q;
  wire [17:0]      round_i = total_i[WIDTH-1:11];
  wire [17:0]      round_q = total_q[WIDTH-1:11];

  wire [15:0] term_i = (round_i[17:15] == 3'b000 || round_i[17:15] == 3'b111) ? round_i[15:0] : {round_i[17], {15{~round_i[17]}}};
  wire [15:0] term_q = (round_q[17:15] == 3'b000 || round_q[17:15] == 3'b111) ? round_q[15:0] : {round_q[17], {15{~round_q[17]}}};

  reg [31:0] term;

  always @(posedge clk) begin
    if (en & stage_valid[3])
      term <= {term_q, term_i};
  end

  // accumulate
  wire [16:0] next_i = {acc_in[15], acc_in[15:0]} + {term[15], term[15:0]};
  wire [16:0] next_q = {acc_in[31], acc_in[31:16]} + {term[31], term[31:16]};
  wire [15:0] error_i = (next_i[16] == next_i[15]) ? next_i[15:0] : {next_i[16], {15{~next_i[16]}}};
  wire [15:0] error_q = (next_q[16] == next_q[15]) ? next_q[15:0] : {next_q[16], {15{~next_q[16]}}};

  always @(posedge clk) begin
    if (en & stage_valid[4])
      acc_out <= first ? term : {error_q, error_i};
  end

endmodule
