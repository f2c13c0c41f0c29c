// Soft-output update of one pointer

module rsse_sova (
    input  logic clk,
    input  logic [31:0] word,
    input  logic start,
    input  logic [1:0] start_best,
    input  logic [1:0] start_second,
    input  logic [3:0] start_seed,
    output logic [11:0] llr
);

    localparam int COMPETITORS = 24;

    logic [1:0] state;
    logic [COMPETITORS-1:0][1:0] rival_state;
    logic [COMPETITORS-1:0][3:0] rival_difference;
    logic [1:0] path_state;
    logic [COMPETITORS-1:0][1:0] path_rival_state;
    logic [COMPETITORS-1:0][3:0] path_rival_difference;
    logic null_word;
    logic [1:0][3:0] smallest;

    // Pick the byte fields of one state
    function automatic logic [1:0] winner(input logic [31:0] decisions, input logic [1:0] from_state);
        return decisions[8 * from_state +: 2];
    endfunction

    function automatic logic [1:0] runner_up(input logic [31:0] decisions, input logic [1:0] from_state);
        return decisions[8 * from_state + 2 +: 2];
    endfunction

    function automatic logic [3:0] difference(input logic [31:0] decisions, input logic [1:0] from_state);
        return decisions[8 * from_state + 4 +: 4];
    endfunction

    // Take the smallest of 32 differences in a balanced tree
    function automatic logic [3:0] tree_minimum(input logic [31:0][3:0] values);
        logic [31:0][3:0] level;
        level = values;
        for (int width = 16; width >= 1; width = width / 2) begin
            for (int index = 0; index < width; index++) begin
                if (level[2 * index + 1] < level[2 * index]) begin
                    level[index] = level[2 * index + 1];
                end else begin
                    level[index] = level[2 * index];
                end
            end
        end
        return level[0];
    endfunction

    // Start a pass from the best state and one competitor
    // Unused list entries carry difference 15, which can never lower a minimum, so the list needs no valid bits.
    always_comb begin
        if (start) begin
            path_state = start_best;
            path_rival_state = '0;
            path_rival_difference = '1;
            path_rival_state[0] = start_second;
            path_rival_difference[0] = start_seed;
        end else begin
            path_state = state;
            path_rival_state = rival_state;
            path_rival_difference = rival_difference;
        end
    end

    // Step back one slot, or hold on a null word
    assign null_word = word[1:0] == word[3:2];

    always_ff @(posedge clk) begin
        if (null_word) begin
            state <= path_state;
            rival_state <= path_rival_state;
            rival_difference <= path_rival_difference;
        end else begin
            state <= winner(word, path_state);
            rival_state[0] <= runner_up(word, path_state);
            rival_difference[0] <= difference(word, path_state);
            for (int index = 1; index < COMPETITORS; index++) begin
                rival_state[index] <= winner(word, path_rival_state[index - 1]);
                rival_difference[index] <= path_rival_difference[index - 1];
            end
        end
    end

    // Find the closest competitor that disagrees on each bit
    always_comb begin
        for (int bit_index = 0; bit_index < 2; bit_index++) begin
            logic [31:0][3:0] candidates;
            candidates = '1;
            for (int index = 0; index < COMPETITORS; index++) begin
                if (rival_state[index][bit_index] != state[bit_index]) begin
                    candidates[index] = rival_difference[index];
                end
            end
            smallest[bit_index] = tree_minimum(candidates);
        end
    end

    // Register the LLR pair of the slot, sign from the decided bit and magnitude 2 d + 1
    always_ff @(posedge clk) begin
        for (int bit_index = 0; bit_index < 2; bit_index++) begin
            llr[6 * bit_index +: 6] <= {state[bit_index], smallest[bit_index] ^ {4{state[bit_index]}}, 1'b1};
        end
    end

endmodule
