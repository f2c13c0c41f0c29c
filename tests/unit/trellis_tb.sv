// Trellis unit testbench

module trellis_tb;

    parameter int TAIL_LEN = 16;

    localparam int TAPS = TAIL_LEN + 2;
    localparam int MAX_CYCLES = 1 << 18;
    localparam int MAX_SETS = 64;
    localparam int WORD_DELAY = 4;
    localparam int END_DELAY = 5;
    localparam logic [31:0] NULL_WORD = 32'hffaa5500;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic sym_valid = 1'b0;
    logic sym_frame = 1'b0;
    logic [15:0] sym_data = 16'd0;
    logic stream_run = 1'b0;
    logic take = 1'b0;
    logic [TAPS*16-1:0] staged_taps;
    logic [3:0] staged_shift;

    logic in_valid;
    logic in_frame;
    logic [15:0] in_data;
    logic in_run;
    logic [64*22-1:0] hypothesis;
    logic [119:0] near_taps;
    logic apply_done;
    logic [31:0] dw_word;
    logic [1:0] end_best;
    logic [1:0] end_second;
    logic [3:0] end_seed;

    rsse_input u_input (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .sym_valid(sym_valid),
        .sym_frame(sym_frame),
        .sym_data(sym_data),
        .stream_run(stream_run),
        .in_valid(in_valid),
        .in_frame(in_frame),
        .in_data(in_data),
        .in_run(in_run)
    );

    rsse_branch_hypothesis u_branch_hypothesis (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .in_valid(in_valid),
        .in_data(in_data),
        .near_taps(near_taps),
        .hypothesis(hypothesis)
    );

    rsse_trellis #(
        .TAIL_LEN(TAIL_LEN)
    ) u_trellis (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .in_valid(in_valid),
        .in_run(in_run),
        .hypothesis(hypothesis),
        .staged_taps(staged_taps),
        .staged_shift(staged_shift),
        .take(take),
        .near_taps(near_taps),
        .apply_done(apply_done),
        .dw_word(dw_word),
        .end_best(end_best),
        .end_second(end_second),
        .end_seed(end_seed)
    );

    logic [31:0] head [4];
    logic [15:0] tap_lines [MAX_SETS*(TAPS+1)];
    logic [27:0] stimulus [MAX_CYCLES];
    logic [40:0] expected [MAX_CYCLES];

    int cycle_count;
    int word_checks = 0;
    int word_errors = 0;
    int end_checks = 0;
    int end_errors = 0;
    int steps = 0;
    int takes = 0;
    int dones = 0;
    int outstanding = 0;
    int done_errors = 0;
    string folder;

    always #5 clk = !clk;

    // Stage a tap set as the tap-set unit does at a take
    task automatic stage(input int index);
        for (int tap = 0; tap < TAPS; tap++) begin
            staged_taps[16*tap +: 16] = tap_lines[index*(TAPS+1)+tap];
        end
        staged_shift = tap_lines[index*(TAPS+1)+TAPS][3:0];
    endtask

    // Compare one slot's decision word and window-end fields
    task automatic check(input int cycle);
        logic [40:0] want;
        if (cycle >= WORD_DELAY) begin
            want = expected[cycle-WORD_DELAY];
            if (want[40]) begin
                word_checks++;
                if (dw_word != NULL_WORD) begin
                    steps++;
                end
                if (dw_word !== want[31:0]) begin
                    word_errors++;
                    if (word_errors <= 10) begin
                        $display("slot %0d: dw_word %08x, expected %08x", cycle - WORD_DELAY, dw_word, want[31:0]);
                    end
                end
            end
        end
        if (cycle >= END_DELAY) begin
            want = expected[cycle-END_DELAY];
            if (want[40]) begin
                end_checks++;
                if ({end_seed, end_second, end_best} !== want[39:32]) begin
                    end_errors++;
                    if (end_errors <= 10) begin
                        $display("slot %0d: end best %0d second %0d seed %0d, expected %0d %0d %0d", cycle - END_DELAY, end_best, end_second, end_seed, want[33:32], want[35:34], want[39:36]);
                    end
                end
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("stimulus=%s", folder)) begin
            folder = "build/trellis/sim";
        end
        $readmemh({folder, "/head.hex"}, head);
        $readmemh({folder, "/taps.hex"}, tap_lines);
        $readmemh({folder, "/stimulus.hex"}, stimulus);
        $readmemh({folder, "/expected.hex"}, expected);
        cycle_count = head[0];
        if (head[1] != TAPS) begin
            $error("stimulus has %0d taps, the bench %0d", head[1], TAPS);
            $finish;
        end
        $display("trellis_tb: TAIL_LEN %0d, %0d cycles, %0d tap sets, from %s", TAIL_LEN, cycle_count, head[2], folder);

        // Reset with the first set staged
        stage(0);
        repeat (4) @(negedge clk);
        rst_n = 1'b1;

        for (int cycle = 0; cycle < cycle_count + END_DELAY + 1; cycle++) begin
            @(negedge clk);
            check(cycle);
            if (cycle < cycle_count) begin
                sym_data = stimulus[cycle][15:0];
                sym_valid = stimulus[cycle][16];
                sym_frame = stimulus[cycle][17];
                stream_run = stimulus[cycle][18];
                take = stimulus[cycle][19];
            end else begin
                sym_valid = 1'b0;
                sym_frame = 1'b0;
                stream_run = 1'b0;
                take = 1'b0;
            end
            if (take) begin
                takes++;
                outstanding++;
                if (outstanding > 1) begin
                    done_errors++;
                    $display("cycle %0d: take while an apply is still in progress", cycle);
                end
                if (stream_run && !in_valid) begin
                    done_errors++;
                    $display("cycle %0d: take in a running stream without a sample in E0", cycle);
                end
            end
            @(posedge clk);
            if (take) begin
                #1;
                stage(int'(stimulus[cycle][27:20]));
            end
            if (cycle % 5000 == 4999) begin
                $display("trellis_tb: cycle %0d, %0d word mismatches, %0d end mismatches", cycle + 1, word_errors, end_errors);
            end
        end

        repeat (20) @(negedge clk);
        if (outstanding != 0) begin
            done_errors++;
            $display("%0d applies never completed", outstanding);
        end
        if (takes != int'(head[3])) begin
            done_errors++;
            $display("%0d takes driven, %0d in the stimulus", takes, head[3]);
        end
        $display("trellis_tb: %0d slots compared (%0d with a step), %0d word mismatches; %0d window-end slots, %0d mismatches; %0d takes, %0d done pulses, %0d apply errors", word_checks, steps, word_errors, end_checks, end_errors, takes, dones, done_errors);
        if (word_errors != 0 || end_errors != 0 || done_errors != 0 || word_checks == 0 || steps == 0) begin
            $display("trellis_tb: 0 passed, 1 failed");
            $error("trellis differs from the model");
        end else begin
            $display("trellis_tb: 1 passed, 0 failed");
        end
        $finish;
    end

    // Count done pulses against takes
    always @(posedge clk) begin
        if (apply_done) begin
            dones++;
            outstanding--;
            if (outstanding < 0) begin
                done_errors++;
                $display("apply_done without a take");
            end
        end
    end

endmodule
