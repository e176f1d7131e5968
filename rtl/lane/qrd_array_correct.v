module qrd_array_correct (
    input  signed [34:0] remainder,
    input         [15:0] pivot,
    input  signed [15:0] x,
    output        [15:0] corrected,
    output               clipped
);

    // a zero pivot has a saturated reciprocal and keeps its product uncorrected
    wire signed [35:0] twice = {remainder, 1'b0};
    wire signed [35:0] limit = {20'd0, pivot};
    wire               live = pivot != 16'd0;
    wire               up = live & (twice > limit | (twice == limit & !x[15]));
    wire               down = live & !up & (-twice > limit | (-twice == limit & (x[15] | x == 16'd0)));

    wire signed [16:0] moved = {x[15], x} + (up ? 17'sd1 : down ? -17'sd1 : 17'sd0);

    assign clipped = moved > 17'sd32767 | moved < -17'sd32768;
    assign corrected = moved > 17'sd32767 ? 16'h7fff : moved < -17'sd32768 ? 16'h8000 : moved[15:0];

endmodule
