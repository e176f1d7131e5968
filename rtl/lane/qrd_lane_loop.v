module qrd_lane_loop #(
    parameter ARRAY_WIDTH = 2
) (
    input          clk,
    input          rst,
    input          running,
    input  [1:0]   phase,
    input  [3:0]   row,
    input  [4:0]   pass,
    input  [3:0]   slot,
    input  [4:0]   count,
    input  [159:0] row_head,
    output         row_pop,
    output reg         fb_rd_en,
    output reg [6:0]   fb_rd_addr,
    input  [63:0]      fb_rd_data,
    output reg         fb_wr_en,
    output reg [6:0]   fb_wr_addr,
    output [63:0]      fb_wr_data,
    output [63:0]      fb_wr_mask,
    output reg         flags_we,
    output reg [3:0]   flags_slot,
    output reg [3:0]   flags_value,
    input          seed_we,
    input  [7:0]   seed_addr,
    input  [31:0]  seed_wdata
);

    localparam QR = 2'd1;
    localparam BACKSUB = 2'd2;

    // operand and destination codes
    localparam P0 = 3'd0;
    localparam P1 = 3'd1;
    localparam P2 = 3'd2;
    localparam P3 = 3'd3;
    localparam P4 = 3'd4;
    localparam P5 = 3'd5;
    localparam FB_LO = 3'd6;
    localparam FB_HI = 3'd7;
    localparam ZERO = 3'd7;
    localparam NONE = 3'd7;

    // factor buffer words of a slot, low element first: A (z3, R00), B (z0, R11), C (z1, R22),
    // D (z2, R33), E (R01, R02), F (R03, R12), G (R13, R23)
    // back-substitution leaves x0 and x1 in F, x2 and x3 in G
    localparam WA = 3'd0;
    localparam WB = 3'd1;
    localparam WC = 3'd2;
    localparam WD = 3'd3;
    localparam WE = 3'd4;
    localparam WF = 3'd5;
    localparam WG = 3'd6;

    localparam ROUND_15 = 2'd0;
    localparam ROUND_12 = 2'd1;
    localparam ROUND_SHIFT = 2'd2;
    localparam CORRECT = 2'd3;

    // microcode fields
    localparam M_ROTATION = 0;
    localparam M_RECIPROCAL = 1;
    localparam M_ROW_LOAD = 2;
    localparam M_FLAGS_CLEAR = 3;
    localparam M_READ = 4;
    localparam M_READ_WORD = 5;
    localparam M_A = 8;
    localparam M_B = 11;
    localparam M_S = 14;
    localparam M_K_CONST = 17;
    localparam M_CONJ = 18;
    localparam M_POST = 19;
    localparam M_STASH_LO = 21;
    localparam M_STASH_HI = 24;
    localparam M_DEST = 27;
    localparam M_WRITE = 30;
    localparam M_WRITE_WORD = 31;
    localparam M_WRITE_HI = 34;
    localparam M_WRITE_R = 35;
    localparam M_FLAG = 36;
    localparam M_LAYER = 37;
    localparam M_FLAGS_OUT = 39;
    localparam M_BITS = 40;

    function [M_BITS-1:0] field;
        input integer position;
        input [2:0]   value;
        begin
            field = {{(M_BITS-3){1'b0}}, value} << position;
        end
    endfunction

    function [M_BITS-1:0] rotate_x;
        input [2:0] x_position;
        input [2:0] word;
        input       high;
        begin
            rotate_x = field(M_READ, 1) | field(M_READ_WORD, word) |
                       field(M_A, x_position) | field(M_B, high ? FB_HI : FB_LO) |
                       field(M_S, P5) | field(M_POST, ROUND_15) |
                       field(M_DEST, x_position - 3'd1) |
                       field(M_STASH_LO, NONE) | field(M_STASH_HI, NONE);
        end
    endfunction

    function [M_BITS-1:0] rotate_r;
        input [2:0] x_position;
        input [2:0] word;
        input       high;
        begin
            rotate_r = field(M_READ, 1) | field(M_READ_WORD, word) |
                       field(M_A, high ? FB_HI : FB_LO) | field(M_B, x_position) |
                       field(M_S, P5) | field(M_CONJ, 1) | field(M_POST, ROUND_15) |
                       field(M_DEST, NONE) | field(M_STASH_LO, NONE) | field(M_STASH_HI, NONE) |
                       field(M_WRITE, 1) | field(M_WRITE_WORD, word) | field(M_WRITE_HI, high);
        end
    endfunction

    function [M_BITS-1:0] write_r;
        input [2:0] word;
        begin
            write_r = field(M_ROTATION, 1) | field(M_WRITE, 1) | field(M_WRITE_WORD, word) |
                      field(M_WRITE_HI, 1) | field(M_WRITE_R, 1);
        end
    endfunction

    function [M_BITS-1:0] backsub;
        input [2:0] post;
        input [2:0] a;
        input [2:0] s;
        input [2:0] b;
        input [2:0] dest;
        begin
            backsub = field(M_POST, post) | field(M_A, a) | field(M_S, s) | field(M_B, b) |
                      field(M_K_CONST, 1) | field(M_DEST, dest);
        end
    endfunction

    function [M_BITS-1:0] read_stash;
        input [2:0] word;
        input [2:0] low;
        input [2:0] high;
        begin
            read_stash = field(M_READ, 1) | field(M_READ_WORD, word) |
                         field(M_STASH_LO, low) | field(M_STASH_HI, high);
        end
    endfunction

    function [M_BITS-1:0] flag;
        input [1:0] layer;
        begin
            flag = field(M_FLAG, 1) | field(M_LAYER, {1'b0, layer});
        end
    endfunction

    function [M_BITS-1:0] write_x;
        input [2:0] word;
        input       high;
        begin
            write_x = field(M_WRITE, 1) | field(M_WRITE_WORD, word) | field(M_WRITE_HI, high);
        end
    endfunction

    localparam [M_BITS-1:0] NO_STASH = (NONE << M_STASH_LO) | (NONE << M_STASH_HI);
    localparam [M_BITS-1:0] IDLE = NO_STASH | (NONE << M_DEST);

    // one row of QR, then back-substitution
    function [M_BITS-1:0] micro;
        input       valid;
        input       backsub_phase;
        input [4:0] pass_index;
        begin
            micro = IDLE;
            if (valid & !backsub_phase) begin
                case (pass_index)
                    5'd0:  micro = rotate_x(P1, WE, 0) | field(M_ROTATION, 1) | field(M_ROW_LOAD, 1) |
                                   write_r(WA);
                    5'd1:  micro = rotate_r(P1, WE, 0);
                    5'd2:  micro = rotate_x(P2, WE, 1);
                    5'd3:  micro = rotate_r(P2, WE, 1);
                    5'd4:  micro = rotate_x(P3, WF, 0);
                    5'd5:  micro = rotate_r(P3, WF, 0);
                    5'd6:  micro = rotate_x(P4, WB, 0);
                    5'd7:  micro = rotate_r(P4, WB, 0);
                    5'd8:  micro = rotate_x(P1, WF, 1) | write_r(WB);
                    5'd9:  micro = rotate_r(P1, WF, 1);
                    5'd10: micro = rotate_x(P2, WG, 0);
                    5'd11: micro = rotate_r(P2, WG, 0);
                    5'd12: micro = rotate_x(P3, WC, 0);
                    5'd13: micro = rotate_r(P3, WC, 0);
                    5'd14: micro = rotate_x(P1, WG, 1) | write_r(WC);
                    5'd15: micro = rotate_r(P1, WG, 1);
                    5'd16: micro = rotate_x(P2, WD, 0);
                    5'd17: micro = rotate_r(P2, WD, 0);
                    5'd18: micro = IDLE | write_r(WD);
                    default: micro = rotate_r(P1, WA, 0);
                endcase
            end else if (valid) begin
                case (pass_index)
                    // x3 = z3 rho3 and its correction
                    5'd0:  micro = read_stash(WD, P3, P4) | field(M_DEST, NONE) | field(M_FLAGS_CLEAR, 1);
                    5'd1:  micro = backsub(ROUND_SHIFT, FB_LO, ZERO, P0, P0) | field(M_RECIPROCAL, 1) |
                                   read_stash(WA, P5, NONE) | flag(3);
                    5'd2:  micro = backsub(CORRECT, P5, P4, P0, P0) | read_stash(WG, P4, P5) |
                                   write_x(WG, 1) | flag(3);
                    // x2 from t2 = z2 - R23 x3
                    5'd3:  micro = backsub(ROUND_12, P3, P5, P0, P3) | read_stash(WC, P5, P1) | flag(2);
                    5'd4:  micro = backsub(ROUND_SHIFT, P3, ZERO, P0, P2) | field(M_RECIPROCAL, 1) |
                                   NO_STASH | flag(2);
                    5'd5:  micro = backsub(CORRECT, P3, P1, P2, P1) | read_stash(WF, P2, P3) |
                                   write_x(WG, 0) | flag(2);
                    // x1 from t1 = z1 - R13 x3 - R12 x2
                    5'd6:  micro = backsub(ROUND_12, P5, P4, P0, P5) | NO_STASH | flag(1);
                    5'd7:  micro = backsub(ROUND_12, P5, P3, P1, P5) | read_stash(WB, NONE, P3) | flag(1);
                    5'd8:  micro = backsub(ROUND_SHIFT, P5, ZERO, P0, P4) | field(M_RECIPROCAL, 1) |
                                   NO_STASH | flag(1);
                    5'd9:  micro = backsub(CORRECT, P5, P3, P4, P4) | read_stash(WB, P5, NONE) |
                                   write_x(WF, 1) | flag(1);
                    // x0 from t0 = z0 - R03 x3 - R02 x2 - R01 x1
                    5'd10: micro = backsub(ROUND_12, P5, P2, P0, P5) | read_stash(WE, P3, P2) | flag(0);
                    5'd11: micro = backsub(ROUND_12, P5, P2, P1, P5) | NO_STASH | flag(0);
                    5'd12: micro = backsub(ROUND_12, P5, P3, P4, P5) | read_stash(WA, NONE, P2) | flag(0);
                    5'd13: micro = backsub(ROUND_SHIFT, P5, ZERO, P0, P3) | field(M_RECIPROCAL, 1) |
                                   NO_STASH | flag(0);
                    5'd14: micro = backsub(CORRECT, P5, P2, P3, NONE) | NO_STASH |
                                   write_x(WF, 0) | flag(0) | field(M_FLAGS_OUT, 1);
                    default: micro = IDLE;
                endcase
            end
        end
    endfunction

    // control travelling with each slot: valid, back-substitution, pass, row 0, idle slot, slot
    localparam CTL_BITS = 13;

    wire [CTL_BITS-1:0] ctl_now = {running & (phase == QR | phase == BACKSUB), phase == BACKSUB, pass,
                                   phase == QR & row == 4'd0, {1'b0, slot} >= count, slot};

    reg [CTL_BITS-1:0] ctl [1:15];

    always @(posedge clk) begin
        if (rst) begin
            ctl[1] <= {CTL_BITS{1'b0}};
        end else begin
            ctl[1] <= ctl_now;
        end
    end

    genvar stage;

    generate
        for (stage = 2; stage < 16; stage = stage + 1) begin : ctl_stage
            always @(posedge clk) begin
                if (rst) begin
                    ctl[stage] <= {CTL_BITS{1'b0}};
                end else begin
                    ctl[stage] <= ctl[stage - 1];
                end
            end
        end
    endgenerate

    wire [M_BITS-1:0] micro_1 = micro(ctl_now[12], ctl_now[11], ctl_now[10:6]);
    wire [M_BITS-1:0] micro_10 = micro(ctl[9][12], ctl[9][11], ctl[9][10:6]);
    wire [M_BITS-1:0] micro_13 = micro(ctl[12][12], ctl[12][11], ctl[12][10:6]);
    wire [M_BITS-1:0] micro_16 = micro(ctl[15][12], ctl[15][11], ctl[15][10:6]);

    // slot context P0 to P5 and C holds the row, s and c during QR, and operands and layer flags
    // (in C) during back-substitution
    localparam CTX_BITS = 208;

    reg [CTX_BITS-1:0] ctx [1:16];

    // stage 1: operand select
    reg  [15:0] pivot_14;
    reg  [15:0] pivot_15;
    reg  [15:0] pivot_16;

    wire        row_load = micro_1[M_ROW_LOAD];
    wire        row0_now = ctl_now[5];
    wire        idle_now = ctl_now[4];
    wire [159:0] row_in = idle_now ? 160'd0 : row_head;
    wire [31:0] generator_b = row_load ? row_in[31:0] : ctx[16][31:0];

    reg         generator_valid_1;
    reg         generator_op_1;
    reg  [15:0] generator_a_1;
    reg  [31:0] generator_b_1;

    assign row_pop = row_load;

    // The generator's operands change only in the slots that use it, about
    // one in six under traffic, so that its pipeline does not work on the
    // other slots' data. Its outputs are read only in those slots.
    wire generator_used = micro_1[M_ROTATION] | micro_1[M_RECIPROCAL];

    always @(posedge clk) begin
        generator_valid_1 <= generator_used;
        if (generator_used) begin
            generator_op_1 <= micro_1[M_RECIPROCAL];
            generator_a_1 <= row0_now ? 16'd0 : pivot_16;
            generator_b_1 <= micro_1[M_RECIPROCAL] ? 32'd0 : generator_b;
        end
    end

    always @(posedge clk) begin
        if (row_load) begin
            ctx[1] <= {48'd0, row_in};
        end else if (micro_1[M_FLAGS_CLEAR]) begin
            ctx[1] <= {16'd0, ctx[16][191:0]};
        end else begin
            ctx[1] <= ctx[16];
        end
    end

    // stages 2 to 12: the context waits in a store of ten entries, one
    // written each cycle. The entry read into ctx[12] at an edge is the one
    // written at that edge, ten cycles after its last write, so ctx[12] holds
    // ctx[1] eleven cycles late, as a shift register would, while only one
    // entry is clocked.
    localparam STORE_ENTRIES = 10;

    reg [CTX_BITS-1:0]      ctx_store [0:STORE_ENTRIES-1];
    reg [STORE_ENTRIES-1:0] store_turn;
    reg [CTX_BITS-1:0]      store_out;

    always @(posedge clk) begin
        if (rst) begin
            store_turn <= {{(STORE_ENTRIES-1){1'b0}}, 1'b1};
        end else begin
            store_turn <= {store_turn[STORE_ENTRIES-2:0], store_turn[STORE_ENTRIES-1]};
        end
    end

    generate
        for (stage = 0; stage < STORE_ENTRIES; stage = stage + 1) begin : ctx_entry
            always @(posedge clk) begin
                if (store_turn[stage]) begin
                    ctx_store[stage] <= ~ctx[1];
                end
            end
        end
    endgenerate

    integer entry;

    always @* begin
        store_out = {CTX_BITS{1'b0}};
        for (entry = 0; entry < STORE_ENTRIES; entry = entry + 1) begin
            store_out = store_out | ({CTX_BITS{store_turn[entry]}} & ~ctx_store[entry]);
        end
    end

    always @(posedge clk) begin
        ctx[12] <= store_out;
    end

    // stages 2 to 13: rotation generator
    wire [15:0] generator_c;
    wire [15:0] generator_s_re;
    wire [15:0] generator_s_im;
    wire [15:0] generator_r;
    wire [15:0] generator_rho;
    wire [4:0]  generator_rho_shift;
    wire        generator_sat;

    qrd_rotgen u_rotgen (
        .clk           (clk),
        .in_valid      (generator_valid_1),
        .in_op         (generator_op_1),
        .in_a          (generator_a_1),
        .in_b_re       (generator_b_1[15:0]),
        .in_b_im       (generator_b_1[31:16]),
        .seed_we       (seed_we),
        .seed_addr     (seed_addr),
        .seed_wdata    (seed_wdata),
        .out_valid     (),
        .out_c         (generator_c),
        .out_s_re      (generator_s_re),
        .out_s_im      (generator_s_im),
        .out_r         (generator_r),
        .out_zero      (),
        .out_rho       (generator_rho),
        .out_rho_shift (generator_rho_shift),
        .out_sat       (generator_sat)
    );

    // the lane writes the seed table only while the generator is idle; the
    // generator's valid pipeline has no reset, so the check starts after reset
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(seed_we && $past(generator_valid_1, 3)));

    // stage 10: factor buffer read address
    wire [3:0] slot_10 = ctl[9][3:0];

    always @(posedge clk) begin
        fb_rd_en <= micro_10[M_READ];
        fb_rd_addr <= {slot_10, 3'd0} - {3'd0, slot_10} + {4'd0, micro_10[M_READ_WORD +: 3]};
    end

    // stage 12: read data registered beside the macro
    reg [63:0] fb_word_12;

    always @(posedge clk) begin
        fb_word_12 <= fb_rd_data;
    end

    // stage 13: array operands on their own registers, stash into the context
    wire        row0_13 = ctl[12][5];
    wire [31:0] fb_lo = row0_13 ? 32'd0 : fb_word_12[31:0];
    wire [31:0] fb_hi = row0_13 ? 32'd0 : fb_word_12[63:32];
    wire [CTX_BITS-1:0] ctx_12 = ctx[12];

    function [31:0] operand;
        input [2:0]          code;
        input [CTX_BITS-1:0] frame;
        input [31:0]         low;
        input [31:0]         high;
        begin
            case (code)
                P0: operand = frame[31:0];
                P1: operand = frame[63:32];
                P2: operand = frame[95:64];
                P3: operand = frame[127:96];
                P4: operand = frame[159:128];
                P5: operand = frame[191:160];
                FB_LO: operand = low;
                default: operand = high;
            endcase
        end
    endfunction

    function [CTX_BITS-1:0] place;
        input [CTX_BITS-1:0] frame;
        input [2:0]          code;
        input [31:0]         value;
        begin
            place = frame;
            case (code)
                P0: place[31:0] = value;
                P1: place[63:32] = value;
                P2: place[95:64] = value;
                P3: place[127:96] = value;
                P4: place[159:128] = value;
                P5: place[191:160] = value;
                default: place = frame;
            endcase
        end
    endfunction

    reg [31:0] op_a_13;
    reg [31:0] op_b_13;
    reg [32:0] op_s_13;
    reg [15:0] op_k_13;
    // an R' pass takes -conj(s), so the array always subtracts and -s_re needs a 17th bit
    wire [31:0] s_picked = operand(micro_13[M_S +: 3], ctx_12, fb_lo, fb_hi);

    reg [1:0]  post_13;
    reg [15:0] pivot_13;
    reg        rotation_13;
    reg        reciprocal_13;

    always @(posedge clk) begin
        op_a_13 <= operand(micro_13[M_A +: 3], ctx_12, fb_lo, fb_hi);
        op_b_13 <= operand(micro_13[M_B +: 3], ctx_12, fb_lo, fb_hi);
        op_s_13 <= micro_13[M_S +: 3] == ZERO ? 33'd0 :
                   micro_13[M_CONJ] ? {s_picked[31:16], -{s_picked[15], s_picked[15:0]}} :
                                      {s_picked[31:16], s_picked[15], s_picked[15:0]};
        op_k_13 <= micro_13[M_K_CONST] ? 16'd4096 : ctx_12[207:192];
        post_13 <= micro_13[M_POST +: 2];
        pivot_13 <= fb_word_12[47:32];
        rotation_13 <= micro_13[M_ROTATION];
        reciprocal_13 <= micro_13[M_RECIPROCAL];
        ctx[13] <= place(place(ctx_12, micro_13[M_STASH_LO +: 3], fb_lo), micro_13[M_STASH_HI +: 3], fb_hi);
    end

    // stage 14: a rotation takes c and s straight from the generator and keeps them for its row
    wire [15:0] array_k = rotation_13 ? generator_c : reciprocal_13 ? generator_rho : op_k_13;
    wire [32:0] array_s = rotation_13 ? {generator_s_im, generator_s_re[15], generator_s_re} : op_s_13;

    reg [15:0] r_14;
    reg [15:0] r_15;
    reg        rho_sat_14;
    reg        rho_sat_15;

    always @(posedge clk) begin
        ctx[14] <= rotation_13 ? {generator_c, generator_s_im, generator_s_re, ctx[13][159:0]} : ctx[13];
        ctx[15] <= ctx[14];
        r_14 <= generator_r;
        r_15 <= r_14;
        rho_sat_14 <= reciprocal_13 & generator_sat;
        rho_sat_15 <= rho_sat_14;
        pivot_14 <= pivot_13;
        pivot_15 <= pivot_14;
        pivot_16 <= pivot_15;
    end

    // stages 14 and 15: array
    wire [31:0] array_result;
    wire        array_saturated;

    qrd_array #(
        .ARRAY_WIDTH (ARRAY_WIDTH)
    ) u_array (
        .clk       (clk),
        .post      (post_13),
        .shift     (generator_rho_shift),
        .k         (array_k),
        .a_re      (op_a_13[15:0]),
        .a_im      (op_a_13[31:16]),
        .s_re      (array_s[16:0]),
        .s_im      (array_s[32:17]),
        .b_re      (op_b_13[15:0]),
        .b_im      (op_b_13[31:16]),
        .result    (array_result),
        .saturated (array_saturated)
    );

    // stage 16: write-back to the context and the factor buffer, layer flags
    wire [3:0]  slot_16 = ctl[15][3:0];
    wire [1:0]  layer_16 = micro_16[M_LAYER +: 2];
    // the product with the reciprocal is not flagged, its correction is
    wire        layer_flag = micro_16[M_FLAG] &
                             (rho_sat_15 | (array_saturated & micro_16[M_POST +: 2] != ROUND_SHIFT));
    wire [3:0]  layer_bits = {3'd0, layer_flag} << layer_16;
    wire [CTX_BITS-1:0] ctx_placed = place(ctx[15], micro_16[M_DEST +: 3], array_result);

    reg [31:0] fb_wr_value;
    reg        fb_wr_high;

    always @(posedge clk) begin
        ctx[16] <= {ctx_placed[207:196], ctx_placed[195:192] | layer_bits, ctx_placed[191:0]};
        fb_wr_en <= micro_16[M_WRITE];
        fb_wr_addr <= {slot_16, 3'd0} - {3'd0, slot_16} + {4'd0, micro_16[M_WRITE_WORD +: 3]};
        fb_wr_value <= micro_16[M_WRITE_R] ? {16'd0, r_15} : array_result;
        fb_wr_high <= micro_16[M_WRITE_HI];
        flags_we <= micro_16[M_FLAGS_OUT];
        flags_slot <= slot_16;
        flags_value <= ctx[15][195:192] | layer_bits;
    end

    assign fb_wr_data = {fb_wr_value, fb_wr_value};
    assign fb_wr_mask = fb_wr_high ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

endmodule
