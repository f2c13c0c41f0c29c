// Add-compare-select

module rsse_acs #(
    parameter int INDEX = 0
) (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_en,
    input  logic advance,
    input  logic stepping,
    input  logic [3:0] shift,
    input  logic [63:0] path_metrics,
    input  logic [47:0] branch_metrics,
    output logic [3:0] select,
    output logic [15:0] path_metric,
    output logic [7:0] decision
);

    // Every field of a null byte holds the state, so byte 0 of a null word has w(0) = u(0)
    localparam logic [7:0] NULL_DECISION = {4{2'(INDEX)}};

    logic [15:0] candidate [4];
    logic [15:0] difference [4][4];
    logic [15:0] reverse [4][4];
    logic later [4][4];
    logic precedes [4][4];
    logic [3:0] winner;
    logic [3:0] runner;
    logic [1:0] winner_code;
    logic [1:0] runner_code;
    logic [15:0] candidate_pick;
    logic [15:0] gap;
    logic [15:0] gap_shifted;
    logic [3:0] delta;
    logic metric_clk;

    // Add each branch to its path
    for (genvar lane = 0; lane < 4; lane++) begin : g_candidate
        assign candidate[lane] = path_metrics[16*lane +: 16] + {4'd0, branch_metrics[12*lane +: 12]};
    end

    // Compare every pair as c(j) - c(i) from the metrics, in carry-save form
    for (genvar i = 0; i < 4; i++) begin : g_first
        for (genvar j = 0; j < 4; j++) begin : g_second
            if (i < j) begin : g_pair
                logic [15:0] term_x;
                logic [15:0] term_y;
                logic [15:0] term_z;
                logic [15:0] term_w;
                logic [15:0] sum_1;
                logic [15:0] carry_1;
                logic [15:0] sum_2;
                logic [15:0] carry_2;

                assign term_x = path_metrics[16*j +: 16];
                assign term_y = ~path_metrics[16*i +: 16];
                assign term_z = {4'd0, branch_metrics[12*j +: 12]};
                assign term_w = {4'hf, ~branch_metrics[12*i +: 12]};
                assign sum_1 = term_x ^ term_y ^ term_z;
                assign carry_1 = {((term_x[14:0] & term_y[14:0]) | (term_x[14:0] & term_z[14:0]) | (term_y[14:0] & term_z[14:0])), 1'b1};
                assign sum_2 = sum_1 ^ carry_1 ^ term_w;
                assign carry_2 = {((sum_1[14:0] & carry_1[14:0]) | (sum_1[14:0] & term_w[14:0]) | (carry_1[14:0] & term_w[14:0])), 1'b1};
                assign difference[i][j] = sum_2 + carry_2;
                assign reverse[i][j] = -difference[i][j];
                assign later[i][j] = difference[i][j][15];
            end else begin : g_unused
                assign difference[i][j] = 16'd0;
                assign reverse[i][j] = 16'd0;
                assign later[i][j] = 1'b0;
            end
        end
    end

    // Order the candidates, ties to the lower index
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 4; j++) begin
                if (i < j) begin
                    precedes[i][j] = !later[i][j];
                end else if (i > j) begin
                    precedes[i][j] = later[j][i];
                end else begin
                    precedes[i][j] = 1'b0;
                end
            end
        end
    end

    for (genvar i = 0; i < 4; i++) begin : g_rank
        localparam int A = (i + 1) % 4;
        localparam int B = (i + 2) % 4;
        localparam int C = (i + 3) % 4;
        assign winner[i] = precedes[i][A] && precedes[i][B] && precedes[i][C];
        assign runner[i] = (precedes[i][A] && precedes[i][B] && !precedes[i][C]) || (precedes[i][A] && !precedes[i][B] && precedes[i][C]) || (!precedes[i][A] && precedes[i][B] && precedes[i][C]);
    end

    assign select = winner;
    assign winner_code = {winner[3] || winner[2], winner[3] || winner[1]};
    assign runner_code = {runner[3] || runner[2], runner[3] || runner[1]};

    // Select the winning path
    always_comb begin
        candidate_pick = '0;
        for (int lane = 0; lane < 4; lane++) begin
            candidate_pick = candidate_pick | (candidate[lane] & {16{winner[lane]}});
        end
    end

    // Take c(u) - c(w) from the pair of winner and runner-up, negated ahead of the ranking
    always_comb begin
        gap = '0;
        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 4; j++) begin
                if (i < j) begin
                    gap = gap | (difference[i][j] & {16{winner[i] && runner[j]}});
                    gap = gap | (reverse[i][j] & {16{winner[j] && runner[i]}});
                end
            end
        end
    end

    assign gap_shifted = gap >> shift;
    assign delta = (gap_shifted[15:4] != 12'd0) ? 4'hf : gap_shifted[3:0];

    // Hold the path metric through a gap
    clock_gate u_metric_gate (
        .clk(clk),
        .enable(advance),
        .test_enable(scan_en),
        .gated_clk(metric_clk)
    );

    // Clear the path metric in a prime
    always_ff @(posedge metric_clk or negedge rst_n) begin
        if (!rst_n) begin
            path_metric <= 16'd0;
        end else begin
            path_metric <= candidate_pick & {16{stepping}};
        end
    end

    // Write a null byte in a slot without a step
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decision <= NULL_DECISION;
        end else if (stepping) begin
            decision <= {delta, runner_code, winner_code};
        end else begin
            decision <= NULL_DECISION;
        end
    end

endmodule
