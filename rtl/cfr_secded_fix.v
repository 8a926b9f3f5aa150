module cfr_secded_fix (
  input [31:0] data,
  input [6:0] syndrome,
  output reg [31:0] fixed,
  output sec,
  output ded
);
  // column of each data bit, the same code as the encoder
  localparam [223:0] COLUMNS = {
    7'h70, 7'h68, 7'h58, 7'h64, 7'h54, 7'h34, 7'h4c, 7'h2c,
    7'h1c, 7'h62, 7'h52, 7'h32, 7'h4a, 7'h2a, 7'h1a, 7'h46,
    7'h26, 7'h16, 7'h0e, 7'h61, 7'h51, 7'h31, 7'h49, 7'h29,
    7'h19, 7'h45, 7'h25, 7'h15, 7'h0d, 7'h23, 7'h13, 7'h0b
  };

  reg [31:0] hit;
  integer j;

  always @* begin
    for (j = 0; j < 32; j = j + 1)
      hit[j] = syndrome == COLUMNS[7 * j +: 7];
    fixed = data ^ hit;
  end

  // every column has odd weight: an odd syndrome is one flipped bit, data or
  // check, and a nonzero even one is two
  assign sec = ^syndrome;
  assign ded = (|syndrome) & ~(^syndrome);
endmodule
