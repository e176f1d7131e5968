module qrd_rotgen_csa #(
  parameter ROWS = 3,
  parameter WIDTH = 8
) (
  input [ROWS*WIDTH-1:0] rows,
  output [WIDTH-1:0] sum,
  output [WIDTH-1:0] carry
);

  localparam GROUPS = ROWS / 3;
  localparam LEFT = ROWS - 3 * GROUPS;
  localparam NEXT = 2 * GROUPS + LEFT;

  genvar group;

  generate
    if (ROWS == 1) begin : single
      assign sum = rows;
      assign carry = {WIDTH{1'b0}};
    end else if (ROWS == 2) begin : pair
      assign sum = rows[WIDTH-1:0];
      assign carry = rows[2*WIDTH-1:WIDTH];
    end else begin : level
      wire [NEXT*WIDTH-1:0] reduced;

      // one row of full adders for every three rows
      for (group = 0; group < GROUPS; group = group + 1) begin : adder
        wire [WIDTH-1:0] a = rows[3*group*WIDTH +: WIDTH];
        wire [WIDTH-1:0] b = rows[(3*group+1)*WIDTH +: WIDTH];
        wire [WIDTH-1:0] c = rows[(3*group+2)*WIDTH +: WIDTH];
        wire [WIDTH-1:0] majority = (a & b) | (a & c) | (b & c);
        assign reduced[2*group*WIDTH +: WIDTH] = a ^ b ^ c;
        assign reduced[(2*group+1)*WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
      end

      if (LEFT > 0) begin : rest
        assign reduced[2*GROUPS*WIDTH +: LEFT*WIDTH] = rows[3*GROUPS*WIDTH +: LEFT*WIDTH];
      end

      qrd_rotgen_csa #(
        .ROWS(NEXT),
        .WIDTH(WIDTH)
      ) u_next (
        .rows(reduced),
        .sum(sum),
        .carry(carry)
      );
    end
  endgenerate

endmodule
