--- a/rtl/lane/qrd_lane.v
+++ b/rtl/lane/qrd_lane.v
@@ -74,6 +74,7 @@
     wire        running;
     wire [1:0]  full;
     wire        last_cycle;
+    wire [5:0]  floor;
     wire        seed_we;
     wire [7:0]  seed_addr;
     wire [31:0] seed_wdata;
@@ -90,7 +91,9 @@
         .running         (running),
         .results_waiting (|full),
         .batch_done      (last_cycle),
+        .start           (start),
         .enable          (lane_enabled),
+        .floor           (floor),
         .seed_we         (seed_we),
         .seed_addr       (seed_addr),
         .seed_wdata      (seed_wdata)
@@ -164,6 +167,7 @@
         .pass        (pass),
         .slot        (slot),
         .count       (count),
+        .floor       (floor),
         .row_head    (row_head),
         .row_pop     (row_pop),
         .fb_rd_en    (loop_rd_en),
--- a/rtl/lane/qrd_lane_loop.v
+++ b/rtl/lane/qrd_lane_loop.v
@@ -9,6 +9,7 @@
     input  [4:0]   pass,
     input  [3:0]   slot,
     input  [4:0]   count,
+    input  [5:0]   floor,
     input  [159:0] row_head,
     output         row_pop,
     output reg         fb_rd_en,
@@ -371,6 +372,7 @@
         .in_a          (generator_a_1),
         .in_b_re       (generator_b_1[15:0]),
         .in_b_im       (generator_b_1[31:16]),
+        .floor         (floor),
         .seed_we       (seed_we),
         .seed_addr     (seed_addr),
         .seed_wdata    (seed_wdata),
--- a/rtl/lane/qrd_lane_regs.v
+++ b/rtl/lane/qrd_lane_regs.v
@@ -10,7 +10,9 @@
     input             running,
     input             results_waiting,
     input             batch_done,
+    input             start,
     output reg        enable,
+    output reg [5:0]  floor,
     output reg        seed_we,
     output reg [7:0]  seed_addr,
     output reg [31:0] seed_wdata
@@ -22,6 +24,7 @@
     localparam SEED_DATA = 11'h003;
     localparam ERROR = 11'h004;
 
+    reg  [5:0]  floor_field;
     reg  [7:0]  seed_pointer;
     reg  [15:0] batches;
     reg         seed_refused;
@@ -37,7 +40,7 @@
         reg_rdata = 32'd0;
         reg_error = 1'b0;
         case (reg_addr)
-            CTRL: reg_rdata = {31'd0, enable};
+            CTRL: reg_rdata = {18'd0, floor_field, 7'd0, enable};
             STATUS: begin
                 reg_rdata = {batches, 14'd0, state};
                 reg_error = reg_write;
@@ -52,6 +55,8 @@
     always @(posedge clk) begin
         if (rst) begin
             enable <= 1'b0;
+            floor_field <= 6'd0;
+            floor <= 6'd0;
             seed_pointer <= 8'd0;
             batches <= 16'd0;
             seed_refused <= 1'b0;
@@ -59,7 +64,14 @@
         end else begin
             if (write & reg_addr == CTRL) begin
                 enable <= reg_wdata[0];
+                floor_field <= reg_wdata[13:8];
             end
+
+            // a batch keeps the floor it started with through its back-substitution
+            if (start) begin
+                floor <= floor_field;
+            end
+
             if (write & reg_addr == SEED_ADDR) begin
                 seed_pointer <= reg_wdata[7:0];
             end else if (seed_write & idle) begin
--- a/rtl/lane/qrd_rotgen.v
+++ b/rtl/lane/qrd_rotgen.v
@@ -5,6 +5,7 @@
   input [15:0] in_a,
   input signed [15:0] in_b_re,
   input signed [15:0] in_b_im,
+  input [5:0] floor,
   input seed_we,
   input [7:0] seed_addr,
   input [31:0] seed_wdata,
@@ -76,10 +77,16 @@
   end
 
   // stage 4 normalize and table index
-  // keep this stage light because the regularization floor will be added here
   wire [31:0] normalized = s3_sum << {s3_shift, 1'b0};
   wire [6:0] segment = s3_octave ? normalized[30:24] : normalized[29:23];
 
+  // regularization floor, reciprocals only
+  // a floored sum goes on as 2^G, G = min(floor, 31), so its shift is 15 - G/2 (rounded down)
+  // and its normalized value 2^30 or 2^31. a zero sum shows exponent 0 here, so it is floored too.
+  wire [5:0] exponent = 6'd30 - {1'b0, s3_shift, 1'b0} + {5'd0, s3_octave};
+  wire floored = s3_op & (exponent < floor);
+  wire [4:0] floor_capped = floor[5] ? 5'd31 : floor[4:0];
+
   reg s4_valid;
   reg s4_op;
   reg s4_zero;
@@ -94,14 +101,14 @@
   always @(posedge clk) begin
     s4_valid <= s3_valid;
     s4_op <= s3_op;
-    s4_zero <= s3_zero;
+    s4_zero <= s3_zero & !floored;
     s4_a <= s3_a;
     s4_re <= s3_re;
     s4_im <= s3_im;
-    s4_sn <= normalized;
-    s4_shift <= s3_shift;
-    s4_octave <= s3_octave;
-    s4_index <= {s3_octave, segment};
+    s4_sn <= floored ? {floor_capped[0], !floor_capped[0], 30'd0} : normalized;
+    s4_shift <= floored ? ~floor_capped[4:1] : s3_shift;
+    s4_octave <= floored ? floor_capped[0] : s3_octave;
+    s4_index <= floored ? {floor_capped[0], 7'd0} : {s3_octave, segment};
   end
 
   // stage 5 table read, operands scaled with the sum
