module qrd_staging_regs (
    input             clk,
    input             rst,
    input             reg_req,
    input             reg_write,
    input      [10:0] reg_addr,
    input      [31:0] reg_wdata,
    output reg [31:0] reg_rdata,
    output            reg_error,
    input      [4:0]  free,
    input             waiting_region,
    input             waiting_enable,
    input             record_done,
    input             sent,
    input             protocol_error
);

    reg [31:0] records_in;
    reg [31:0] records_out;
    reg        protocol;

    wire mapped = reg_addr[10:2] == 9'd0;
    wire clear = reg_req & reg_write & (reg_addr == 11'd3) & reg_wdata[0];

    assign reg_error = ~mapped | (reg_write & (reg_addr[1:0] != 2'd3));

    always @(posedge clk) begin
        if (rst) begin
            records_in <= 32'd0;
            records_out <= 32'd0;
            protocol <= 1'b0;
        end else begin
            if (record_done) begin
                records_in <= records_in + 32'd1;
            end
            if (sent) begin
                records_out <= records_out + 32'd1;
            end
            protocol <= (protocol | protocol_error) & ~clear;
        end
    end

    wire [2:0] free_count = {2'd0, free[0]} + {2'd0, free[1]} + {2'd0, free[2]} + {2'd0, free[3]} + {2'd0, free[4]};

    // read data
    // The writer reports a beat in the cycle after the edge that accepted it,
    // so a pending record or protocol error is added to the stored value.
    always @(*) begin
        case (reg_addr[1:0])
            2'd0: reg_rdata = {22'd0, waiting_enable, waiting_region, 5'd0, free_count};
            2'd1: reg_rdata = records_in + {31'd0, record_done};
            2'd2: reg_rdata = records_out;
            default: reg_rdata = {31'd0, protocol | protocol_error};
        endcase
        if (~mapped) begin
            reg_rdata = 32'd0;
        end
    end

endmodule
