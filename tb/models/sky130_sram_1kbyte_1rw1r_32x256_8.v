// SRAM macro, behavioural model for simulation

`timescale 1ns / 1ps

module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
    vccd1,
    vssd1,
`endif
    clk0,
    csb0,
    web0,
    wmask0,
    addr0,
    din0,
    dout0,
    clk1,
    csb1,
    addr1,
    dout1
);

    // Read data settle this long after the falling edge, and turn unknown this long after the rising edge
    parameter READ_DELAY = 3.0;
    parameter HOLD_DELAY = 1.0;

`ifdef USE_POWER_PINS
    inout vccd1;
    inout vssd1;
`endif
    input clk0;
    input csb0;
    input web0;
    input [3:0] wmask0;
    input [7:0] addr0;
    input [31:0] din0;
    output reg [31:0] dout0;
    input clk1;
    input csb1;
    input [7:0] addr1;
    output reg [31:0] dout1;

    reg [31:0] memory [0:255];
    reg csb0_reg;
    reg web0_reg;
    reg [3:0] wmask0_reg;
    reg [7:0] addr0_reg;
    reg [31:0] din0_reg;
    reg csb1_reg;
    reg [7:0] addr1_reg;
    integer byte_index;

    // Port 0: register the inputs at the rising edge, write or read at the falling edge
    always @(posedge clk0 or negedge clk0) begin
        if (clk0) begin
            csb0_reg <= csb0;
            web0_reg <= web0;
            wmask0_reg <= wmask0;
            addr0_reg <= addr0;
            din0_reg <= din0;
            dout0 <= #(HOLD_DELAY) 32'bx;
        end else if (csb0_reg === 1'b0 && web0_reg === 1'b0) begin
            for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin
                if (wmask0_reg[byte_index]) begin
                    memory[addr0_reg][8 * byte_index +: 8] <= din0_reg[8 * byte_index +: 8];
                end
            end
        end else if (csb0_reg === 1'b0 && web0_reg === 1'b1) begin
            dout0 <= #(READ_DELAY) memory[addr0_reg];
        end
    end

    // Port 1: read only
    always @(posedge clk1 or negedge clk1) begin
        if (clk1) begin
            csb1_reg <= csb1;
            addr1_reg <= addr1;
            dout1 <= #(HOLD_DELAY) 32'bx;
        end else if (csb1_reg === 1'b0) begin
            dout1 <= #(READ_DELAY) memory[addr1_reg];
        end
    end

endmodule
