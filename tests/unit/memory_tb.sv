// Memory-side unit testbench

`timescale 1ns / 1ps

module memory_tb;

    localparam int MAX_EDGES = 16384;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic [31:0] dw_word = 32'hffaa5500;
    logic [1:0] end_best = 2'd0;
    logic [1:0] end_second = 2'd0;
    logic [3:0] end_seed = 4'd0;
    logic in_valid = 1'b0;
    logic in_frame = 1'b0;

    logic [3:0] rd_sel;
    logic [3:0][7:0] rd_addr;
    logic [3:0] dbank_csb;
    logic [3:0] dbank_web;
    logic [3:0][7:0] dbank_addr;
    logic [31:0] dbank_din;
    logic [3:0][31:0] dbank_dout;
    logic [1:0][31:0] pass_word;
    logic [1:0] pass_start;
    logic [1:0] start_best;
    logic [1:0] start_second;
    logic [3:0] start_seed;
    logic [1:0] llr_write;
    logic [5:0] llr_slot;
    logic [1:0][11:0] pass_llr;
    logic [1:0] obank_csb;
    logic [1:0] obank_web;
    logic [1:0][7:0] obank_addr;
    logic [1:0][31:0] obank_din;
    logic [1:0][31:0] obank_dout;
    logic data_enable;
    logic llr_valid;
    logic llr_frame;
    logic [11:0] llr_data;

    logic [42:0] stimulus [MAX_EDGES];
    logic [15:0] expected [MAX_EDGES];
    logic [31:0] head [2];
    string folder;
    int edge_count;
    int edge_index = 0;
    int pairs = 0;
    int mismatches = 0;

    always #6.6665 clk = ~clk;

    // Units as the top connects them
    rsse_decision_writer u_decision_writer (
        .clk(clk),
        .rst_n(rst_n),
        .dw_word(dw_word),
        .rd_sel(rd_sel),
        .rd_addr(rd_addr),
        .dbank_csb(dbank_csb),
        .dbank_web(dbank_web),
        .dbank_addr(dbank_addr),
        .dbank_din(dbank_din)
    );

    rsse_traceback u_traceback (
        .clk(clk),
        .rst_n(rst_n),
        .end_best(end_best),
        .end_second(end_second),
        .end_seed(end_seed),
        .dbank_dout(dbank_dout),
        .rd_sel(rd_sel),
        .rd_addr(rd_addr),
        .pass_word(pass_word),
        .pass_start(pass_start),
        .start_best(start_best),
        .start_second(start_second),
        .start_seed(start_seed),
        .llr_write(llr_write),
        .llr_slot(llr_slot)
    );

    rsse_sova u_sova0 (
        .clk(clk),
        .word(pass_word[0]),
        .start(pass_start[0]),
        .start_best(start_best),
        .start_second(start_second),
        .start_seed(start_seed),
        .llr(pass_llr[0])
    );

    rsse_sova u_sova1 (
        .clk(clk),
        .word(pass_word[1]),
        .start(pass_start[1]),
        .start_best(start_best),
        .start_second(start_second),
        .start_seed(start_seed),
        .llr(pass_llr[1])
    );

    rsse_reorder u_reorder (
        .clk(clk),
        .rst_n(rst_n),
        .pass_llr(pass_llr),
        .llr_write(llr_write),
        .llr_slot(llr_slot),
        .data_enable(data_enable),
        .obank_dout(obank_dout),
        .obank_csb(obank_csb),
        .obank_web(obank_web),
        .obank_addr(obank_addr),
        .obank_din(obank_din),
        .llr_data(llr_data)
    );

    rsse_flag_delay u_flag_delay (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(in_valid),
        .in_frame(in_frame),
        .llr_valid(llr_valid),
        .llr_frame(llr_frame),
        .data_enable(data_enable)
    );

    rsse_sram u_dbank0 (.clk(clk), .csb(dbank_csb[0]), .web(dbank_web[0]), .addr(dbank_addr[0]), .din(dbank_din), .dout(dbank_dout[0]));
    rsse_sram u_dbank1 (.clk(clk), .csb(dbank_csb[1]), .web(dbank_web[1]), .addr(dbank_addr[1]), .din(dbank_din), .dout(dbank_dout[1]));
    rsse_sram u_dbank2 (.clk(clk), .csb(dbank_csb[2]), .web(dbank_web[2]), .addr(dbank_addr[2]), .din(dbank_din), .dout(dbank_dout[2]));
    rsse_sram u_dbank3 (.clk(clk), .csb(dbank_csb[3]), .web(dbank_web[3]), .addr(dbank_addr[3]), .din(dbank_din), .dout(dbank_dout[3]));
    rsse_sram u_obank0 (.clk(clk), .csb(obank_csb[0]), .web(obank_web[0]), .addr(obank_addr[0]), .din(obank_din[0]), .dout(obank_dout[0]));
    rsse_sram u_obank1 (.clk(clk), .csb(obank_csb[1]), .web(obank_web[1]), .addr(obank_addr[1]), .din(obank_din[1]), .dout(obank_dout[1]));

    // Load the stimulus written from the model
    initial begin
        if (!$value$plusargs("stimulus=%s", folder)) begin
            $fatal(1, "no +stimulus=FOLDER given");
        end
        $readmemh({folder, "/head.hex"}, head);
        $readmemh({folder, "/stimulus.hex"}, stimulus);
        $readmemh({folder, "/expected.hex"}, expected);
        edge_count = head[0];
        if ($isunknown(head[1]) || $isunknown(stimulus[edge_count - 1]) || $isunknown(expected[edge_count - 1])) begin
            $fatal(1, "stimulus files in %s are missing or short", folder);
        end
        if (edge_count < 300 || edge_count > MAX_EDGES) begin
            $fatal(1, "stimulus of %0d edges is out of range", edge_count);
        end
        $display("memory_tb: %0d edges, %0d pairs expected, from %s", edge_count, head[1], folder);
    end

    // Drive the inputs as registered at each edge, and check the outputs sampled there
    always @(posedge clk) begin
        if (edge_index < edge_count) begin
            // Skip edge 0, which samples the outputs before any reset has reached the registers
            if (edge_index > 0 && {llr_valid, llr_frame, llr_data} !== expected[edge_index][13:0]) begin
                mismatches++;
                if (mismatches <= 10) begin
                    $display("edge %0d: got valid %b frame %b data %03x, expected valid %b frame %b data %03x",
                        edge_index, llr_valid, llr_frame, llr_data,
                        expected[edge_index][13], expected[edge_index][12], expected[edge_index][11:0]);
                end
            end
            if (edge_index > 0 && llr_valid === 1'b1) begin
                pairs++;
            end
            {rst_n, in_valid, in_frame, end_seed, end_second, end_best, dw_word} <= stimulus[edge_index];
            if (edge_index % 2000 == 0) begin
                $display("memory_tb: edge %0d, %0d pairs, %0d mismatches", edge_index, pairs, mismatches);
            end
            edge_index++;
        end else begin
            $display("memory_tb: %0d edges compared, %0d pairs seen of %0d expected, %0d mismatches",
                edge_count, pairs, head[1], mismatches);
            if (mismatches != 0 || pairs != head[1]) begin
                $display("memory_tb: 0 passed, 1 failed");
                $error("LLR stream differs from the model");
            end else begin
                $display("memory_tb: 1 passed, 0 failed");
            end
            $finish;
        end
    end

endmodule
