// Decision bank writer

module rsse_decision_writer (
    input  logic clk,
    input  logic rst_n,
    input  logic [31:0] dw_word,
    input  logic [3:0] rd_sel,
    input  logic [3:0][7:0] rd_addr,
    output logic [3:0] dbank_csb,
    output logic [3:0] dbank_web,
    output logic [3:0][7:0] dbank_addr,
    output logic [31:0] dbank_din
);

    logic [9:0] slot;
    logic [9:0] slot_next;
    logic [3:0] wr_sel;

    // Count the slot written at the next edge
    // The count leaves reset at slot -2, because the first edge after reset is two edges after e0.
    assign slot_next = slot + 10'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= 10'h3fe;
            wr_sel <= 4'b0000;
        end else begin
            slot <= slot_next;
            wr_sel <= 4'b0001 << slot_next[7:6];
        end
    end

    // Merge the write with the traceback reads
    assign dbank_din = dw_word;

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            dbank_csb[bank] = !(wr_sel[bank] || rd_sel[bank]);
            dbank_web[bank] = !wr_sel[bank];
            dbank_addr[bank] = wr_sel[bank] ? {slot[9:8], slot[5:0]} : rd_addr[bank];
        end
    end

    // Check the bank schedule
    bank_access: assert property (@(posedge clk) disable iff (!rst_n) (wr_sel & rd_sel) == 4'b0000)
        else $error("decision bank asked for a write and a read in one cycle (write %b, read %b)", wr_sel, rd_sel);

endmodule
