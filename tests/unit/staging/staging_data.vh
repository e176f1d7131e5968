function [63:0] beat_data;
    input integer record;
    input integer beat;
    reg [31:0] mix;
    begin
        mix = record * 32'h9E37_79B1 + beat * 32'h85EB_CA77;
        beat_data = {record[15:0], beat[7:0], 8'hC3, mix};
    end
endfunction

function [7:0] record_exp;
    input integer record;
    begin
        record_exp = record[7:0] * 8'd37 + 8'd11;
    end
endfunction

function [63:0] bank_word;
    input integer record;
    input integer bank;
    input integer word;
    reg [63:0] y;
    begin
        if (word < 2) begin
            bank_word = beat_data(record, 2 * bank + word);
        end else begin
            y = beat_data(record, 32 + bank / 2);
            bank_word = {32'd0, (bank % 2 == 1) ? y[63:32] : y[31:0]};
            if (bank == 0) begin
                bank_word[39:32] = record_exp(record);
            end
        end
    end
endfunction

function [139:0] lane_result;
    input integer record;
    reg [63:0] y;
    begin
        y = beat_data(record, 39);
        lane_result = {record[3:0], record_exp(record), beat_data(record, 0), y[63:32], 16'd0, record[15:0]};
    end
endfunction
