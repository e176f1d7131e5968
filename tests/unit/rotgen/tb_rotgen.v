`timescale 1ns / 1ps

module tb_rotgen;

  localparam LATENCY = 12;
  localparam MAX_VECTORS = 65536;

  reg clk;
  reg in_valid;
  reg in_op;
  reg [15:0] in_a;
  reg signed [15:0] in_b_re;
  reg signed [15:0] in_b_im;
  reg seed_we;
  reg [7:0] seed_addr;
  reg [31:0] seed_wdata;

  wire out_valid;
  wire [15:0] out_c;
  wire signed [15:0] out_s_re;
  wire signed [15:0] out_s_im;
  wire [15:0] out_r;
  wire out_zero;
  wire [15:0] out_rho;
  wire [4:0] out_rho_shift;
  wire out_sat;

  qrd_rotgen dut (
    .clk(clk),
    .in_valid(in_valid),
    .in_op(in_op),
    .in_a(in_a),
    .in_b_re(in_b_re),
    .in_b_im(in_b_im),
    .seed_we(seed_we),
    .seed_addr(seed_addr),
    .seed_wdata(seed_wdata),
    .out_valid(out_valid),
    .out_c(out_c),
    .out_s_re(out_s_re),
    .out_s_im(out_s_im),
    .out_r(out_r),
    .out_zero(out_zero),
    .out_rho(out_rho),
    .out_rho_shift(out_rho_shift),
    .out_sat(out_sat)
  );

  reg [31:0] seed_words [0:255];
  reg [15:0] operand_op [0:MAX_VECTORS-1];
  reg [15:0] operand_a [0:MAX_VECTORS-1];
  reg [15:0] operand_re [0:MAX_VECTORS-1];
  reg [15:0] operand_im [0:MAX_VECTORS-1];
  reg [15:0] operand_gap [0:MAX_VECTORS-1];
  reg [15:0] expect_c [0:MAX_VECTORS-1];
  reg [15:0] expect_s_re [0:MAX_VECTORS-1];
  reg [15:0] expect_s_im [0:MAX_VECTORS-1];
  reg [15:0] expect_r [0:MAX_VECTORS-1];
  reg [15:0] expect_zero [0:MAX_VECTORS-1];
  reg [15:0] expect_rho [0:MAX_VECTORS-1];
  reg [15:0] expect_rho_shift [0:MAX_VECTORS-1];
  reg [15:0] expect_sat [0:MAX_VECTORS-1];
  integer applied_cycle [0:MAX_VECTORS-1];
  reg [17:0] expect_seed [0:MAX_VECTORS-1];
  reg [26:0] expect_root [0:MAX_VECTORS-1];
  reg [10:0] expect_error [0:MAX_VECTORS-1];
  reg [20:0] expect_refined [0:MAX_VECTORS-1];
  integer newton_vectors;
  integer seed_checked;
  integer root_checked;
  integer error_checked;
  integer refined_checked;

  integer vectors;
  integer applied;
  integer checked;
  integer errors;
  integer cycle;
  integer file;
  integer fields;
  integer index;
  reg [255:0] path;

  initial begin
    clk = 1'b0;
    forever #0.625 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // load the operands and the expected results
  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL no +vectors=");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %0s", path);
      $finish;
    end
    vectors = 0;
    fields = 13;
    while (fields == 13 && vectors < MAX_VECTORS) begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h\n",
        operand_gap[vectors], operand_op[vectors], operand_a[vectors], operand_re[vectors], operand_im[vectors],
        expect_c[vectors], expect_s_re[vectors], expect_s_im[vectors], expect_r[vectors],
        expect_zero[vectors], expect_rho[vectors], expect_rho_shift[vectors], expect_sat[vectors]);
      if (fields == 13) begin
        vectors = vectors + 1;
      end
    end
    $fclose(file);
    if (!$value$plusargs("seed=%s", path)) begin
      $display("FAIL no +seed=");
      $finish;
    end
    $readmemh(path, seed_words);

    if (!$value$plusargs("newton=%s", path)) begin
      $display("FAIL no +newton=");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %0s", path);
      $finish;
    end
    newton_vectors = 0;
    fields = 4;
    while (fields == 4 && newton_vectors < MAX_VECTORS) begin
      fields = $fscanf(file, "%h %h %h %h\n", expect_seed[newton_vectors], expect_root[newton_vectors],
        expect_error[newton_vectors], expect_refined[newton_vectors]);
      if (fields == 4) begin
        newton_vectors = newton_vectors + 1;
      end
    end
    $fclose(file);
  end

  // y0, u, eps and y1 inside the generator, which the outputs alone do not pin down because the
  // residual check corrects a y1 that is off by a little; S = 0 is skipped
  always @(negedge clk) begin
    if (dut.s7_valid === 1'b1) begin
      if (expect_zero[seed_checked] == 16'd0 && dut.seed !== expect_seed[seed_checked]) begin
        $display("FAIL vector %0d: y0 %0h, expected %0h", seed_checked, dut.seed, expect_seed[seed_checked]);
        errors = errors + 1;
      end
      seed_checked = seed_checked + 1;
    end
    if (dut.s8_valid === 1'b1) begin
      if (expect_zero[root_checked] == 16'd0 && dut.root !== expect_root[root_checked]) begin
        $display("FAIL vector %0d: u %0h, expected %0h", root_checked, dut.root, expect_root[root_checked]);
        errors = errors + 1;
      end
      root_checked = root_checked + 1;
    end
    if (dut.s9_valid === 1'b1) begin
      if (expect_zero[error_checked] == 16'd0 && dut.error !== expect_error[error_checked]) begin
        $display("FAIL vector %0d: eps %0h, expected %0h", error_checked, dut.error, expect_error[error_checked]);
        errors = errors + 1;
      end
      error_checked = error_checked + 1;
    end
    if (dut.s10_valid === 1'b1) begin
      if (expect_zero[refined_checked] == 16'd0 && dut.refined !== expect_refined[refined_checked]) begin
        $display("FAIL vector %0d: y1 %0h, expected %0h", refined_checked, dut.refined, expect_refined[refined_checked]);
        errors = errors + 1;
      end
      refined_checked = refined_checked + 1;
    end
  end

  // compare every output cycle with the vector applied twelve cycles earlier
  always @(negedge clk) begin
    if (out_valid === 1'b1) begin
      if (checked >= applied) begin
        $display("FAIL cycle %0d: out_valid without an input", cycle);
        errors = errors + 1;
      end else begin
        if (applied_cycle[checked] + LATENCY != cycle) begin
          $display("FAIL vector %0d: latency %0d", checked, cycle - applied_cycle[checked]);
          errors = errors + 1;
        end
        if (out_c !== expect_c[checked] || out_s_re !== expect_s_re[checked] || out_s_im !== expect_s_im[checked]
            || out_r !== expect_r[checked] || out_zero !== expect_zero[checked][0] || out_rho !== expect_rho[checked]
            || out_rho_shift !== expect_rho_shift[checked][4:0] || out_sat !== expect_sat[checked][0]) begin
          if (errors < 20) begin
            $display("FAIL vector %0d op %0d a %0d b (%0d, %0d): got c %0d s (%0d, %0d) r %0d zero %0d rho %0d shift %0d sat %0d, expected c %0d s (%0d, %0d) r %0d zero %0d rho %0d shift %0d sat %0d",
              checked, operand_op[checked], operand_a[checked], $signed(operand_re[checked]), $signed(operand_im[checked]),
              out_c, out_s_re, out_s_im, out_r, out_zero, out_rho, out_rho_shift, out_sat,
              expect_c[checked], $signed(expect_s_re[checked]), $signed(expect_s_im[checked]), expect_r[checked],
              expect_zero[checked], expect_rho[checked], expect_rho_shift[checked], expect_sat[checked]);
          end
          errors = errors + 1;
        end
        checked = checked + 1;
      end
    end else if (out_valid !== 1'b0 && cycle > 300) begin
      $display("FAIL cycle %0d: out_valid unknown", cycle);
      errors = errors + 1;
    end
  end

  // stimulus
  initial begin
    cycle = 0;
    applied = 0;
    checked = 0;
    seed_checked = 0;
    root_checked = 0;
    error_checked = 0;
    refined_checked = 0;
    errors = 0;
    in_valid = 1'b0;
    in_op = 1'b0;
    in_a = 16'd0;
    in_b_re = 16'sd0;
    in_b_im = 16'sd0;
    seed_we = 1'b0;
    seed_addr = 8'd0;
    seed_wdata = 32'd0;

    // idle cycles flush the valid pipeline, which has no reset
    repeat (LATENCY + 2) @(negedge clk);

    for (index = 0; index < 256; index = index + 1) begin
      @(negedge clk);
      seed_we = 1'b1;
      seed_addr = index[7:0];
      seed_wdata = seed_words[index];
    end
    @(negedge clk);
    seed_we = 1'b0;

    index = 0;
    while (index < vectors) begin
      @(negedge clk);
      if (operand_gap[index] != 16'd0) begin
        in_valid = 1'b0;
        operand_gap[index] = operand_gap[index] - 16'd1;
      end else begin
        in_valid = 1'b1;
        in_op = operand_op[index][0];
        in_a = operand_a[index];
        in_b_re = operand_re[index];
        in_b_im = operand_im[index];
        applied_cycle[index] = cycle;
        applied = applied + 1;
        index = index + 1;
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (LATENCY + 4) @(negedge clk);

    if (vectors == 0 || checked != vectors) begin
      $display("FAIL checked %0d of %0d vectors", checked, vectors);
      errors = errors + 1;
    end
    if (newton_vectors != vectors || refined_checked != vectors || seed_checked != vectors) begin
      $display("FAIL checked y1 of %0d and y0 of %0d of %0d vectors", refined_checked, seed_checked, vectors);
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("PASS %0d vectors", checked);
    end else begin
      $display("FAIL %0d errors in %0d vectors", errors, checked);
    end
    $finish;
  end

endmodule
