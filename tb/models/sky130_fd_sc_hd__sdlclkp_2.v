// Clock gate cell, behavioural model for simulation

module sky130_fd_sc_hd__sdlclkp_2 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable_latch;

    // Pass the enable while the clock is low
    always_latch begin
        if (!CLK) begin
            enable_latch = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
