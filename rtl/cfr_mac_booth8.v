module cfr_mac_booth8 #(
  parameter XW    = 16,
  parameter YW    = 12,
  parameter WIDTH = 29
) (
  input  [XW-1:0]           x,
  input  [XW+1:0]           x3,
  input  [YW-1:0]           y,
  input                     negate,
  output [(YW/3)*WIDTH-1:0] rows,
  output                    neg_last
);

  localparam DIGITS = YW / 3;

  wire [YW:0]     y_ext = {y, 1'b0};
  wire [XW+1:0]   x_one = {{2{x[XW-1]}}, x};
  wire [XW+1:0]   x_two = {x[XW-1], x, 1'b0};
  wire [XW+1:0]   x_four = {x, 2'b00};
  wire [DIGITS:0] neg;

  assign neg[0] = 1'b0;

  genvar i;
  generate
    for (i = 0; i < DIGITS; i = i + 1) begin : digit
      // a negative digit takes its magnitude from the complemented low bits
      wire top   = y_ext[3*i+3];
      wire high  = y_ext[3*i+2] ^ top;
      wire mid   = y_ext[3*i+1] ^ top;
      wire low   = y_ext[3*i] ^ top;
      wire one   = ~high & (mid ^ low);
      wire two   = (~high & mid & low) | (high & ~mid & ~low);
      wire three = high & (mid ^ low);
      wire four  = high & mid & low;
      wire sign  = top ^ negate;
      wire [XW+1:0] select = ({(XW+2){one}} & x_one) | ({(XW+2){two}} & x_two) |
                             ({(XW+2){three}} & x3) | ({(XW+2){four}} & x_four);
      wire [XW+1:0] partial = select ^ {(XW+2){sign}};
      wire [WIDTH-1:0] extended = {{(WIDTH-XW-2){partial[XW+1]}}, partial};
      wire [WIDTH-1:0] shifted = extended << (3*i);

      assign neg[i+1] = sign;

      // the previous digit's +1 sits in the three free bits below this row
      if (i == 0) begin : first
        assign rows[i*WIDTH +: WIDTH] = shifted;
      end else begin : later
        assign rows[i*WIDTH +: WIDTH] = shifted | ({{(WIDTH-1){1'b0}}, neg[i]} << (3*i-3));
      end
    end
  endgenerate

  assign neg_last = neg[DIGITS];

endmodule
