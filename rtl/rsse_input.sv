// Input register

module rsse_input (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_en,
    input  logic sym_valid,
    input  logic sym_frame,
    input  logic [15:0] sym_data,
    input  logic stream_run,
    output logic in_valid,
    output logic in_frame,
    output logic [15:0] in_data,
    output logic in_run
);

    logic taken;

    assign taken = sym_valid && stream_run;

    // Take the sample and its flags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_frame <= 1'b0;
            in_run <= 1'b0;
        end else begin
            in_valid <= taken;
            in_frame <= taken && sym_frame;
            in_run <= stream_run;
        end
    end

    // Sample data carries no reset
    always_ff @(posedge clk) begin
        in_data <= sym_data;
    end

endmodule
