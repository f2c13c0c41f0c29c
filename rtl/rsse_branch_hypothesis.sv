// Branch hypotheses

module rsse_branch_hypothesis (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_en,
    input  logic in_valid,
    input  logic [15:0] in_data,
    input  logic [119:0] near_taps,
    output logic [64*22-1:0] hypothesis
);

    logic signed [9:0] near_real [3][4];
    logic signed [9:0] near_imag [3][4];
    logic signed [9:0] head_real [4];
    logic signed [9:0] head_imag [4];
    logic signed [10:0] pair_real [4][4];
    logic signed [10:0] pair_imag [4][4];
    logic [64*22-1:0] hypothesis_next;

    // Pick h(j) x for every symbol code from the recoded near taps
    for (genvar tap = 0; tap < 3; tap++) begin : g_near
        for (genvar code = 0; code < 4; code++) begin : g_code
            localparam int IMAG = 2 * (1 - code % 2) + code / 2;
            assign near_real[tap][code] = near_taps[40*tap+10*code +: 10];
            assign near_imag[tap][code] = near_taps[40*tap+10*IMAG +: 10];
        end
    end

    // Subtract h(0) b from the sample
    for (genvar b = 0; b < 4; b++) begin : g_head
        assign head_real[b] = 10'(signed'(in_data[7:0])) - near_real[0][b];
        assign head_imag[b] = 10'(signed'(in_data[15:8])) - near_imag[0][b];
    end

    // Add h(1) a and h(2) p
    for (genvar a = 0; a < 4; a++) begin : g_pair_a
        for (genvar p = 0; p < 4; p++) begin : g_pair_p
            assign pair_real[a][p] = 11'(near_real[1][a]) + 11'(near_real[2][p]);
            assign pair_imag[a][p] = 11'(near_imag[1][a]) + 11'(near_imag[2][p]);
        end
    end

    // Combine into D(b, a, p), entry 16 b + 4 a + p
    for (genvar b = 0; b < 4; b++) begin : g_b
        for (genvar a = 0; a < 4; a++) begin : g_a
            for (genvar p = 0; p < 4; p++) begin : g_p
                localparam int ENTRY = 16 * b + 4 * a + p;
                assign hypothesis_next[22*ENTRY +: 11] = 11'(head_real[b]) - pair_real[a][p];
                assign hypothesis_next[22*ENTRY+11 +: 11] = 11'(head_imag[b]) - pair_imag[a][p];
            end
        end
    end

    // Load only taken samples, with one clock gate for the entries that each lane reloads
    // Entry D(b, lane, p) is the hyp_reload input of this lane and the hyp_next input of lane p. Placement puts
    // it beside this lane, so grouping by the reloading lane keeps each gate's registers together.
    for (genvar lane = 0; lane < 4; lane++) begin : g_group
        logic group_clk;
        logic [16*22-1:0] group_next;
        logic [16*22-1:0] group_value;

        clock_gate u_hypothesis_gate (
            .clk(clk),
            .enable(in_valid),
            .test_enable(scan_en),
            .gated_clk(group_clk)
        );

        for (genvar index = 0; index < 16; index++) begin : g_entry
            localparam int ENTRY = 16 * (index / 4) + 4 * lane + index % 4;
            assign group_next[22*index +: 22] = hypothesis_next[22*ENTRY +: 22];
            assign hypothesis[22*ENTRY +: 22] = group_value[22*index +: 22];
        end

        always_ff @(posedge group_clk) begin
            group_value <= group_next;
        end
    end

endmodule
