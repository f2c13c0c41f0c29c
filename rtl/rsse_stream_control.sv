// Stream run control and counters

module rsse_stream_control (
    input  logic clk,
    input  logic rst_n,

    input  logic enable,
    input  logic in_valid,
    input  logic in_frame,
    input  logic take,
    input  logic tap_set,
    output logic stream_run,

    output logic snapshot_request,
    output logic [31:0] snapshot_symbol_count,
    output logic [31:0] snapshot_frame_count,
    output logic snapshot_tap_set,
    input  logic snapshot_ack
);

    localparam logic [2:0] IDLE_CYCLES = 3'd6;

    logic enable_seen;
    logic ack_seen;
    logic [2:0] idle_count;
    logic idle_done;
    logic [31:0] symbol_count;
    logic [31:0] frame_count;
    logic snapshot_load;

    sync_bit u_sync_enable (
        .clk(clk),
        .rst_n(rst_n),
        .d(enable),
        .q(enable_seen)
    );

    sync_bit u_sync_snapshot_ack (
        .clk(clk),
        .rst_n(rst_n),
        .d(snapshot_ack),
        .q(ack_seen)
    );

    // Count idle cycles since the stop, the reset or the last take
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_count <= 3'd0;
        end else if (stream_run || take) begin
            idle_count <= 3'd0;
        end else if (!idle_done) begin
            idle_count <= idle_count + 3'd1;
        end
    end

    assign idle_done = idle_count == IDLE_CYCLES;

    // Start after the idle cycles, stop with ENABLE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_run <= 1'b0;
        end else begin
            stream_run <= enable_seen && (stream_run || (idle_done && !take));
        end
    end

    // Count taken samples and frame markers in E0
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_count <= 32'd0;
            frame_count <= 32'd0;
        end else begin
            symbol_count <= symbol_count + 32'(in_valid);
            frame_count <= frame_count + 32'(in_frame);
        end
    end

    // Raise the snapshot request whenever the acknowledge is low, and drop it when the acknowledge is seen
    assign snapshot_load = !snapshot_request && !ack_seen;

    // Set the request on rst_n instead of clearing it. The hclk side may still take over the copy in hand, so
    // the copy must not be loaded again until that handshake has run out, and a set request loads nothing.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snapshot_request <= 1'b1;
        end else begin
            snapshot_request <= !ack_seen;
        end
    end

    // Load the snapshot only at the edge that raises the request
    always_ff @(posedge clk) begin
        if (snapshot_load) begin
            snapshot_symbol_count <= symbol_count;
            snapshot_frame_count <= frame_count;
            snapshot_tap_set <= tap_set;
        end
    end

endmodule
