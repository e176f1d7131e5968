module qrd_rotgen_booth #(
  parameter X_WIDTH = 16,
  parameter Y_WIDTH = 16,
  parameter WIDTH = 32,
  parameter X_SIGNED = 0,
  parameter SUBTRACT = 0
) (
  input [X_WIDTH-1:0] x,
  input [Y_WIDTH-1:0] y,
  input [WIDTH-1:0] addend,
  output [WIDTH-1:0] sum,
  output [WIDTH-1:0] carry
);

  localparam DIGITS = Y_WIDTH / 2 + 1;
  localparam PART = X_WIDTH + 2;
  localparam ROWS = DIGITS + 3;

  // a row is sign-extended by inverting its top bit and adding -2^(PART-1) at its position,
  // and the constants of all rows make one row of their own
  function [WIDTH-1:0] extension;
    input integer count;
    integer index;
    begin
      extension = {WIDTH{1'b0}};
      for (index = 0; index < count; index = index + 1) begin
        extension = extension - ({{(WIDTH-1){1'b0}}, 1'b1} << (PART - 1 + 2 * index));
      end
    end
  endfunction

  wire sign = (X_SIGNED != 0) & x[X_WIDTH-1];
  wire [PART-1:0] x_wide = {sign, sign, x};
  wire [2*DIGITS:0] y_pad = {{(2*DIGITS-Y_WIDTH){1'b0}}, y, 1'b0};
  wire [DIGITS-1:0] negate;
  wire [WIDTH-1:0] correction;
  wire [ROWS*WIDTH-1:0] rows;

  genvar digit;
  genvar position;

  // radix-4 digits of y, one row of plus or minus x or 2x each
  generate
    for (digit = 0; digit < DIGITS; digit = digit + 1) begin : row
      wire [2:0] bits = y_pad[2*digit +: 3];
      wire one = bits[1] ^ bits[0];
      wire two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
      wire [PART-1:0] multiple = one ? x_wide : (two ? {x_wide[PART-2:0], 1'b0} : {PART{1'b0}});
      wire [PART-1:0] part = negate[digit] ? ~multiple : multiple;

      // a zero digit is never negated, so that the select of a row is a gate and not a bit of y
      assign negate[digit] = (bits[2] ^ (SUBTRACT != 0)) & (one | two);

      assign rows[digit*WIDTH +: WIDTH] = {{(WIDTH-PART){1'b0}}, ~part[PART-1], part[PART-2:0]} << (2 * digit);
    end

    // the +1 of every negated row
    for (position = 0; position < WIDTH; position = position + 1) begin : fix
      if (position % 2 == 0 && position / 2 < DIGITS) begin : even
        assign correction[position] = negate[position/2];
      end else begin : odd
        assign correction[position] = 1'b0;
      end
    end
  endgenerate

  assign rows[DIGITS*WIDTH +: WIDTH] = correction;
  assign rows[(DIGITS+1)*WIDTH +: WIDTH] = addend;
  assign rows[(DIGITS+2)*WIDTH +: WIDTH] = extension(DIGITS);

  // sum + carry is addend + x y, or addend - x y with SUBTRACT, modulo 2^WIDTH (WIDTH > X_WIDTH + 2)
  qrd_rotgen_csa #(
    .ROWS(ROWS),
    .WIDTH(WIDTH)
  ) u_tree (
    .rows(rows),
    .sum(sum),
    .carry(carry)
  );

endmodule
