module ring_bench_regs #(
    parameter logic [31:0] ID = 32'h0
) (
    input               clk,
    input               rst,
    input               reg_req,
    input               reg_write,
    input        [10:0] reg_addr,
    input        [31:0] reg_wdata,
    output logic [31:0] reg_rdata,
    output logic        reg_error,
    output logic [31:0] first,
    output logic [31:0] second,
    output logic [31:0] last
);

    wire at_first = reg_addr == 11'h001;
    wire at_second = reg_addr == 11'h002;
    wire at_last = reg_addr == 11'h7ff;

    always_ff @(posedge clk) begin
        if (rst) begin
            first <= '0;
            second <= '0;
            last <= '0;
        end else if (reg_req && reg_write) begin
            if (at_first)
                first <= reg_wdata;
            if (at_second)
                second <= reg_wdata;
            if (at_last)
                last <= reg_wdata;
        end
    end

    always_comb begin
        reg_rdata = '0;
        reg_error = 1'b0;
        if (reg_addr == 11'h000) begin
            reg_rdata = ID;
            reg_error = reg_write;
        end else if (at_first) begin
            reg_rdata = first;
        end else if (at_second) begin
            reg_rdata = second;
        end else if (at_last) begin
            reg_rdata = last;
        end else begin
            reg_error = 1'b1;
        end
    end

endmodule
