module qrd_rotgen (
  input clk,
  input in_valid,
  input in_op,
  input [15:0] in_a,
  input signed [15:0] in_b_re,
  input signed [15:0] in_b_im,
  input seed_we,
  input [7:0] seed_addr,
  input [31:0] seed_wdata,
  output out_valid,
  output [15:0] out_c,
  output signed [15:0] out_s_re,
  output signed [15:0] out_s_im,
  output [15:0] out_r,
  output out_zero,
  output [15:0] out_rho,
  output [4:0] out_rho_shift,
  output out_sat
);

  // stage 2 squares
  reg s2_valid;
  reg s2_op;
  reg s2_zero;
  reg [14:0] s2_a;
  reg signed [15:0] s2_re;
  reg signed [15:0] s2_im;
  reg [29:0] s2_square_a;
  reg [30:0] s2_square_re;
  reg [30:0] s2_square_im;

  always @(posedge clk) begin
    s2_valid <= in_valid;
    s2_op <= in_op;
    s2_zero <= (in_a[14:0] == 15'd0) && (in_b_re == 16'sd0) && (in_b_im == 16'sd0);
    s2_a <= in_a[14:0];
    s2_re <= in_b_re;
    s2_im <= in_b_im;
    s2_square_a <= in_a[14:0] * in_a[14:0];
    s2_square_re <= in_b_re * in_b_re;
    s2_square_im <= in_b_im * in_b_im;
  end

  // stage 3 sum and leading zero pairs
  wire [31:0] sum = s2_square_a + s2_square_re + s2_square_im;
  wire zero_above_16 = (sum[31:16] == 16'd0);
  wire [15:0] window_16 = zero_above_16 ? sum[15:0] : sum[31:16];
  wire zero_above_8 = (window_16[15:8] == 8'd0);
  wire [7:0] window_8 = zero_above_8 ? window_16[7:0] : window_16[15:8];
  wire zero_above_4 = (window_8[7:4] == 4'd0);
  wire [3:0] window_4 = zero_above_4 ? window_8[3:0] : window_8[7:4];
  wire zero_above_2 = (window_4[3:2] == 2'd0);
  wire octave = zero_above_2 ? window_4[1] : window_4[3];

  reg s3_valid;
  reg s3_op;
  reg s3_zero;
  reg [14:0] s3_a;
  reg signed [15:0] s3_re;
  reg signed [15:0] s3_im;
  reg [31:0] s3_sum;
  reg [3:0] s3_shift;
  reg s3_octave;

  always @(posedge clk) begin
    s3_valid <= s2_valid;
    s3_op <= s2_op;
    s3_zero <= s2_zero;
    s3_a <= s2_a;
    s3_re <= s2_re;
    s3_im <= s2_im;
    s3_sum <= sum;
    s3_shift <= {zero_above_16, zero_above_8, zero_above_4, zero_above_2};
    s3_octave <= octave;
  end

  // stage 4 normalize and table index
  // keep this stage light because the regularization floor will be added here
  wire [31:0] normalized = s3_sum << {s3_shift, 1'b0};
  wire [6:0] segment = s3_octave ? normalized[30:24] : normalized[29:23];

  reg s4_valid;
  reg s4_op;
  reg s4_zero;
  reg [14:0] s4_a;
  reg signed [15:0] s4_re;
  reg signed [15:0] s4_im;
  reg [31:0] s4_sn;
  reg [3:0] s4_shift;
  reg s4_octave;
  reg [7:0] s4_index;

  always @(posedge clk) begin
    s4_valid <= s3_valid;
    s4_op <= s3_op;
    s4_zero <= s3_zero;
    s4_a <= s3_a;
    s4_re <= s3_re;
    s4_im <= s3_im;
    s4_sn <= normalized;
    s4_shift <= s3_shift;
    s4_octave <= s3_octave;
    s4_index <= {s3_octave, segment};
  end

  // stage 5 table read, operands scaled with the sum
  wire [31:0] seed_rdata;

  qrd_seed_ram u_seed_ram (
    .clk(clk),
    .ce(seed_we | s4_valid),
    .we(seed_we),
    .addr(seed_we ? seed_addr : s4_index),
    .wdata(seed_wdata),
    .rdata(seed_rdata)
  );

  wire [15:0] a_scaled = {1'b0, s4_a} << s4_shift;
  wire signed [16:0] re_scaled = {s4_re[15], s4_re} << s4_shift;
  wire signed [16:0] im_scaled = {s4_im[15], s4_im} << s4_shift;

  reg s5_valid;
  reg s5_op;
  reg s5_zero;
  reg [15:0] s5_a;
  reg signed [16:0] s5_re;
  reg signed [16:0] s5_im;
  reg [31:0] s5_sn;
  reg [3:0] s5_shift;
  reg [15:0] s5_offset;

  always @(posedge clk) begin
    s5_valid <= s4_valid;
    s5_op <= s4_op;
    s5_zero <= s4_zero;
    s5_a <= a_scaled;
    s5_re <= re_scaled;
    s5_im <= im_scaled;
    s5_sn <= s4_sn;
    s5_shift <= s4_shift;
    s5_offset <= s4_octave ? s4_sn[23:8] : s4_sn[22:7];
  end

  // stage 6 seed tangent, t = 8 slope - floor(d curve / 2^16)
  // products leave their stage in carry-save form and the next stage adds the two rows, so that
  // a multiplier operand comes from an adder rather than straight from a wide-fanout flop
  wire [16:0] seed_base = seed_rdata[31:15];
  wire [9:0] seed_slope = seed_rdata[14:5];
  wire [4:0] seed_curve = seed_rdata[4:0];
  wire [28:0] tangent_sum;
  wire [28:0] tangent_carry;

  // 8 slope 2^16 + 2^16 - 1 - d curve, whose bits 28:16 are t
  qrd_rotgen_booth #(
    .X_WIDTH(16),
    .Y_WIDTH(5),
    .WIDTH(29),
    .SUBTRACT(1)
  ) u_tangent (
    .x(s5_offset),
    .y(seed_curve),
    .addend({seed_slope, 3'b000, 16'hffff}),
    .sum(tangent_sum),
    .carry(tangent_carry)
  );

  wire [16:0] tangent_low = {1'b0, tangent_sum[15:0]} + {1'b0, tangent_carry[15:0]};

  reg s6_valid;
  reg s6_op;
  reg s6_zero;
  reg [15:0] s6_a;
  reg signed [16:0] s6_re;
  reg signed [16:0] s6_im;
  reg [31:0] s6_sn;
  reg [3:0] s6_shift;
  reg [15:0] s6_offset;
  reg [16:0] s6_base;
  reg [12:0] s6_tangent_sum;
  reg [12:0] s6_tangent_carry;
  reg s6_tangent_cin;

  always @(posedge clk) begin
    s6_valid <= s5_valid;
    s6_op <= s5_op;
    s6_zero <= s5_zero;
    s6_a <= s5_a;
    s6_re <= s5_re;
    s6_im <= s5_im;
    s6_sn <= s5_sn;
    s6_shift <= s5_shift;
    s6_offset <= s5_offset;
    s6_base <= seed_base;
    s6_tangent_sum <= tangent_sum[28:16];
    s6_tangent_carry <= tangent_carry[28:16];
    s6_tangent_cin <= tangent_low[16];
  end

  // stage 7 quadratic seed, y0 = 2^17 + base - floor(d t / 2^18)
  wire [12:0] tangent = s6_tangent_sum + s6_tangent_carry + {12'd0, s6_tangent_cin};
  wire [35:0] seed_sum;
  wire [35:0] seed_carry;

  qrd_rotgen_booth #(
    .X_WIDTH(13),
    .Y_WIDTH(16),
    .WIDTH(36),
    .SUBTRACT(1)
  ) u_seed (
    .x(tangent),
    .y(s6_offset),
    .addend({1'b1, s6_base, 18'h3ffff}),
    .sum(seed_sum),
    .carry(seed_carry)
  );

  wire [18:0] seed_low = {1'b0, seed_sum[17:0]} + {1'b0, seed_carry[17:0]};

  reg s7_valid;
  reg s7_op;
  reg s7_zero;
  reg [15:0] s7_a;
  reg signed [16:0] s7_re;
  reg signed [16:0] s7_im;
  reg [31:0] s7_sn;
  reg [3:0] s7_shift;
  reg [17:0] s7_seed_sum;
  reg [17:0] s7_seed_carry;
  reg s7_seed_cin;

  always @(posedge clk) begin
    s7_valid <= s6_valid;
    s7_op <= s6_op;
    s7_zero <= s6_zero;
    s7_a <= s6_a;
    s7_re <= s6_re;
    s7_im <= s6_im;
    s7_sn <= s6_sn;
    s7_shift <= s6_shift;
    s7_seed_sum <= seed_sum[35:18];
    s7_seed_carry <= seed_carry[35:18];
    s7_seed_cin <= seed_low[18];
  end

  // stage 8 newton, root estimate u = floor(floor(sn / 2^8) y0 / 2^15)
  wire [17:0] seed = s7_seed_sum + s7_seed_carry + {17'd0, s7_seed_cin};
  wire [41:0] root_sum;
  wire [41:0] root_carry;

  qrd_rotgen_booth #(
    .X_WIDTH(18),
    .Y_WIDTH(24),
    .WIDTH(42)
  ) u_root (
    .x(seed),
    .y(s7_sn[31:8]),
    .addend(42'd0),
    .sum(root_sum),
    .carry(root_carry)
  );

  wire [15:0] root_low = {1'b0, root_sum[14:0]} + {1'b0, root_carry[14:0]};

  reg s8_valid;
  reg s8_op;
  reg s8_zero;
  reg [15:0] s8_a;
  reg signed [16:0] s8_re;
  reg signed [16:0] s8_im;
  reg [31:0] s8_sn;
  reg [3:0] s8_shift;
  reg [17:0] s8_seed;
  reg [26:0] s8_root_sum;
  reg [26:0] s8_root_carry;
  reg s8_root_cin;

  always @(posedge clk) begin
    s8_valid <= s7_valid;
    s8_op <= s7_op;
    s8_zero <= s7_zero;
    s8_a <= s7_a;
    s8_re <= s7_re;
    s8_im <= s7_im;
    s8_sn <= s7_sn;
    s8_shift <= s7_shift;
    s8_seed <= seed;
    s8_root_sum <= root_sum[41:15];
    s8_root_carry <= root_carry[41:15];
    s8_root_cin <= root_low[15];
  end

  // stage 9 newton, error term eps = floor((2^43 - u y0) / 2^19)
  // bits 29:19 are all that is kept, so the product is formed modulo 2^30 where 2^43 vanishes
  wire [26:0] root = s8_root_sum + s8_root_carry + {26'd0, s8_root_cin};
  wire [29:0] error_sum;
  wire [29:0] error_carry;

  qrd_rotgen_booth #(
    .X_WIDTH(27),
    .Y_WIDTH(18),
    .WIDTH(30),
    .SUBTRACT(1)
  ) u_error (
    .x(root),
    .y(s8_seed),
    .addend(30'd0),
    .sum(error_sum),
    .carry(error_carry)
  );

  wire [19:0] error_low = {1'b0, error_sum[18:0]} + {1'b0, error_carry[18:0]};

  reg s9_valid;
  reg s9_op;
  reg s9_zero;
  reg [15:0] s9_a;
  reg signed [16:0] s9_re;
  reg signed [16:0] s9_im;
  reg [31:0] s9_sn;
  reg [3:0] s9_shift;
  reg [17:0] s9_seed;
  reg [10:0] s9_error_sum;
  reg [10:0] s9_error_carry;
  reg s9_error_cin;

  always @(posedge clk) begin
    s9_valid <= s8_valid;
    s9_op <= s8_op;
    s9_zero <= s8_zero;
    s9_a <= s8_a;
    s9_re <= s8_re;
    s9_im <= s8_im;
    s9_sn <= s8_sn;
    s9_shift <= s8_shift;
    s9_seed <= s8_seed;
    s9_error_sum <= error_sum[29:19];
    s9_error_carry <= error_carry[29:19];
    s9_error_cin <= error_low[19];
  end

  // stage 10 newton, update
  // the error term is below 2^-14, so ten bits of the seed are enough for the update
  wire signed [10:0] error = s9_error_sum + s9_error_carry + {10'd0, s9_error_cin};
  wire signed [21:0] correction_product = $signed({1'b0, s9_seed[17:8]}) * error;
  wire signed [7:0] correction = correction_product[21:14];

  // bits 20:8 of y1 differ from those of 8 y0 by at most one, and the step is taken in stage 11
  // so that the sign of the correction does not fan out to thirteen bits here
  wire [8:0] refined_low = {1'b0, s9_seed[4:0], 3'b000} + {1'b0, correction};

  reg s10_valid;
  reg s10_op;
  reg s10_zero;
  reg [15:0] s10_a;
  reg signed [16:0] s10_re;
  reg signed [16:0] s10_im;
  reg [31:0] s10_sn;
  reg [33:0] s10_step_sn;
  reg [3:0] s10_shift;
  reg [12:0] s10_seed_high;
  reg [7:0] s10_refined_low;
  reg s10_refined_up;
  reg s10_refined_down;

  always @(posedge clk) begin
    s10_valid <= s9_valid;
    s10_op <= s9_op;
    s10_zero <= s9_zero;
    s10_a <= s9_a;
    s10_re <= s9_re;
    s10_im <= s9_im;
    s10_sn <= s9_sn;
    s10_step_sn <= s9_op ? {s9_sn, 2'b00} : {2'b00, s9_sn};
    s10_shift <= s9_shift;
    s10_seed_high <= s9_seed[17:5];
    s10_refined_low <= refined_low[7:0];
    s10_refined_up <= refined_low[8] & ~correction[7];
    s10_refined_down <= ~refined_low[8] & correction[7];
  end

  // stage 11 y1, midpoint and the first residual product B = sn M
  wire [12:0] refined_high = s10_refined_up ? s10_seed_high + 13'd1 : (s10_refined_down ? s10_seed_high - 13'd1 : s10_seed_high);
  wire [20:0] refined = {refined_high, s10_refined_low};

  // the op moves only the three low bits of the midpoint
  wire [18:0] midpoint_11 = {refined[20:5], s10_op ? 3'b100 : {refined[4:3], 1'b1}};
  wire [50:0] product_sum;
  wire [50:0] product_carry;

  qrd_rotgen_booth #(
    .X_WIDTH(32),
    .Y_WIDTH(19),
    .WIDTH(51)
  ) u_product (
    .x(s10_sn),
    .y(midpoint_11),
    .addend(51'd0),
    .sum(product_sum),
    .carry(product_carry)
  );

  reg s11_valid;
  reg s11_op;
  reg s11_zero;
  reg [15:0] s11_a;
  reg signed [16:0] s11_re;
  reg signed [16:0] s11_im;
  reg [33:0] s11_step_sn;
  reg [3:0] s11_shift;
  reg [17:0] s11_truncated;
  reg [15:0] s11_top_a;
  reg signed [16:0] s11_top_re;
  reg signed [16:0] s11_top_im;
  reg [50:0] s11_product_sum;
  reg [50:0] s11_product_carry;

  always @(posedge clk) begin
    s11_valid <= s10_valid;
    s11_op <= s10_op;
    s11_zero <= s10_zero;
    s11_a <= s10_a;
    s11_re <= s10_re;
    s11_im <= s10_im;
    s11_step_sn <= s10_step_sn;
    s11_shift <= s10_shift;
    s11_truncated <= refined[20:3];
    s11_top_a <= refined[20] ? s10_a : 16'd0;
    s11_top_re <= refined[20] ? s10_re : 17'sd0;
    s11_top_im <= refined[20] ? s10_im : 17'sd0;
    s11_product_sum <= product_sum;
    s11_product_carry <= product_carry;
  end

  // stage 12 residual, both root candidates and the products with the lower candidate
  wire [50:0] product = s11_product_sum + s11_product_carry;
  wire [17:0] candidate = {s11_truncated[17:2], s11_op ? 2'b00 : s11_truncated[1:0]};
  wire [18:0] midpoint = {s11_truncated[17:2], s11_op ? 3'b100 : {s11_truncated[1:0], 1'b1}};

  // sn M^2 modulo 2^56, whose bit 55 is the sign of its distance from 2^68
  wire [55:0] residual_sum;
  wire [55:0] residual_carry;

  qrd_rotgen_booth #(
    .X_WIDTH(51),
    .Y_WIDTH(19),
    .WIDTH(56)
  ) u_residual (
    .x(product),
    .y(midpoint),
    .addend(56'd0),
    .sum(residual_sum),
    .carry(residual_carry)
  );

  wire [51:0] total_down = {1'b0, product} - {18'd0, s11_step_sn};
  wire [51:0] total_up = {1'b0, product} + {18'd0, s11_step_sn};
  wire [18:0] twice_root_down = total_down[51:33] >> s11_shift;
  wire [18:0] twice_root_up = total_up[51:33] >> s11_shift;

  // a T and b T, where the rows of bit 17 of T are formed in stage 11 because that bit would
  // otherwise select whole rows straight from its flop
  wire [33:0] cosine_sum;
  wire [33:0] cosine_carry;
  wire [36:0] sine_re_sum;
  wire [36:0] sine_re_carry;
  wire [36:0] sine_im_sum;
  wire [36:0] sine_im_carry;

  qrd_rotgen_booth #(
    .X_WIDTH(16),
    .Y_WIDTH(17),
    .WIDTH(34)
  ) u_cosine (
    .x(s11_a),
    .y(candidate[16:0]),
    .addend({1'b0, s11_top_a, 17'd0}),
    .sum(cosine_sum),
    .carry(cosine_carry)
  );

  qrd_rotgen_booth #(
    .X_WIDTH(17),
    .Y_WIDTH(17),
    .WIDTH(37),
    .X_SIGNED(1)
  ) u_sine_re (
    .x(s11_re),
    .y(candidate[16:0]),
    .addend({{3{s11_top_re[16]}}, s11_top_re, 17'd0}),
    .sum(sine_re_sum),
    .carry(sine_re_carry)
  );

  qrd_rotgen_booth #(
    .X_WIDTH(17),
    .Y_WIDTH(17),
    .WIDTH(37),
    .X_SIGNED(1)
  ) u_sine_im (
    .x(s11_im),
    .y(candidate[16:0]),
    .addend({{3{s11_top_im[16]}}, s11_top_im, 17'd0}),
    .sum(sine_im_sum),
    .carry(sine_im_carry)
  );

  wire [18:0] candidate_up = {1'b0, candidate} + (s11_op ? 19'd4 : 19'd1);
  wire [4:0] rho_shift_down = 5'd19 - {1'b0, s11_shift};

  reg s12_valid;
  reg s12_op;
  reg s12_zero;
  reg [15:0] s12_a;
  reg signed [16:0] s12_re;
  reg signed [16:0] s12_im;
  reg [55:0] s12_residual_sum;
  reg [55:0] s12_residual_carry;
  reg [16:0] s12_twice_root_down;
  reg [16:0] s12_twice_root_up;
  reg [33:0] s12_cosine_sum;
  reg [33:0] s12_cosine_carry;
  reg [36:0] s12_sine_re_sum;
  reg [36:0] s12_sine_re_carry;
  reg [36:0] s12_sine_im_sum;
  reg [36:0] s12_sine_im_carry;
  reg [15:0] s12_rho_down;
  reg [15:0] s12_rho_up;
  reg [4:0] s12_rho_shift_down;
  reg [4:0] s12_rho_shift_up;

  always @(posedge clk) begin
    s12_valid <= s11_valid;
    s12_op <= s11_op;
    s12_zero <= s11_zero;
    s12_a <= s11_a;
    s12_re <= s11_re;
    s12_im <= s11_im;
    s12_residual_sum <= residual_sum;
    s12_residual_carry <= residual_carry;
    s12_twice_root_down <= twice_root_down[16:0];
    s12_twice_root_up <= twice_root_up[16:0];
    s12_cosine_sum <= cosine_sum;
    s12_cosine_carry <= cosine_carry;
    s12_sine_re_sum <= sine_re_sum;
    s12_sine_re_carry <= sine_re_carry;
    s12_sine_im_sum <= sine_im_sum;
    s12_sine_im_carry <= sine_im_carry;
    s12_rho_down <= candidate[17:2];
    s12_rho_up <= candidate_up[18] ? 16'h8000 : candidate_up[17:2];
    s12_rho_shift_down <= rho_shift_down;
    s12_rho_shift_up <= rho_shift_down - {4'd0, candidate_up[18]};
  end

  // stage 13 residual sign, then c, s, r and rho
  wire [55:0] residual = s12_residual_sum + s12_residual_carry;
  wire increment = residual[55];

  wire [17:0] a_step = s12_op ? {s12_a, 2'b00} : {2'b00, s12_a};
  wire [33:0] c_sum = s12_cosine_sum + s12_cosine_carry + (increment ? {16'd0, a_step} : 34'd0) + 34'h20000;
  wire [15:0] cosine = {c_sum[33] | s12_zero, c_sum[32:18]};

  wire [18:0] re_step = s12_op ? {s12_re, 2'b00} : {{2{s12_re[16]}}, s12_re};
  wire [36:0] re_round = s12_re[16] ? 37'h1ffff : 37'h20000;
  wire [36:0] re_sum = s12_sine_re_sum + s12_sine_re_carry + (increment ? {{18{re_step[18]}}, re_step} : 37'd0) + re_round;
  wire signed [18:0] re_rounded = re_sum[36:18];
  wire [15:0] sine_re = (re_rounded > 19'sd32767) ? 16'h7fff : re_rounded[15:0];

  wire [18:0] im_step = s12_op ? {s12_im, 2'b00} : {{2{s12_im[16]}}, s12_im};
  wire [36:0] im_round = s12_im[16] ? 37'h1ffff : 37'h20000;
  wire [36:0] im_sum = s12_sine_im_sum + s12_sine_im_carry + (increment ? {{18{im_step[18]}}, im_step} : 37'd0) + im_round;
  wire signed [18:0] im_rounded = im_sum[36:18];
  wire [15:0] sine_im = (im_rounded > 19'sd32767) ? 16'h7fff : im_rounded[15:0];

  wire [16:0] twice_root = increment ? s12_twice_root_up : s12_twice_root_down;
  wire [17:0] root_rounded = {1'b0, twice_root} + 18'd1;
  wire [15:0] radius = root_rounded[16] ? 16'h7fff : root_rounded[16:1];

  wire [15:0] rho = increment ? s12_rho_up : s12_rho_down;
  wire [4:0] rho_shift = increment ? s12_rho_shift_up : s12_rho_shift_down;

  reg s13_valid;
  reg [15:0] s13_c;
  reg [15:0] s13_s_re;
  reg [15:0] s13_s_im;
  reg [15:0] s13_r;
  reg s13_zero;
  reg [15:0] s13_rho;
  reg [4:0] s13_rho_shift;
  reg s13_sat;

  always @(posedge clk) begin
    s13_valid <= s12_valid;
    s13_c <= cosine;
    s13_s_re <= sine_re;
    s13_s_im <= sine_im;
    s13_r <= radius;
    s13_zero <= s12_zero;
    s13_rho <= s12_zero ? 16'hffff : rho;
    s13_rho_shift <= s12_zero ? 5'd3 : rho_shift;
    s13_sat <= s12_zero & s12_op;
  end

  assign out_valid = s13_valid;
  assign out_c = s13_c;
  assign out_s_re = s13_s_re;
  assign out_s_im = s13_s_im;
  assign out_r = s13_r;
  assign out_zero = s13_zero;
  assign out_rho = s13_rho;
  assign out_rho_shift = s13_rho_shift;
  assign out_sat = s13_sat;

endmodule
