module cfr_mac_csa #(
  parameter ROWS  = 3,
  parameter WIDTH = 8
) (
  input  [ROWS*WIDTH-1:0] rows,
  output [WIDTH-1:0]      sum,
  output [WIDTH-1:0]      carry
);

  function automatic integer rows_after(input integer start, input integer levels);
    integer k;
    begin
      rows_after = start;
      for (k = 0; k < levels; k = k + 1)
        rows_after = (rows_after / 3) * 2 + rows_after % 3;
    end
  endfunction

  function automatic integer level_count(input integer start);
    integer n;
    begin
      level_count = 0;
      n = start;
      while (n > 2) begin
        n = (n / 3) * 2 + n % 3;
        level_count = level_count + 1;
      end
    end
  endfunction

  localparam LEVELS = level_count(ROWS);
  localparam SPAN   = ROWS * WIDTH;

  // Each level writes its rows inverted, which maps every adder onto the
  // inverting full-adder cell with no inverters between levels.
  wire [(LEVELS+1)*SPAN-1:0] stage;

  assign stage[SPAN-1:0] = rows;

  genvar k;
  genvar g;
  generate
    for (k = 0; k < LEVELS; k = k + 1) begin : level
      localparam N = rows_after(ROWS, k);
      localparam M = rows_after(ROWS, k + 1);
      localparam BASE_IN  = k * SPAN;
      localparam BASE_OUT = (k + 1) * SPAN;
      localparam [0:0] INVERTED = (k % 2 == 1) ? 1'b1 : 1'b0;

      for (g = 0; g < N / 3; g = g + 1) begin : adder
        wire [WIDTH-1:0] a = stage[BASE_IN + (3*g)*WIDTH   +: WIDTH];
        wire [WIDTH-1:0] b = stage[BASE_IN + (3*g+1)*WIDTH +: WIDTH];
        wire [WIDTH-1:0] c = stage[BASE_IN + (3*g+2)*WIDTH +: WIDTH];
        wire [WIDTH-1:0] majority = (a & b) | (a & c) | (b & c);
        assign stage[BASE_OUT + (2*g)*WIDTH   +: WIDTH] = ~(a ^ b ^ c);
        assign stage[BASE_OUT + (2*g+1)*WIDTH +: WIDTH] = ~{majority[WIDTH-2:0], INVERTED};
      end

      for (g = 0; g < N % 3; g = g + 1) begin : pass
        assign stage[BASE_OUT + (2*(N/3)+g)*WIDTH +: WIDTH] = ~stage[BASE_IN + (3*(N/3)+g)*WIDTH +: WIDTH];
      end

      if (M < ROWS) begin : unused
        assign stage[BASE_OUT + M*WIDTH +: (ROWS-M)*WIDTH] = {(ROWS-M)*WIDTH{1'b0}};
      end
    end
  endgenerate

  localparam [WIDTH-1:0] FLIP = (LEVELS % 2 == 1) ? {WIDTH{1'b1}} : {WIDTH{1'b0}};

  assign sum = stage[LEVELS*SPAN +: WIDTH] ^ FLIP;

  generate
    if (ROWS > 1) begin : two_rows
      assign carry = stage[LEVELS*SPAN + WIDTH +: WIDTH] ^ FLIP;
    end else begin : one_row
      assign carry = {WIDTH{1'b0}};
    end
  endgenerate

endmodule
