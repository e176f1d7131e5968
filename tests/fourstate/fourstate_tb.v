`timescale 1ns/1ps
module fourstate_tb;

    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg rst_n = 1'b0;
    reg ring_rst_n = 1'b0;

    wire est_ready;
    wire dm_valid;
    wire [127:0] dm_data;
    wire [7:0] dm_exp;
    wire [3:0] dm_flags;
    wire ring_in_ready;
    wire ring_out_valid;
    wire ring_out_sop;
    wire [15:0] ring_out_data;
    wire [11:0] scan_out;

    qrd_top dut (
        .clk(clk),
        .rst_n(rst_n),
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .est_valid(1'b0),
        .est_ready(est_ready),
        .est_data(64'd0),
        .est_sop(1'b0),
        .est_last(1'b0),
        .est_exp(8'd0),
        .dm_valid(dm_valid),
        .dm_ready(1'b1),
        .dm_data(dm_data),
        .dm_exp(dm_exp),
        .dm_flags(dm_flags),
        .ring_in_valid(1'b0),
        .ring_in_ready(ring_in_ready),
        .ring_in_sop(1'b0),
        .ring_in_data(16'd0),
        .ring_out_valid(ring_out_valid),
        .ring_out_sop(ring_out_sop),
        .ring_out_data(ring_out_data),
        .scan_en(1'b0),
        .scan_in(12'd0),
        .scan_out(scan_out)
    );

    always #0.625 clk = ~clk;

    initial begin
        #3.3;
        forever #5 ring_clk = ~ring_clk;
    end

    // control outputs, each checked in every clk cycle once reset has acted
    wire [5:0] control = {est_ready, dm_valid, ring_in_ready, ring_out_valid, ring_out_sop, dm_flags != 4'd0};
    integer errors = 0;
    reg checking = 1'b0;

    always @(negedge clk) begin
        if (checking && (^control === 1'bx)) begin
            errors = errors + 1;
            if (errors <= 5) begin
                $display("FAIL at %0t: unknown control output est_ready=%b dm_valid=%b ring_in_ready=%b ring_out_valid=%b ring_out_sop=%b dm_flags=%b",
                    $realtime, est_ready, dm_valid, ring_in_ready, ring_out_valid, ring_out_sop, dm_flags);
            end
        end
    end

    // both resets held over three ring cycles, released, then 2,000 clk cycles
    initial begin
        #40;
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        #60;
        checking = 1'b1;
        #2500;
        if (errors == 0) begin
            $display("1 passed, 0 failed");
        end else begin
            $display("0 passed, 1 failed: %0d cycles with an unknown control output", errors);
        end
        $finish;
    end

endmodule
