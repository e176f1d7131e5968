// replaces the rtl synchronizer in the jitter build. a change of d is taken
// one edge late at random, as a metastable first stage may resolve.
module qrd_sync2 (
    input  clk,
    input  clear,
    input  d,
    output q
);

    logic stage1;
    logic stage2;
    logic late = 1'b0;
    logic hold;

    // a change is delayed by one edge at most
    always_ff @(posedge clk) begin
        hold = d != stage1 && !late && $urandom_range(1) == 1;
        late <= hold;
        if (clear) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= hold ? stage1 : d;
            stage2 <= stage1;
        end
    end

    assign q = stage2;

endmodule
