module qrd_array #(
    parameter ARRAY_WIDTH = 2
) (
    input                clk,
    input         [1:0]  post,
    input         [4:0]  shift,
    input         [15:0] k,
    input  signed [15:0] a_re,
    input  signed [15:0] a_im,
    input  signed [16:0] s_re,
    input  signed [15:0] s_im,
    input  signed [15:0] b_re,
    input  signed [15:0] b_im,
    output        [31:0] result,
    output               saturated
);

    localparam ROUND_15 = 2'd0;
    localparam ROUND_12 = 2'd1;
    localparam CORRECT = 2'd3;

    // only the two-product array is built, one rotated element a pass
    assert property (@(posedge clk) ARRAY_WIDTH == 2);

    // stage 14: k a and the complex product s b
    wire signed [16:0] k_signed = {1'b0, k};
    wire signed [32:0] ka_re = k_signed * a_re;
    wire signed [32:0] ka_im = k_signed * a_im;
    wire signed [32:0] sb_rr = s_re * b_re;
    wire signed [31:0] sb_ii = s_im * b_im;
    wire signed [32:0] sb_ri = s_re * b_im;
    wire signed [31:0] sb_ir = s_im * b_re;

    reg signed [32:0] ka_re_14;
    reg signed [32:0] ka_im_14;
    reg signed [32:0] sb_re_14;
    reg signed [32:0] sb_im_14;
    reg        [1:0]  post_14;
    reg        [4:0]  shift_14;
    reg        [15:0] pivot_14;
    reg        [31:0] x_14;

    always @(posedge clk) begin
        ka_re_14 <= ka_re;
        ka_im_14 <= ka_im;
        sb_re_14 <= sb_rr - sb_ii;
        sb_im_14 <= sb_ri + sb_ir;
        post_14 <= post;
        shift_14 <= shift;
        pivot_14 <= s_re[15:0];
        x_14 <= {b_im, b_re};
    end

    // stage 15: sum, round to nearest with ties away from zero, saturate
    wire signed [34:0] sum_re = ka_re_14 - sb_re_14;
    wire signed [34:0] sum_im = ka_im_14 - sb_im_14;

    wire [4:0] round_shift = post_14 == ROUND_15 ? 5'd15 :
                             post_14 == ROUND_12 ? 5'd12 : shift_14;

    wire [15:0] rounded_re;
    wire [15:0] rounded_im;
    wire        clipped_re;
    wire        clipped_im;

    qrd_array_round u_round_re (
        .value     (sum_re),
        .shift     (round_shift),
        .rounded   (rounded_re),
        .clipped   (clipped_re)
    );

    qrd_array_round u_round_im (
        .value     (sum_im),
        .shift     (round_shift),
        .rounded   (rounded_im),
        .clipped   (clipped_im)
    );

    reg signed [34:0] value_re_15;
    reg signed [34:0] value_im_15;
    reg               clipped_15;
    reg               correct_15;
    reg        [15:0] pivot_15;
    reg        [31:0] x_15;

    always @(posedge clk) begin
        correct_15 <= post_14 == CORRECT;
        value_re_15 <= post_14 == CORRECT ? sum_re : {{19{rounded_re[15]}}, rounded_re};
        value_im_15 <= post_14 == CORRECT ? sum_im : {{19{rounded_im[15]}}, rounded_im};
        clipped_15 <= post_14 != CORRECT & (clipped_re | clipped_im);
        pivot_15 <= pivot_14;
        x_15 <= x_14;
    end

    // stage 16: one-LSB correction of a quotient from its remainder
    wire [15:0] corrected_re;
    wire [15:0] corrected_im;
    wire        corrected_clip_re;
    wire        corrected_clip_im;

    qrd_array_correct u_correct_re (
        .remainder (value_re_15),
        .pivot     (pivot_15),
        .x         (x_15[15:0]),
        .corrected (corrected_re),
        .clipped   (corrected_clip_re)
    );

    qrd_array_correct u_correct_im (
        .remainder (value_im_15),
        .pivot     (pivot_15),
        .x         (x_15[31:16]),
        .corrected (corrected_im),
        .clipped   (corrected_clip_im)
    );

    assign result = correct_15 ? {corrected_im, corrected_re} :
                                 {value_im_15[15:0], value_re_15[15:0]};
    assign saturated = correct_15 ? corrected_clip_re | corrected_clip_im : clipped_15;

endmodule
