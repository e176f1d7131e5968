module qrd_rst_sync (
    input  clk,
    input  rst_n,
    output rst
);

    reg stage1;
    reg stage2;

    // the only asynchronous flops of the design
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // the stages clear to zero, so a simulation that starts from zeros starts in reset
    assign rst = ~stage2;

endmodule
