module qrd_write_buffer (
    input         clk,
    input         rst,
    input         read,
    input         write,
    input  [7:0]  write_addr,
    input  [63:0] write_data,
    output        bank_write,
    output [7:0]  bank_addr,
    output [63:0] bank_data
);

    reg        full;
    reg [7:0]  held_addr;
    reg [63:0] held_data;

    wire hold = write & (read | full);

    assign bank_write = ~read & (full | write);
    assign bank_addr = full ? held_addr : write_addr;
    assign bank_data = full ? held_data : write_data;

    always @(posedge clk) begin
        if (rst) begin
            full <= 1'b0;
        end else begin
            full <= hold | (full & read);
        end
    end

    always @(posedge clk) begin
        if (hold) begin
            held_addr <= write_addr;
            held_data <= write_data;
        end
    end

`ifndef SYNTHESIS
    // a gate-level run may start from any flop values, so the check waits for
    // the first reset; the flag exists in simulation only
    reg reset_seen = 1'b0;
    always @(posedge clk) begin
        if (rst)
            reset_seen <= 1'b1;
    end

    // a held write that meets another read would be overwritten
    overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(read && full && write));
`endif

endmodule
