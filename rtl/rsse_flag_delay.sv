// Valid and frame delay

module rsse_flag_delay (
    input  logic clk,
    input  logic rst_n,
    input  logic in_valid,
    input  logic in_frame,
    output logic llr_valid,
    output logic llr_frame,
    output logic data_enable
);

    // Flags leave the input register at edge n and the output register at edge n + 265
    localparam int DEPTH = 265;

    logic [DEPTH-1:0] valid_line;
    logic [DEPTH-1:0] frame_line;

    // Shift both flags one stage a cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_line <= '0;
            frame_line <= '0;
        end else begin
            valid_line <= {valid_line[DEPTH-2:0], in_valid};
            frame_line <= {frame_line[DEPTH-2:0], in_frame};
        end
    end

    assign llr_valid = valid_line[DEPTH-1];
    assign llr_frame = frame_line[DEPTH-1];

    // Enable the data output register one stage ahead
    assign data_enable = valid_line[DEPTH-2];

endmodule
