module qrd_array_round (
    input  signed [34:0] value,
    input         [4:0]  shift,
    output        [15:0] rounded,
    output               clipped
);

    // ties away from zero: a negative value takes half an LSB less
    wire signed [34:0] half = (35'sd1 <<< shift) >>> 1;
    wire signed [34:0] biased = value + half - {34'd0, value[34]};
    wire signed [34:0] quotient = biased >>> shift;

    wire above = quotient > 35'sd32767;
    wire below = quotient < -35'sd32768;

    assign rounded = above ? 16'h7fff : below ? 16'h8000 : quotient[15:0];
    assign clipped = above | below;

endmodule
