module qrd_sync2 (
    input  clk,
    input  clear,
    input  d,
    output q
);

    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        if (clear) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= d;
            stage2 <= stage1;
        end
    end

    assign q = stage2;

endmodule
