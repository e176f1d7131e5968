module qrd_row_buffer (
    input          clk,
    input          push,
    input  [1:0]   push_word,
    input  [63:0]  push_data,
    input          pop,
    output [159:0] head
);

    // entry scaling by 2^-3, rounded, which leaves 14 bits (-4096 to 4096)
    function [13:0] entry;
        input [15:0] value;
        reg   [16:0] biased;
        begin
            biased = {value[15], value} + 17'd4;
            entry = biased[16:3];
        end
    endfunction

    function [15:0] widen;
        input [13:0] value;
        begin
            widen = {{2{value[13]}}, value};
        end
    endfunction

    wire [55:0] scaled = {entry(push_data[63:48]), entry(push_data[47:32]),
                          entry(push_data[31:16]), entry(push_data[15:0])};

    // records arrive and leave in slot order, so each word column is a plain shift register
    // whose head is the next slot
    reg [55:0] word0 [0:15];
    reg [55:0] word1 [0:15];
    reg [27:0] word2 [0:15];

    wire shift0 = pop | (push & push_word == 2'd0);
    wire shift1 = pop | (push & push_word == 2'd1);
    wire shift2 = pop | (push & push_word == 2'd2);

    integer i;

    always @(posedge clk) begin
        if (shift0) begin
            for (i = 0; i < 15; i = i + 1) begin
                word0[i] <= word0[i + 1];
            end
            word0[15] <= scaled;
        end
        if (shift1) begin
            for (i = 0; i < 15; i = i + 1) begin
                word1[i] <= word1[i + 1];
            end
            word1[15] <= scaled;
        end
        if (shift2) begin
            for (i = 0; i < 15; i = i + 1) begin
                word2[i] <= word2[i + 1];
            end
            word2[15] <= scaled[27:0];
        end
    end

    assign head = {widen(word2[0][27:14]), widen(word2[0][13:0]),
                   widen(word1[0][55:42]), widen(word1[0][41:28]), widen(word1[0][27:14]), widen(word1[0][13:0]),
                   widen(word0[0][55:42]), widen(word0[0][41:28]), widen(word0[0][27:14]), widen(word0[0][13:0])};

endmodule
