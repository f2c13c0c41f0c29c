// Trellis recursion

module rsse_trellis #(
    parameter int TAIL_LEN = 10
) (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_en,
    input  logic in_valid,
    input  logic in_run,
    input  logic [64*22-1:0] hypothesis,
    input  logic [(TAIL_LEN+2)*16-1:0] staged_taps,
    input  logic [3:0] staged_shift,
    input  logic take,
    output logic [119:0] near_taps,
    output logic apply_done,
    output logic [31:0] dw_word,
    output logic [1:0] end_best,
    output logic [1:0] end_second,
    output logic [3:0] end_seed
);

    localparam int HISTORY_BITS = 2 * (TAIL_LEN - 3);
    localparam int DEEP = TAIL_LEN - 2;

    // Pipeline flags of the D and step stages
    logic d_valid;
    logic d_run;
    logic step_valid;
    logic step_run;
    logic idle;
    logic advance;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            d_valid <= 1'b0;
            d_run <= 1'b0;
            step_valid <= 1'b0;
            step_run <= 1'b0;
        end else begin
            d_valid <= in_valid;
            d_run <= in_run;
            step_valid <= d_valid;
            step_run <= d_run;
        end
    end

    // Prime while no step stage runs, and copy taps only once the pipeline is empty
    assign advance = step_valid || !step_run;
    assign idle = !in_run && !d_run && !step_run;

    // Tag samples m to m + 3 of an apply taken at the sample in E0
    logic tag_valid;
    logic [1:0] tag_position;

    // Follow the last sample to leave E0. The tag then belongs to the sample in D, and the sample in E0 is the next one.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= 1'b0;
            tag_position <= 2'd0;
        end else if (in_valid) begin
            tag_valid <= take || (tag_valid && tag_position != 2'd3);
            tag_position <= take ? 2'd0 : tag_position + 2'd1;
        end else if (!in_run) begin
            tag_valid <= 1'b0;
        end
    end

    // Load each tap group when it first serves sample m + 3
    logic near_load;
    logic deep_load;
    logic h3_load;
    logic shift_load;

    assign near_load = idle || (in_valid && tag_valid && tag_position == 2'd1);
    assign deep_load = idle || (d_valid && tag_valid && tag_position == 2'd0);
    assign h3_load = idle || (d_valid && tag_valid && tag_position == 2'd1);
    assign shift_load = idle || (d_valid && tag_valid && tag_position == 2'd3);

    // Count the apply done once every group holds the staged set
    logic near_pending;
    logic deep_pending;
    logic h3_pending;
    logic shift_pending;
    logic apply_busy;
    logic any_pending;

    assign any_pending = near_pending || deep_pending || h3_pending || shift_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            near_pending <= 1'b0;
            deep_pending <= 1'b0;
            h3_pending <= 1'b0;
            shift_pending <= 1'b0;
            apply_busy <= 1'b0;
            apply_done <= 1'b0;
        end else begin
            near_pending <= take || (near_pending && !near_load);
            deep_pending <= take || (deep_pending && !deep_load);
            h3_pending <= take || (h3_pending && !h3_load);
            shift_pending <= take || (shift_pending && !shift_load);
            apply_busy <= take || (apply_busy && any_pending);
            apply_done <= apply_busy && !any_pending;
        end
    end

    // Recode the staged taps as h x for the four symbol codes
    logic [DEEP*40-1:0] deep_next;
    logic [39:0] h3_next;
    logic [119:0] near_next;

    for (genvar tap = 0; tap < TAIL_LEN + 2; tap++) begin : g_recode
        logic signed [9:0] tap_real;
        logic signed [9:0] tap_imag;
        logic signed [9:0] plus;
        logic signed [9:0] minus;
        logic [39:0] products;

        assign tap_real = 10'(signed'(staged_taps[16*tap +: 8]));
        assign tap_imag = 10'(signed'(staged_taps[16*tap+8 +: 8]));
        assign plus = tap_real + tap_imag;
        assign minus = tap_real - tap_imag;
        assign products = {-minus, plus, -plus, minus};

        if (tap < 3) begin : g_near
            assign near_next[40*tap +: 40] = products;
        end else if (tap == 3) begin : g_h3
            assign h3_next = products;
        end else begin : g_deep
            // Flip each sign bit to add 512, so the tail rows need no sign extension
            assign deep_next[40*(tap-4) +: 40] = products ^ {4{10'h200}};
        end
    end

    // Tap groups in use
    logic [DEEP*40-1:0] deep_group;
    logic [39:0] h3_group;
    logic [119:0] near_group;
    logic [3:0] shift_group;
    logic [3:0] shift_last;
    logic deep_clk;
    logic h3_clk;
    logic near_clk;

    clock_gate u_deep_gate (
        .clk(clk),
        .enable(deep_load),
        .test_enable(scan_en),
        .gated_clk(deep_clk)
    );

    clock_gate u_h3_gate (
        .clk(clk),
        .enable(h3_load),
        .test_enable(scan_en),
        .gated_clk(h3_clk)
    );

    clock_gate u_near_gate (
        .clk(clk),
        .enable(near_load),
        .test_enable(scan_en),
        .gated_clk(near_clk)
    );

    always_ff @(posedge deep_clk) begin
        deep_group <= deep_next;
    end

    always_ff @(posedge h3_clk) begin
        h3_group <= h3_next;
    end

    always_ff @(posedge near_clk) begin
        near_group <= near_next;
    end

    // Keep the shift of the last step for the window-end seed
    always_ff @(posedge clk) begin
        if (shift_load) begin
            shift_group <= staged_shift;
        end
        if (advance) begin
            shift_last <= shift_group;
        end
    end

    assign near_taps = near_group;

    // Survivor lanes and ACS units, wired all to all
    logic [4*HISTORY_BITS-1:0] lane_history;
    logic [4*56-1:0] lane_partial;
    logic [4*28-1:0] lane_resolved;
    logic [4*28-1:0] lane_lookahead;
    logic [4*16*12-1:0] lane_candidates;
    logic [4*48-1:0] lane_metrics;
    logic [63:0] path_metrics;
    logic [15:0] select;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        logic [16*22-1:0] hyp_next;
        logic [16*22-1:0] hyp_reload;
        logic [4*48-1:0] candidates_in;
        logic [4*12-1:0] metrics_in;

        // Slice D(b, a, lane) and D(b, lane, h), entry 4 b + a or 4 b + h
        for (genvar b = 0; b < 4; b++) begin : g_b
            for (genvar other = 0; other < 4; other++) begin : g_other
                assign hyp_next[22*(4*b+other) +: 22] = hypothesis[22*(16*b+4*other+lane) +: 22];
                assign hyp_reload[22*(4*b+other) +: 22] = hypothesis[22*(16*b+4*lane+other) +: 22];
            end
        end

        // Gather the candidates into this state and its branch metrics
        for (genvar from = 0; from < 4; from++) begin : g_from
            assign candidates_in[48*from +: 48] = lane_candidates[192*from+48*lane +: 48];
            assign metrics_in[12*from +: 12] = lane_metrics[48*from+12*lane +: 12];
        end

        rsse_survivor #(
            .TAIL_LEN(TAIL_LEN),
            .INDEX(lane)
        ) u_survivor (
            .clk(clk),
            .rst_n(rst_n),
            .scan_en(scan_en),
            .advance(advance),
            .load_metrics(d_valid),
            .select(select[4*lane +: 4]),
            .hyp_next(hyp_next),
            .hyp_reload(hyp_reload),
            .deep_products(deep_group),
            .h3_products(h3_group),
            .lane_history(lane_history),
            .lane_partial(lane_partial),
            .lane_resolved(lane_resolved),
            .lane_lookahead(lane_lookahead),
            .lane_candidates(candidates_in),
            .history_out(lane_history[HISTORY_BITS*lane +: HISTORY_BITS]),
            .partial_out(lane_partial[56*lane +: 56]),
            .resolved_out(lane_resolved[28*lane +: 28]),
            .lookahead_out(lane_lookahead[28*lane +: 28]),
            .candidates_out(lane_candidates[192*lane +: 192]),
            .branch_metrics(lane_metrics[48*lane +: 48])
        );

        rsse_acs #(
            .INDEX(lane)
        ) u_acs (
            .clk(clk),
            .rst_n(rst_n),
            .scan_en(scan_en),
            .advance(advance),
            .stepping(step_valid),
            .shift(shift_group),
            .path_metrics(path_metrics),
            .branch_metrics(metrics_in),
            .select(select[4*lane +: 4]),
            .path_metric(path_metrics[16*lane +: 16]),
            .decision(dw_word[8*lane +: 8])
        );
    end

    // Order the path metrics after each slot for the window ends
    logic later [4][4];
    logic [15:0] difference [4][4];
    logic [3:0] best;
    logic [3:0] second;
    logic [15:0] gap;
    logic [15:0] gap_shifted;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 4; j++) begin
                difference[i][j] = path_metrics[16*j +: 16] - path_metrics[16*i +: 16];
                later[i][j] = difference[i][j][15];
            end
        end
    end

    for (genvar i = 0; i < 4; i++) begin : g_rank
        localparam int A = (i + 1) % 4;
        localparam int B = (i + 2) % 4;
        localparam int C = (i + 3) % 4;
        logic before_a;
        logic before_b;
        logic before_c;

        assign before_a = (i < A) ? !later[i][A] : later[A][i];
        assign before_b = (i < B) ? !later[i][B] : later[B][i];
        assign before_c = (i < C) ? !later[i][C] : later[C][i];
        assign best[i] = before_a && before_b && before_c;
        assign second[i] = (before_a && before_b && !before_c) || (before_a && !before_b && before_c) || (!before_a && before_b && before_c);
    end

    always_comb begin
        gap = '0;
        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 4; j++) begin
                if (i != j) begin
                    gap = gap | (difference[i][j] & {16{best[i] && second[j]}});
                end
            end
        end
    end
    assign gap_shifted = gap >> shift_last;

    // Keep the ordering of the last step while the stream is stopped, so a stop primes no traceback
    logic ordering_live;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ordering_live <= 1'b0;
        end else begin
            ordering_live <= step_run;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            end_best <= 2'd0;
            end_second <= 2'd1;
            end_seed <= 4'd0;
        end else if (ordering_live) begin
            end_best <= {best[3] || best[2], best[3] || best[1]};
            end_second <= {second[3] || second[2], second[3] || second[1]};
            end_seed <= (gap_shifted[15:4] != 12'd0) ? 4'hf : gap_shifted[3:0];
        end
    end

endmodule
