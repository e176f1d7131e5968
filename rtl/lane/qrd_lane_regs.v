module qrd_lane_regs (
    input             clk,
    input             rst,
    input             reg_req,
    input             reg_write,
    input      [10:0] reg_addr,
    input      [31:0] reg_wdata,
    output reg [31:0] reg_rdata,
    output reg        reg_error,
    input             running,
    input             results_waiting,
    input             batch_done,
    output reg        enable,
    output reg        seed_we,
    output reg [7:0]  seed_addr,
    output reg [31:0] seed_wdata
);

    localparam CTRL = 11'h000;
    localparam STATUS = 11'h001;
    localparam SEED_ADDR = 11'h002;
    localparam SEED_DATA = 11'h003;
    localparam ERROR = 11'h004;

    reg  [7:0]  seed_pointer;
    reg  [15:0] batches;
    reg         seed_refused;

    wire        busy = running | results_waiting;
    wire        idle = !enable & !busy;
    wire [1:0]  state = enable ? 2'd1 : busy ? 2'd2 : 2'd0;
    wire        write = reg_req & reg_write;
    wire        seed_write = write & reg_addr == SEED_DATA;

    // read data and error status in the request cycle
    always @(*) begin
        reg_rdata = 32'd0;
        reg_error = 1'b0;
        case (reg_addr)
            CTRL: reg_rdata = {31'd0, enable};
            STATUS: begin
                reg_rdata = {batches, 14'd0, state};
                reg_error = reg_write;
            end
            SEED_ADDR: reg_rdata = {24'd0, seed_pointer};
            SEED_DATA: reg_error = !reg_write | !idle;
            ERROR: reg_rdata = {31'd0, seed_refused};
            default: reg_error = 1'b1;
        endcase
    end

    always @(posedge clk) begin
        if (rst) begin
            enable <= 1'b0;
            seed_pointer <= 8'd0;
            batches <= 16'd0;
            seed_refused <= 1'b0;
            seed_we <= 1'b0;
        end else begin
            if (write & reg_addr == CTRL) begin
                enable <= reg_wdata[0];
            end
            if (write & reg_addr == SEED_ADDR) begin
                seed_pointer <= reg_wdata[7:0];
            end else if (seed_write & idle) begin
                seed_pointer <= seed_pointer + 8'd1;
            end
            if (seed_write & !idle) begin
                seed_refused <= 1'b1;
            end else if (write & reg_addr == ERROR & reg_wdata[0]) begin
                seed_refused <= 1'b0;
            end
            if (batch_done) begin
                batches <= batches + 16'd1;
            end
            seed_we <= seed_write & idle;
        end
    end

    // the seed table is written one cycle after the access
    always @(posedge clk) begin
        seed_addr <= seed_pointer;
        if (seed_write) begin
            seed_wdata <= reg_wdata;
        end
    end

endmodule
