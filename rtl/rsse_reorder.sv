// Output reorder

module rsse_reorder (
    input  logic clk,
    input  logic rst_n,
    input  logic [1:0][11:0] pass_llr,
    input  logic [1:0] llr_write,
    input  logic [5:0] llr_slot,
    input  logic data_enable,
    input  logic [1:0][31:0] obank_dout,
    output logic [1:0] obank_csb,
    output logic [1:0] obank_web,
    output logic [1:0][7:0] obank_addr,
    output logic [1:0][31:0] obank_din,
    output logic [11:0] llr_data
);

    logic [6:0] count;
    logic [6:0] count_next;
    logic [1:0] rd_sel;
    logic [5:0] rd_offset;
    logic access_bank;
    logic data_bank;
    logic [1:0][11:0] captured;

    // Count the read-out, three slots behind the decision writer
    // The count leaves reset at -5 to match the writer's -2, as each block is read from three edges after its last decode read.
    assign count_next = count + 7'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 7'h7b;
            rd_sel <= 2'b00;
            rd_offset <= 6'd0;
        end else begin
            count <= count_next;
            rd_sel <= count_next[6] ? 2'b10 : 2'b01;
            rd_offset <= count_next[5:0];
        end
    end

    // Write each pointer's LLR pair into its own bank, and read the other bank in slot order
    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            obank_csb[bank] = !(llr_write[bank] || rd_sel[bank]);
            obank_web[bank] = !llr_write[bank];
            obank_addr[bank] = {2'b00, llr_write[bank] ? llr_slot : rd_offset};
            obank_din[bank] = {20'd0, pass_llr[bank]};
        end
    end

    // Capture the read data beside the banks
    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 2; bank++) begin
            captured[bank] <= obank_dout[bank][11:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_bank <= 1'b0;
            data_bank <= 1'b0;
        end else begin
            access_bank <= rd_sel[1];
            data_bank <= access_bank;
        end
    end

    // Register the output, zero while no pair is valid
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            llr_data <= 12'd0;
        end else if (data_enable) begin
            llr_data <= captured[data_bank];
        end else begin
            llr_data <= 12'd0;
        end
    end

    // Check the output bank schedule
    bank_access: assert property (@(posedge clk) disable iff (!rst_n) (llr_write & rd_sel) == 2'b00)
        else $error("output bank asked for a write and a read in one cycle (write %b, read %b)", llr_write, rd_sel);

endmodule
