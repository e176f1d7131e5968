module qrd_top_regs (
    input             clk,
    input             rst,
    input             reg_req,
    input             reg_write,
    input      [10:0] reg_addr,
    input      [31:0] reg_wdata,
    output reg [31:0] reg_rdata,
    output reg        reg_error,
    input      [31:0] starts
);

    localparam [31:0] BLOCK_ID = 32'h51D0_0100;

    localparam [10:0] ADDR_ID = 11'h000;
    localparam [10:0] ADDR_SCRATCH = 11'h001;
    localparam [10:0] ADDR_STARTS = 11'h002;

    reg [31:0] scratch;

    always @(posedge clk) begin
        if (rst) begin
            scratch <= 32'd0;
        end else if (reg_req & reg_write & (reg_addr == ADDR_SCRATCH)) begin
            scratch <= reg_wdata;
        end
    end

    // read mux and access errors
    always @(*) begin
        reg_rdata = 32'd0;
        reg_error = 1'b0;
        case (reg_addr)
            ADDR_ID: begin
                reg_rdata = BLOCK_ID;
                reg_error = reg_write;
            end
            ADDR_SCRATCH: begin
                reg_rdata = scratch;
            end
            ADDR_STARTS: begin
                reg_rdata = starts;
                reg_error = reg_write;
            end
            default: begin
                reg_error = 1'b1;
            end
        endcase
    end

endmodule
