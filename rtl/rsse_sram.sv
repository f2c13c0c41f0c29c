// Bank of 256 x 32 bits

module rsse_sram (
    input  logic clk,
    input  logic csb,
    input  logic web,
    input  logic [7:0] addr,
    input  logic [31:0] din,
    output logic [31:0] dout
);

    logic [31:0] unused_port1_data;

    // Keep the read-only port idle but clocked, because sign-off rejects a macro clock pin without a clock.
    sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
        .clk0(clk),
        .csb0(csb),
        .web0(web),
        .wmask0(4'b1111),
        .addr0(addr),
        .din0(din),
        .dout0(dout),
        .clk1(clk),
        .csb1(1'b1),
        .addr1(8'h00),
        .dout1(unused_port1_data)
    );

endmodule
