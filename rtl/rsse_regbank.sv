// AHB-Lite register bank

module rsse_regbank #(
    parameter int TAIL_LEN = 10
) (
    input  logic hclk,
    input  logic hresetn,
    input  logic scan_en,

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

    output logic stream_enable,
    output logic apply_request,
    output logic at_frame,
    output logic [(TAIL_LEN+2)*16-1:0] taps,
    output logic [3:0] shift,
    input  logic apply_ack,
    input  logic stream_run,

    input  logic snapshot_request,
    input  logic [31:0] snapshot_symbol_count,
    input  logic [31:0] snapshot_frame_count,
    input  logic snapshot_tap_set,
    output logic snapshot_ack
);

    localparam int TAP_COUNT = TAIL_LEN + 2;
    localparam logic [9:0] WORD_ID = 10'd0;
    localparam logic [9:0] WORD_CTRL = 10'd1;
    localparam logic [9:0] WORD_STATUS = 10'd2;
    localparam logic [9:0] WORD_FRAME_COUNT = 10'd3;
    localparam logic [9:0] WORD_SYMBOL_COUNT = 10'd4;
    localparam logic [9:0] WORD_TAP = 10'd16;
    localparam logic [9:0] WORD_TAP_END = WORD_TAP + 10'(TAP_COUNT);
    localparam logic [31:0] ID_VALUE = {16'h5253, 8'd1, 8'(TAIL_LEN)};

    logic ack_seen;
    logic stream_active;
    logic snapshot_seen;

    logic accept;
    logic [9:0] word;
    logic tap_word;
    logic mapped;
    logic size_ok;
    logic tap_locked;
    logic refuse;
    logic [1:0] lanes;

    logic write_active;
    logic [9:0] write_word;
    logic [1:0] write_lanes;
    logic ctrl_write;

    logic enable;
    logic pending;
    logic enable_next;
    logic request_next;
    logic at_frame_next;
    logic [3:0] shift_next;
    logic pending_next;
    logic [1:0] request_age;
    logic enable_hold;
    logic [1:0] snapshot_filled;
    logic snapshot_armed;

    logic [15:0] tap_read;
    logic [15:0] tap_merged;
    logic [31:0] read_value;

    logic [31:0] symbol_count;
    logic [31:0] frame_count;
    logic tap_set;

    // Synchronize the clk side's levels
    sync_bit u_sync_apply_ack (
        .clk(hclk),
        .rst_n(hresetn),
        .d(apply_ack),
        .q(ack_seen)
    );

    sync_bit u_sync_stream_run (
        .clk(hclk),
        .rst_n(hresetn),
        .d(stream_run),
        .q(stream_active)
    );

    sync_bit u_sync_snapshot_request (
        .clk(hclk),
        .rst_n(hresetn),
        .d(snapshot_request),
        .q(snapshot_seen)
    );

    // Decode the address phase
    assign accept = hsel & hready & htrans[1] & hreadyout;
    assign word = haddr[11:2];
    assign tap_word = (word >= WORD_TAP) && (word < WORD_TAP_END);
    assign mapped = (word <= WORD_SYMBOL_COUNT) || tap_word;
    assign size_ok = hsize <= 3'd2;
    assign tap_locked = hwrite & tap_word & pending_next;
    assign refuse = !mapped || !size_ok || tap_locked;

    // Find the written lanes of the low halfword, the only one that holds register bits
    always_comb begin
        case (hsize[1:0])
            2'd0: lanes = {haddr[1:0] == 2'd1, haddr[1:0] == 2'd0};
            2'd1: lanes = haddr[1] ? 2'b00 : 2'b11;
            default: lanes = 2'b11;
        endcase
    end

    // Hold the write for its data phase
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            write_active <= 1'b0;
            write_word <= 10'd0;
            write_lanes <= 2'd0;
        end else begin
            write_active <= accept & hwrite & !refuse;
            write_word <= word;
            write_lanes <= lanes;
        end
    end

    // Work out the control fields after this cycle's write
    assign pending = apply_request | ack_seen;
    assign ctrl_write = write_active && (write_word == WORD_CTRL) && write_lanes[0];
    assign enable_next = ctrl_write ? hwdata[0] : enable;
    assign at_frame_next = (ctrl_write && !pending) ? hwdata[2] : at_frame;
    assign shift_next = (ctrl_write && !pending) ? hwdata[7:4] : shift;
    assign pending_next = request_next | ack_seen;

    always_comb begin
        if (pending) begin
            request_next = apply_request & !ack_seen;
        end else begin
            request_next = ctrl_write & hwdata[1];
        end
    end

    // Control register
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            enable <= 1'b0;
            apply_request <= 1'b0;
            at_frame <= 1'b0;
        end else begin
            enable <= enable_next;
            apply_request <= request_next;
            at_frame <= at_frame_next;
        end
    end

    // Count the cycles for which the apply request has been up
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            request_age <= 2'd0;
        end else if (!apply_request) begin
            request_age <= 2'd0;
        end else if (request_age != 2'd2) begin
            request_age <= request_age + 2'd1;
        end
    end

    // Pass ENABLE on only once a request raised with it or before it has been up for three cycles. The clk
    // side then sees the request at least one edge before ENABLE, even when the request takes its whole
    // crossing bound and its synchronizer resolves one edge late, and takes it before the stream starts.
    assign enable_hold = request_next && (!apply_request || request_age != 2'd2);

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            stream_enable <= 1'b0;
        end else begin
            stream_enable <= enable_next && (stream_enable || !enable_hold);
        end
    end

    // Hold SHIFT without a reset, like the taps
    always_ff @(posedge hclk) begin
        shift <= shift_next;
    end

    // Tap registers, one clock gate per byte lane
    for (genvar n = 0; n < TAP_COUNT; n++) begin : g_tap
        for (genvar lane = 0; lane < 2; lane++) begin : g_lane
            logic lane_write;
            logic lane_clock;
            logic [7:0] lane_value;

            assign lane_write = write_active && (write_word == WORD_TAP + 10'(n)) && write_lanes[lane];

            clock_gate u_gate (
                .clk(hclk),
                .enable(lane_write),
                .test_enable(scan_en),
                .gated_clk(lane_clock)
            );

            always_ff @(posedge lane_clock) begin
                lane_value <= hwdata[8*lane+:8];
            end

            assign taps[16*n+8*lane+:8] = lane_value;
        end
    end

    // Capture the status snapshot while its request is up. A request already up when hresetn ends is answered
    // without a capture, because the clk side raises it on rst_n without loading a copy. The request counts as
    // seen low only once the synchronizer has refilled after the reset.
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            snapshot_ack <= 1'b0;
            snapshot_filled <= 2'b00;
            snapshot_armed <= 1'b0;
            symbol_count <= 32'd0;
            frame_count <= 32'd0;
            tap_set <= 1'b0;
        end else begin
            snapshot_ack <= snapshot_seen;
            snapshot_filled <= {snapshot_filled[0], 1'b1};
            snapshot_armed <= snapshot_armed || (snapshot_filled[1] && !snapshot_seen);
            if (snapshot_seen && !snapshot_ack && snapshot_armed) begin
                symbol_count <= snapshot_symbol_count;
                frame_count <= snapshot_frame_count;
                tap_set <= snapshot_tap_set;
            end
        end
    end

    // Select the addressed tap
    always_comb begin
        tap_read = 16'd0;
        for (int n = 0; n < TAP_COUNT; n++) begin
            if (word == WORD_TAP + 10'(n)) begin
                tap_read = taps[16*n+:16];
            end
        end
    end

    // Let a read see the write in the data phase before it
    always_comb begin
        tap_merged = tap_read;
        if (write_active && (write_word == word)) begin
            if (write_lanes[0]) begin
                tap_merged[7:0] = hwdata[7:0];
            end
            if (write_lanes[1]) begin
                tap_merged[15:8] = hwdata[15:8];
            end
        end
    end

    always_comb begin
        case (word)
            WORD_ID: read_value = ID_VALUE;
            WORD_CTRL: read_value = {24'd0, shift_next, 1'b0, at_frame_next, request_next, enable_next};
            WORD_STATUS: read_value = {29'd0, tap_set, stream_active, pending_next};
            WORD_FRAME_COUNT: read_value = frame_count;
            WORD_SYMBOL_COUNT: read_value = symbol_count;
            default: read_value = {16'd0, tap_merged};
        endcase
    end

    // Register the response
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            hreadyout <= 1'b1;
            hresp <= 1'b0;
            hrdata <= 32'd0;
        end else begin
            hrdata <= 32'd0;
            if (!hreadyout) begin
                hreadyout <= 1'b1;
                hresp <= 1'b1;
            end else if (accept && refuse) begin
                hreadyout <= 1'b0;
                hresp <= 1'b1;
            end else begin
                hreadyout <= 1'b1;
                hresp <= 1'b0;
                if (accept && !hwrite) begin
                    hrdata <= read_value;
                end
            end
        end
    end

endmodule
