module cfr_mac_booth #(
  parameter XW    = 16,
  parameter YW    = 12,
  parameter WIDTH = 29
) (
  input  [XW-1:0]              x,
  input  [YW-1:0]              y,
  input                        negate,
  output [(YW/2)*WIDTH-1:0]    rows,
  output                       neg_last
);

  localparam DIGITS = YW / 2;

  wire [YW:0]     y_ext = {y, 1'b0};
  wire [XW:0]     x_one = {x[XW-1], x};
  wire [XW:0]     x_two = {x, 1'b0};
  wire [DIGITS:0] neg;

  assign neg[0] = 1'b0;

  genvar i;
  generate
    for (i = 0; i < DIGITS; i = i + 1) begin : digit
      wire low   = y_ext[2*i];
      wire mid   = y_ext[2*i+1];
      wire high  = y_ext[2*i+2];
      wire one   = mid ^ low;
      wire two   = (high & ~mid & ~low) | (~high & mid & low);
      wire sign  = high ^ negate;
      wire [XW:0] select = ({(XW+1){one}} & x_one) | ({(XW+1){two}} & x_two);
      wire [XW:0] partial = select ^ {(XW+1){sign}};
      wire [WIDTH-1:0] extended = {{(WIDTH-XW-1){partial[XW]}}, partial};
      wire [WIDTH-1:0] shifted = extended << (2*i);

      assign neg[i+1] = sign;

      // the previous digit's +1 sits in the two free bits below this row
      if (i == 0) begin : first
        assign rows[i*WIDTH +: WIDTH] = shifted;
      end else begin : later
        assign rows[i*WIDTH +: WIDTH] = shifted | ({{(WIDTH-1){1'b0}}, neg[i]} << (2*i-2));
      end
    end
  endgenerate

  assign neg_last = neg[DIGITS];

endmodule
