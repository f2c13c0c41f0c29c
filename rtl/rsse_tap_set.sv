// Tap set staging

module rsse_tap_set #(
    parameter int TAIL_LEN = 10
) (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_en,

    input  logic apply_request,
    input  logic at_frame,
    input  logic [(TAIL_LEN+2)*16-1:0] taps,
    input  logic [3:0] shift,

    input  logic in_valid,
    input  logic in_frame,
    input  logic stream_run,
    input  logic apply_done,

    output logic take,
    output logic [(TAIL_LEN+2)*16-1:0] staged_taps,
    output logic [3:0] staged_shift,
    output logic apply_ack,
    output logic tap_set
);

    logic request_seen;
    logic request_armed;
    logic frame_mode;
    logic take_sample;
    logic busy;
    logic granted;
    logic staged_clock;

    sync_bit u_sync_apply_request (
        .clk(clk),
        .rst_n(rst_n),
        .d(apply_request),
        .q(request_seen)
    );

    // Sample AT_FRAME one cycle after the request is seen. It is cleared by hresetn together with the request, so it is read only when the request has settled.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_armed <= 1'b0;
            frame_mode <= 1'b0;
        end else begin
            request_armed <= request_seen;
            if (request_seen && !request_armed) begin
                frame_mode <= at_frame;
            end
        end
    end

    // Take at the sample in E0 that starts the apply, or at once while stopped
    assign take_sample = in_valid && (!frame_mode || in_frame);
    assign take = request_seen && request_armed && !apply_ack && !busy && (!stream_run || take_sample);

    // Acknowledge only a take whose request stayed up, so a request cancelled by hresetn and raised again is not answered by the old take.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            granted <= 1'b0;
            apply_ack <= 1'b0;
            tap_set <= 1'b0;
        end else begin
            if (take) begin
                busy <= 1'b1;
            end else if (apply_done) begin
                busy <= 1'b0;
            end

            if (take) begin
                granted <= 1'b1;
            end else if (!request_seen) begin
                granted <= 1'b0;
            end

            if (apply_ack) begin
                apply_ack <= request_seen;
            end else begin
                apply_ack <= busy && apply_done && granted && request_seen;
            end

            tap_set <= tap_set ^ take;
        end
    end

    // Copy the tap registers at the take
    clock_gate u_staged_gate (
        .clk(clk),
        .enable(take),
        .test_enable(scan_en),
        .gated_clk(staged_clock)
    );

    always_ff @(posedge staged_clock) begin
        staged_taps <= taps;
        staged_shift <= shift;
    end

endmodule
