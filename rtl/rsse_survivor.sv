// Survivor lane

module rsse_survivor #(
    parameter int TAIL_LEN = 10,
    parameter int INDEX = 0
) (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_en,
    input  logic advance,
    input  logic load_metrics,
    input  logic [3:0] select,
    input  logic [16*22-1:0] hyp_next,
    input  logic [16*22-1:0] hyp_reload,
    input  logic [(TAIL_LEN-2)*40-1:0] deep_products,
    input  logic [39:0] h3_products,
    input  logic [4*2*(TAIL_LEN-3)-1:0] lane_history,
    input  logic [4*56-1:0] lane_partial,
    input  logic [4*28-1:0] lane_resolved,
    input  logic [4*28-1:0] lane_lookahead,
    input  logic [4*48-1:0] lane_candidates,
    output logic [2*(TAIL_LEN-3)-1:0] history_out,
    output logic [55:0] partial_out,
    output logic [27:0] resolved_out,
    output logic [27:0] lookahead_out,
    output logic [16*12-1:0] candidates_out,
    output logic [47:0] branch_metrics
);

    localparam int HISTORY = TAIL_LEN - 3;
    localparam int DEEP = TAIL_LEN - 2;
    localparam int HISTORY_BITS = 2 * HISTORY;
    localparam logic [1:0] OWN = 2'(INDEX);
    localparam logic [13:0] BIAS = 14'(512 * DEEP);

    // Rows left after a number of carry-save stages
    function automatic int rows_after(input int stages);
        int count;
        count = DEEP;
        for (int stage = 0; stage < stages; stage++) begin
            count = 2 * (count / 3) + count % 3;
        end
        return count;
    endfunction

    function automatic int stage_count();
        int count;
        int stages;
        count = DEEP;
        stages = 0;
        for (int stage = 0; stage < 32; stage++) begin
            if (count > 2) begin
                count = 2 * (count / 3) + count % 3;
                stages = stages + 1;
            end
        end
        return stages;
    endfunction

    localparam int STAGES = stage_count();

    logic [HISTORY_BITS-1:0] history;
    logic [55:0] partial;
    logic [27:0] lookahead;
    logic [27:0] kept;
    logic [47:0] metric;

    logic [3:0] choose;
    logic [HISTORY_BITS-1:0] history_pick;
    logic [55:0] partial_pick;
    logic [27:0] resolved_pick;
    logic [27:0] kept_pick;
    logic [47:0] metric_pick;
    logic [1:0] own_code;
    logic stepping;
    logic reloading;
    logic step_clk;
    logic metric_clk;

    // Follow the step stage with local copies, to keep the reload muxes off a shared high-fanout flag
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stepping <= 1'b0;
            reloading <= 1'b1;
        end else begin
            stepping <= load_metrics;
            reloading <= !load_metrics;
        end
    end

    // Take the own lane in a reload or prime
    for (genvar lane = 0; lane < 4; lane++) begin : g_choose
        if (lane == INDEX) begin : g_own
            assign choose[lane] = select[lane] || !stepping;
        end else begin : g_other
            assign choose[lane] = select[lane] && stepping;
        end
    end

    // Treat the own state as code 0 in a prime
    assign own_code = stepping ? OWN : 2'd0;

    // Deep tail rows, biased by 512 to stay unsigned
    logic [DEEP-1:0][13:0] rows_real;
    logic [DEEP-1:0][13:0] rows_imag;

    for (genvar row = 0; row < DEEP; row++) begin : g_row
        logic [1:0] code;
        logic [1:0] code_imag;
        logic [39:0] products;

        if (row == 0) begin : g_own_state
            assign code = own_code;
        end else begin : g_history
            assign code = history[2*(row-1) +: 2];
        end

        assign code_imag = {~code[0], code[1]};
        assign products = deep_products[40*row +: 40];
        assign rows_real[row] = {4'd0, products[10*code +: 10]};
        assign rows_imag[row] = {4'd0, products[10*code_imag +: 10]};
    end

    // Reduce the rows to carry-save form
    for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
        localparam int COUNT = rows_after(stage);
        localparam int GROUPS = COUNT / 3;
        localparam int LEFT = COUNT % 3;
        localparam int NEXT = 2 * GROUPS + LEFT;

        logic [COUNT-1:0][13:0] in_real;
        logic [COUNT-1:0][13:0] in_imag;
        logic [NEXT-1:0][13:0] out_real;
        logic [NEXT-1:0][13:0] out_imag;

        if (stage == 0) begin : g_first
            assign in_real = rows_real;
            assign in_imag = rows_imag;
        end else begin : g_later
            assign in_real = g_stage[stage-1].out_real;
            assign in_imag = g_stage[stage-1].out_imag;
        end

        for (genvar group = 0; group < GROUPS; group++) begin : g_adder
            logic [13:0] x_real;
            logic [13:0] y_real;
            logic [13:0] z_real;
            logic [13:0] x_imag;
            logic [13:0] y_imag;
            logic [13:0] z_imag;
            logic [12:0] carry_real;
            logic [12:0] carry_imag;

            assign x_real = in_real[3*group];
            assign y_real = in_real[3*group+1];
            assign z_real = in_real[3*group+2];
            assign x_imag = in_imag[3*group];
            assign y_imag = in_imag[3*group+1];
            assign z_imag = in_imag[3*group+2];
            assign carry_real = (x_real[12:0] & y_real[12:0]) | (x_real[12:0] & z_real[12:0]) | (y_real[12:0] & z_real[12:0]);
            assign carry_imag = (x_imag[12:0] & y_imag[12:0]) | (x_imag[12:0] & z_imag[12:0]) | (y_imag[12:0] & z_imag[12:0]);
            assign out_real[2*group] = x_real ^ y_real ^ z_real;
            assign out_real[2*group+1] = {carry_real, 1'b0};
            assign out_imag[2*group] = x_imag ^ y_imag ^ z_imag;
            assign out_imag[2*group+1] = {carry_imag, 1'b0};
        end

        for (genvar rest = 0; rest < LEFT; rest++) begin : g_pass
            assign out_real[2*GROUPS+rest] = in_real[3*GROUPS+rest];
            assign out_imag[2*GROUPS+rest] = in_imag[3*GROUPS+rest];
        end
    end

    assign partial_out[13:0] = g_stage[STAGES-1].out_real[0];
    assign partial_out[27:14] = g_stage[STAGES-1].out_real[1];
    assign partial_out[41:28] = g_stage[STAGES-1].out_imag[0];
    assign partial_out[55:42] = g_stage[STAGES-1].out_imag[1];

    // Resolve the tail with h(3) of the own state
    logic [1:0] h3_code_imag;
    logic signed [9:0] h3_real;
    logic signed [9:0] h3_imag;

    assign h3_code_imag = {~own_code[0], own_code[1]};
    assign h3_real = h3_products[10*own_code +: 10];
    assign h3_imag = h3_products[10*h3_code_imag +: 10];
    assign resolved_out[13:0] = partial[13:0] + partial[27:14] + 14'(h3_real) - BIAS;
    assign resolved_out[27:14] = partial[41:28] + partial[55:42] + 14'(h3_imag) - BIAS;

    // Lookahead candidates of the next step, entry 4 a + b
    for (genvar a = 0; a < 4; a++) begin : g_next
        for (genvar b = 0; b < 4; b++) begin : g_branch
            logic [21:0] hyp;
            logic [27:0] base;
            logic [13:0] error_real;
            logic [13:0] error_imag;
            logic [13:0] flip_real;
            logic [13:0] flip_imag;
            logic [13:0] signs;
            logic [13:0] half_sum;
            logic [13:0] half_carry;
            logic [14:0] total;

            if (a == INDEX) begin : g_reload
                logic [3:0] reload_entry;

                // A reload takes D with the newest history symbol and the kept tail
                assign reload_entry = {2'(b), history[1:0]};
                assign hyp = reloading ? hyp_reload[22*reload_entry +: 22] : hyp_next[22*(4*b+a) +: 22];
                assign base = reloading ? kept : lookahead;
            end else begin : g_step
                assign hyp = hyp_next[22*(4*b+a) +: 22];
                assign base = lookahead;
            end

            assign error_real = 14'(signed'(hyp[10:0])) - base[13:0];
            assign error_imag = 14'(signed'(hyp[21:11])) - base[27:14];

            // Add the magnitudes as (e ^ s) + s for both parts, with both +s folded into one carry-save row
            assign flip_real = error_real ^ {14{error_real[13]}};
            assign flip_imag = error_imag ^ {14{error_imag[13]}};
            assign signs = {12'd0, error_real[13] && error_imag[13], error_real[13] ^ error_imag[13]};
            assign half_sum = flip_real ^ flip_imag ^ signs;
            assign half_carry = (flip_real & flip_imag) | (flip_real & signs) | (flip_imag & signs);
            assign total = {1'b0, half_sum} + {half_carry, 1'b0};
            assign candidates_out[12*(4*a+b) +: 12] = (total[14:12] != 3'd0) ? 12'hfff : total[11:0];
        end
    end

    // Follow the selected lane
    always_comb begin
        history_pick = '0;
        partial_pick = '0;
        resolved_pick = '0;
        kept_pick = '0;
        metric_pick = '0;
        for (int lane = 0; lane < 4; lane++) begin
            history_pick = history_pick | (lane_history[HISTORY_BITS*lane +: HISTORY_BITS] & {HISTORY_BITS{choose[lane]}});
            partial_pick = partial_pick | (lane_partial[56*lane +: 56] & {56{choose[lane]}});
            resolved_pick = resolved_pick | (lane_resolved[28*lane +: 28] & {28{choose[lane]}});
            kept_pick = kept_pick | (lane_lookahead[28*lane +: 28] & {28{choose[lane]}});
            metric_pick = metric_pick | (lane_candidates[48*lane +: 48] & {48{choose[lane]}});
        end
    end

    // Hold the lane through a gap
    clock_gate u_step_gate (
        .clk(clk),
        .enable(advance),
        .test_enable(scan_en),
        .gated_clk(step_clk)
    );

    clock_gate u_metric_gate (
        .clk(clk),
        .enable(load_metrics),
        .test_enable(scan_en),
        .gated_clk(metric_clk)
    );

    // Clear the history in a prime
    always_ff @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            history <= '0;
        end else begin
            history <= history_pick & {HISTORY_BITS{stepping}};
        end
    end

    always_ff @(posedge step_clk) begin
        partial <= partial_pick;
        lookahead <= resolved_pick;
        kept <= kept_pick;
    end

    always_ff @(posedge metric_clk) begin
        metric <= metric_pick;
    end

    assign history_out = {history[HISTORY_BITS-3:0], OWN};
    assign lookahead_out = lookahead;
    assign branch_metrics = metric;

endmodule
