// Reset synchronizer

module reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_mode,
    output logic rst_n_sync
);

    logic first_stage;
    logic second_stage;

    // Assert at once, release on the second edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // Hold the domain out of reset while scan shifts, so a shifted 0 never clears it.
    assign rst_n_sync = second_stage | scan_mode;

endmodule
