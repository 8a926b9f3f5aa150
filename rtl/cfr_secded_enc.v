module cfr_secded_enc (
  input [31:0] data,
  output [38:0] word
);
  // Hsiao (39,32): rows of the check matrix over the data bits
  localparam [31:0] ROW0 = 32'h00001fff;
  localparam [31:0] ROW1 = 32'h007fe007;
  localparam [31:0] ROW2 = 32'h1f81e078;
  localparam [31:0] ROW3 = 32'h638e2389;
  localparam [31:0] ROW4 = 32'hacb24c92;
  localparam [31:0] ROW5 = 32'hd5549524;
  localparam [31:0] ROW6 = 32'hfa691a40;

  assign word[31:0] = data;
  assign word[32] = ^(data & ROW0);
  assign word[33] = ^(data & ROW1);
  assign word[34] = ^(data & ROW2);
  assign word[35] = ^(data & ROW3);
  assign word[36] = ^(data & ROW4);
  assign word[37] = ^(data & ROW5);
  assign word[38] = ^(data & ROW6);
endmodule
