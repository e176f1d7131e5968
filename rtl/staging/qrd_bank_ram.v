module qrd_bank_ram (
    input         clk,
    input         rst,
    input         read,
    input  [7:0]  read_addr,
    input         write,
    input  [7:0]  write_addr,
    input  [63:0] write_data,
    output [63:0] read_data
);

    fakeram_256x64 u_ram (
        .rd_out(read_data),
        .addr_in(write ? write_addr : read_addr),
        .we_in(write),
        .wd_in(write_data),
        .clk(clk),
        .ce_in(read | write)
    );

    single_port: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(read && write));

endmodule
