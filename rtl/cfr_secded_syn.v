module cfr_secded_syn (
  input [38:0] word,
  output [6:0] syndrome
);
  wire [38:0] check;

  cfr_secded_enc u_enc (
    .data(word[31:0]),
    .word(check)
  );

  assign syndrome = check[38:32] ^ word[38:32];
endmodule
