// Kinabalu-RSSE top

module rsse #(
    parameter int TAIL_LEN = 10
) (
    input  logic clk,
    input  logic rst_n,
    input  logic hclk,
    input  logic hresetn,

    input  logic sym_valid,
    input  logic sym_frame,
    input  logic [15:0] sym_data,

    output logic llr_valid,
    output logic llr_frame,
    output logic [11:0] llr_data,

    input  logic hsel,
    input  logic [11:0] haddr,
    input  logic [1:0] htrans,
    input  logic hwrite,
    input  logic [2:0] hsize,
    input  logic [31:0] hwdata,
    input  logic hready,
    output logic hreadyout,
    output logic [31:0] hrdata,
    output logic hresp,

    input  logic scan_en,
    input  logic scan_mode,
    input  logic [7:0] scan_in,
    output logic [7:0] scan_out
);

    localparam int TAP_BITS = (TAIL_LEN + 2) * 16;

    logic rst_n_sync;
    logic hresetn_active;

    logic stream_enable;
    logic apply_request;
    logic at_frame;
    logic [TAP_BITS-1:0] register_taps;
    logic [3:0] register_shift;
    logic apply_ack;
    logic apply_done;
    logic take;
    logic tap_set;
    logic [TAP_BITS-1:0] staged_taps;
    logic [3:0] staged_shift;
    logic stream_run;

    logic snapshot_request;
    logic snapshot_ack;
    logic [31:0] snapshot_symbol_count;
    logic [31:0] snapshot_frame_count;
    logic snapshot_tap_set;

    logic in_valid;
    logic in_frame;
    logic [15:0] in_data;
    logic in_run;
    logic [119:0] near_taps;
    logic [64*22-1:0] hypothesis;

    logic [31:0] dw_word;
    logic [1:0] end_best;
    logic [1:0] end_second;
    logic [3:0] end_seed;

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
    logic [1:0][11:0] pass_llr;
    logic [1:0] llr_write;
    logic [5:0] llr_slot;
    logic data_enable;

    logic [1:0] obank_csb;
    logic [1:0] obank_web;
    logic [1:0][7:0] obank_addr;
    logic [1:0][31:0] obank_din;
    logic [1:0][31:0] obank_dout;

    // Resets
    reset_sync u_reset_sync (
        .clk(clk),
        .rst_n(rst_n),
        .scan_mode(scan_mode),
        .rst_n_sync(rst_n_sync)
    );

    // Hold the AHB reset inactive in test mode, so shifting never clears the register bank.
    assign hresetn_active = hresetn | scan_mode;

    // Register bank and clk-side control
    rsse_regbank #(
        .TAIL_LEN(TAIL_LEN)
    ) u_regbank (
        .hclk(hclk),
        .hresetn(hresetn_active),
        .scan_en(scan_en),
        .hsel(hsel),
        .haddr(haddr),
        .htrans(htrans),
        .hwrite(hwrite),
        .hsize(hsize),
        .hwdata(hwdata),
        .hready(hready),
        .hreadyout(hreadyout),
        .hrdata(hrdata),
        .hresp(hresp),
        .stream_enable(stream_enable),
        .apply_request(apply_request),
        .at_frame(at_frame),
        .taps(register_taps),
        .shift(register_shift),
        .apply_ack(apply_ack),
        .stream_run(stream_run),
        .snapshot_request(snapshot_request),
        .snapshot_symbol_count(snapshot_symbol_count),
        .snapshot_frame_count(snapshot_frame_count),
        .snapshot_tap_set(snapshot_tap_set),
        .snapshot_ack(snapshot_ack)
    );

    rsse_tap_set #(
        .TAIL_LEN(TAIL_LEN)
    ) u_tap_set (
        .clk(clk),
        .rst_n(rst_n_sync),
        .scan_en(scan_en),
        .apply_request(apply_request),
        .at_frame(at_frame),
        .taps(register_taps),
        .shift(register_shift),
        .in_valid(in_valid),
        .in_frame(in_frame),
        .stream_run(stream_run),
        .apply_done(apply_done),
        .take(take),
        .staged_taps(staged_taps),
        .staged_shift(staged_shift),
        .apply_ack(apply_ack),
        .tap_set(tap_set)
    );

    rsse_stream_control u_stream_control (
        .clk(clk),
        .rst_n(rst_n_sync),
        .enable(stream_enable),
        .in_valid(in_valid),
        .in_frame(in_frame),
        .take(take),
        .tap_set(tap_set),
        .stream_run(stream_run),
        .snapshot_request(snapshot_request),
        .snapshot_symbol_count(snapshot_symbol_count),
        .snapshot_frame_count(snapshot_frame_count),
        .snapshot_tap_set(snapshot_tap_set),
        .snapshot_ack(snapshot_ack)
    );

    // Trellis
    rsse_input u_input (
        .clk(clk),
        .rst_n(rst_n_sync),
        .scan_en(scan_en),
        .sym_valid(sym_valid),
        .sym_frame(sym_frame),
        .sym_data(sym_data),
        .stream_run(stream_run),
        .in_valid(in_valid),
        .in_frame(in_frame),
        .in_data(in_data),
        .in_run(in_run)
    );

    rsse_branch_hypothesis u_branch_hypothesis (
        .clk(clk),
        .rst_n(rst_n_sync),
        .scan_en(scan_en),
        .in_valid(in_valid),
        .in_data(in_data),
        .near_taps(near_taps),
        .hypothesis(hypothesis)
    );

    rsse_trellis #(
        .TAIL_LEN(TAIL_LEN)
    ) u_trellis (
        .clk(clk),
        .rst_n(rst_n_sync),
        .scan_en(scan_en),
        .in_valid(in_valid),
        .in_run(in_run),
        .hypothesis(hypothesis),
        .staged_taps(staged_taps),
        .staged_shift(staged_shift),
        .take(take),
        .near_taps(near_taps),
        .apply_done(apply_done),
        .dw_word(dw_word),
        .end_best(end_best),
        .end_second(end_second),
        .end_seed(end_seed)
    );

    // Decision banks and traceback
    rsse_decision_writer u_decision_writer (
        .clk(clk),
        .rst_n(rst_n_sync),
        .dw_word(dw_word),
        .rd_sel(rd_sel),
        .rd_addr(rd_addr),
        .dbank_csb(dbank_csb),
        .dbank_web(dbank_web),
        .dbank_addr(dbank_addr),
        .dbank_din(dbank_din)
    );

    rsse_sram u_dbank0 (
        .clk(clk),
        .csb(dbank_csb[0]),
        .web(dbank_web[0]),
        .addr(dbank_addr[0]),
        .din(dbank_din),
        .dout(dbank_dout[0])
    );

    rsse_sram u_dbank1 (
        .clk(clk),
        .csb(dbank_csb[1]),
        .web(dbank_web[1]),
        .addr(dbank_addr[1]),
        .din(dbank_din),
        .dout(dbank_dout[1])
    );

    rsse_sram u_dbank2 (
        .clk(clk),
        .csb(dbank_csb[2]),
        .web(dbank_web[2]),
        .addr(dbank_addr[2]),
        .din(dbank_din),
        .dout(dbank_dout[2])
    );

    rsse_sram u_dbank3 (
        .clk(clk),
        .csb(dbank_csb[3]),
        .web(dbank_web[3]),
        .addr(dbank_addr[3]),
        .din(dbank_din),
        .dout(dbank_dout[3])
    );

    rsse_traceback u_traceback (
        .clk(clk),
        .rst_n(rst_n_sync),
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

    // Reliability update, one per pointer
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

    // Output banks and LLR port
    rsse_reorder u_reorder (
        .clk(clk),
        .rst_n(rst_n_sync),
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

    rsse_sram u_obank0 (
        .clk(clk),
        .csb(obank_csb[0]),
        .web(obank_web[0]),
        .addr(obank_addr[0]),
        .din(obank_din[0]),
        .dout(obank_dout[0])
    );

    rsse_sram u_obank1 (
        .clk(clk),
        .csb(obank_csb[1]),
        .web(obank_web[1]),
        .addr(obank_addr[1]),
        .din(obank_din[1]),
        .dout(obank_dout[1])
    );

    rsse_flag_delay u_flag_delay (
        .clk(clk),
        .rst_n(rst_n_sync),
        .in_valid(in_valid),
        .in_frame(in_frame),
        .llr_valid(llr_valid),
        .llr_frame(llr_frame),
        .data_enable(data_enable)
    );

    // Scan outputs, connected when the chains are stitched
    assign scan_out = 8'b0;

endmodule
