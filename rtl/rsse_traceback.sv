// Two-pointer traceback

module rsse_traceback (
    input  logic clk,
    input  logic rst_n,
    input  logic [1:0] end_best,
    input  logic [1:0] end_second,
    input  logic [3:0] end_seed,
    input  logic [3:0][31:0] dbank_dout,
    output logic [3:0] rd_sel,
    output logic [3:0][7:0] rd_addr,
    output logic [1:0][31:0] pass_word,
    output logic [1:0] pass_start,
    output logic [1:0] start_best,
    output logic [1:0] start_second,
    output logic [3:0] start_seed,
    output logic [1:0] llr_write,
    output logic [5:0] llr_slot
);

    logic [9:0] count;
    logic [9:0] count_next;
    logic [3:0] merge_window;
    logic [3:0] decode_window;
    logic [3:0][1:0] rd_quarter;
    logic [5:0] rd_offset;
    logic [7:0] read_step;
    logic [7:0] access_step;
    logic [7:0] word_step;
    logic [3:0][31:0] captured;
    logic [1:0] word_phase;
    logic word_first;

    // Count the slot written at the next edge, in step with the writer
    assign count_next = count + 10'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 10'h3fe;
        end else begin
            count <= count_next;
        end
    end

    // Plan the reads of the next edge
    // While slot 64 m + j is written, the merge pointer reads window m - 1 and the decode pointer window m - 3, both at offset 63 - j.
    assign merge_window = count_next[9:6] - 4'd1;
    assign decode_window = count_next[9:6] - 4'd3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_sel <= 4'b0000;
            rd_offset <= 6'd0;
            read_step <= 8'hfe;
        end else begin
            rd_sel <= (4'b0001 << merge_window[1:0]) | (4'b0001 << decode_window[1:0]);
            rd_offset <= ~count_next[5:0];
            read_step <= count_next[7:0];
        end
    end

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 4; bank++) begin
            if (decode_window[1:0] == 2'(bank)) begin
                rd_quarter[bank] <= decode_window[3:2];
            end else begin
                rd_quarter[bank] <= merge_window[3:2];
            end
        end
    end

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            rd_addr[bank] = {rd_quarter[bank], rd_offset};
        end
    end

    // Capture every bank's read data, with no logic in front
    always_ff @(posedge clk) begin
        captured <= dbank_dout;
    end

    // Follow each read to its captured word
    // The steps leave reset at the values the schedule has there, so that the first output bank write after reset cannot meet a read.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_step <= 8'hfd;
            word_step <= 8'hfc;
        end else begin
            access_step <= read_step;
            word_step <= access_step;
        end
    end

    assign word_phase = word_step[7:6];
    assign word_first = word_step[5:0] == 6'd0;

    // Steer the captured words to the pointers
    // Pointer m[0] merges from bank m - 1, the other pointer decodes from bank m + 1.
    always_comb begin
        for (int pointer = 0; pointer < 2; pointer++) begin
            if (word_phase[0] == 1'(pointer)) begin
                pass_word[pointer] = captured[word_phase - 2'd1];
                pass_start[pointer] = word_first;
            end else begin
                pass_word[pointer] = captured[word_phase + 2'd1];
                pass_start[pointer] = 1'b0;
            end
        end
    end

    // Latch the window-end ordering after the last slot of each window
    always_ff @(posedge clk) begin
        if (count[5:0] == 6'd0) begin
            start_best <= end_best;
            start_second <= end_second;
            start_seed <= end_seed;
        end
    end

    // Mark the output bank write of each decoded slot
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            llr_write <= 2'b00;
            llr_slot <= 6'd0;
        end else begin
            llr_write <= word_phase[0] ? 2'b01 : 2'b10;
            llr_slot <= ~word_step[5:0];
        end
    end

endmodule
