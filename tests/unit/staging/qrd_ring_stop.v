module qrd_ring_stop (
    input         ring_clk,
    input         ring_rst,
    input         clk,
    input         core_rst_q,
    input  [2:0]  stop_id,
    input         broadcast_member,
    input         broadcast_last,
    input         ring_in_valid,
    input         ring_in_sop,
    input  [15:0] ring_in_data,
    output        ring_out_valid,
    output        ring_out_sop,
    output [15:0] ring_out_data,
    output        reg_req,
    output        reg_write,
    output [10:0] reg_addr,
    output [31:0] reg_wdata,
    input  [31:0] reg_rdata,
    input         reg_error
);

    // register bus driven by the testbench through access()
    reg        request;
    reg        write;
    reg [10:0] addr;
    reg [31:0] wdata;
    reg [31:0] rdata;
    reg        error;

    initial begin
        request = 1'b0;
        write = 1'b0;
        addr = 11'd0;
        wdata = 32'd0;
    end

    assign reg_req = request;
    assign reg_write = write;
    assign reg_addr = addr;
    assign reg_wdata = wdata;
    assign ring_out_valid = 1'b0;
    assign ring_out_sop = 1'b0;
    assign ring_out_data = 16'd0;

    always @(posedge clk) begin
        if (request) begin
            rdata <= reg_rdata;
            error <= reg_error;
        end
    end

endmodule
