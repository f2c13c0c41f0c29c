// Register bank unit testbench

`timescale 1ps/1ps

module tb_regbank #(
    parameter int TAIL_LEN = 16
);

    localparam int TAP_COUNT = TAIL_LEN + 2;
    localparam int TAP_BITS = TAP_COUNT * 16;
    localparam int CLK_HALF = 6667;
    localparam int HCLK_HALF = 10000;
    localparam int CLK_PERIOD = 2 * CLK_HALF;

    localparam logic [11:0] ADDR_ID = 12'h000;
    localparam logic [11:0] ADDR_CTRL = 12'h004;
    localparam logic [11:0] ADDR_STATUS = 12'h008;
    localparam logic [11:0] ADDR_FRAME_COUNT = 12'h00C;
    localparam logic [11:0] ADDR_SYMBOL_COUNT = 12'h010;
    localparam logic [11:0] ADDR_TAP = 12'h040;

    logic clk = 1'b0;
    logic hclk = 1'b0;
    logic rst_n = 1'b1;
    logic hresetn = 1'b1;
    logic scan_en = 1'b0;
    logic scan_mode = 1'b0;
    logic rst_int;

    logic hsel = 1'b0;
    logic [11:0] haddr = 12'd0;
    logic [1:0] htrans = 2'd0;
    logic hwrite = 1'b0;
    logic [2:0] hsize = 3'd0;
    logic [31:0] hwdata = 32'd0;
    logic hready = 1'b1;
    logic hreadyout;
    logic [31:0] hrdata;
    logic hresp;

    logic sym_valid = 1'b0;
    logic sym_frame = 1'b0;
    logic in_valid;
    logic in_frame;
    logic [15:0] in_data;
    logic in_run;

    logic enable;
    logic apply_request;
    logic at_frame;
    logic [TAP_BITS-1:0] taps;
    logic [3:0] shift;
    logic apply_ack;
    logic stream_run;
    logic snapshot_request;
    logic [31:0] snapshot_symbol_count;
    logic [31:0] snapshot_frame_count;
    logic snapshot_tap_set;
    logic snapshot_ack;
    logic take;
    logic [TAP_BITS-1:0] staged_taps;
    logic [3:0] staged_shift;
    logic tap_set;
    logic apply_done;

    int errors = 0;
    int checks = 0;

    always #(CLK_HALF) clk = ~clk;
    always #(HCLK_HALF) hclk = ~hclk;

    // Design under test
    reset_sync u_reset_sync (
        .clk(clk),
        .rst_n(rst_n),
        .scan_mode(scan_mode),
        .rst_n_sync(rst_int)
    );

    rsse_input u_input (
        .clk(clk),
        .rst_n(rst_int),
        .scan_en(scan_en),
        .sym_valid(sym_valid),
        .sym_frame(sym_frame),
        .sym_data(16'd0),
        .stream_run(stream_run),
        .in_valid(in_valid),
        .in_frame(in_frame),
        .in_data(in_data),
        .in_run(in_run)
    );

    rsse_regbank #(.TAIL_LEN(TAIL_LEN)) u_regbank (
        .hclk(hclk),
        .hresetn(hresetn),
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
        .enable(enable),
        .apply_request(apply_request),
        .at_frame(at_frame),
        .taps(taps),
        .shift(shift),
        .apply_ack(apply_ack),
        .stream_run(stream_run),
        .snapshot_request(snapshot_request),
        .snapshot_symbol_count(snapshot_symbol_count),
        .snapshot_frame_count(snapshot_frame_count),
        .snapshot_tap_set(snapshot_tap_set),
        .snapshot_ack(snapshot_ack)
    );

    rsse_tap_set #(.TAIL_LEN(TAIL_LEN)) u_tap_set (
        .clk(clk),
        .rst_n(rst_int),
        .scan_en(scan_en),
        .apply_request(apply_request),
        .at_frame(at_frame),
        .taps(taps),
        .shift(shift),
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
        .rst_n(rst_int),
        .enable(enable),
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

    // Stand-in for the trellis: report the apply done a set number of cycles after the take
    int done_delay = 3;
    int done_count;

    always_ff @(posedge clk or negedge rst_int) begin
        if (!rst_int) begin
            done_count <= 0;
            apply_done <= 1'b0;
        end else begin
            apply_done <= done_count == 1;
            if (take) begin
                done_count <= done_delay;
            end else if (done_count > 0) begin
                done_count <= done_count - 1;
            end
        end
    end

    task automatic check(input logic condition, input string what);
        checks++;
        assert (condition) else begin
            errors++;
            $display("FAIL at %0t ps: %s", $time, what);
        end
    endtask

    // Watch the clk side at every edge
    int takes = 0;
    int takes_since_reset = 0;
    int quiet_edges = 0;
    int symbols_taken = 0;
    int frames_taken = 0;
    logic expect_at_frame = 1'b0;
    logic take_before = 1'b0;
    logic sample_before = 1'b0;
    logic frame_before = 1'b0;
    int request_edges = 0;
    int earliest_take = 1000;
    int earliest_sample = 1000;

    initial begin
        logic run_before;
        logic rst_before;
        logic take_now;
        logic valid_now;
        logic frame_now;
        logic request_now;
        forever begin
            @(posedge clk);
            run_before = stream_run;
            rst_before = rst_int;
            take_now = take;
            valid_now = sym_valid;
            frame_now = sym_frame;
            request_now = apply_request;
            #1;

            // Number the clk edges since the request rose, from 1 at the first edge that sees it
            request_edges = request_now ? request_edges + 1 : 0;

            // Check that no control output is unknown out of reset
            if (rst_before) begin
                check(!$isunknown({take_now, apply_ack, stream_run, snapshot_request, tap_set}), "clk side controls are known");
            end

            // Count taken samples
            if (!rst_before) begin
                symbols_taken = 0;
                frames_taken = 0;
                takes_since_reset = 0;
            end else if (valid_now && run_before) begin
                symbols_taken++;
                if (frame_now) begin
                    frames_taken++;
                end
            end

            // Check the take pulse and the sample in E0 that it marks, taken at the edge before
            if (take_now) begin
                takes++;
                takes_since_reset++;
                check(!take_before, "take lasts one cycle");
                if (run_before) begin
                    check(sample_before && (!expect_at_frame || frame_before), "take while running falls on a taken sample of the right kind");
                    if (request_edges > 0 && request_edges - 1 < earliest_sample) begin
                        earliest_sample = request_edges - 1;
                    end
                end
                if (request_edges > 0 && request_edges < earliest_take) begin
                    earliest_take = request_edges;
                end
            end
            if (take_before) begin
                check(staged_taps == taps && staged_shift == shift, "staged set equals the tap registers after the take");
            end
            take_before = take_now;
            sample_before = rst_before && valid_now && run_before;
            frame_before = sample_before && frame_now;

            // Check the idle rule at every rise of stream_run
            if (!rst_before) begin
                quiet_edges = 0;
            end else if (run_before) begin
                quiet_edges = 0;
            end else if (stream_run) begin
                check(quiet_edges >= 6, $sformatf("stream starts after 6 idle cycles (saw %0d)", quiet_edges));
                check(!take_now, "stream does not start at a take");
                quiet_edges = 0;
            end else if (take_now) begin
                quiet_edges = 0;
            end else begin
                quiet_edges++;
            end
        end
    end

    // Keep hrdata at 0 outside read data phases
    logic read_phase = 1'b0;

    always @(posedge hclk) begin
        if (!read_phase) begin
            check(hrdata == 32'd0, "hrdata is 0 outside a read data phase");
        end
        if (!hresetn) begin
            check(hreadyout == 1'b1, "hreadyout is high during hresetn");
        end else begin
            check(!$isunknown({hreadyout, hresp, enable, apply_request, at_frame, snapshot_ack}), "hclk side controls are known");
        end
    end

    // Keep a history of the taken count for the lag of the copy
    int symbol_history [64];
    int history_index = 0;

    always @(posedge hclk) begin
        symbol_history[history_index % 64] = symbols_taken;
        history_index++;
    end

    // Bus tasks; each starts and ends just after a rising edge of hclk
    task automatic hcycle(input int count = 1);
        repeat (count) begin
            @(posedge hclk);
            #1;
        end
    endtask

    task automatic bus_idle();
        hsel = 1'b0;
        htrans = 2'b00;
        haddr = 12'd0;
        hwrite = 1'b0;
        hsize = 3'd0;
    endtask

    task automatic address_phase(input logic [11:0] addr, input logic write, input logic [2:0] size);
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = addr;
        hwrite = write;
        hsize = size;
    endtask

    // Finish a data phase and return the response
    task automatic data_phase(input logic write, input logic [31:0] wdata, output logic [31:0] rdata, output logic error);
        hwdata = write ? wdata : $urandom;
        rdata = 32'd0;
        if (!hreadyout) begin
            check(hresp == 1'b1, "ERROR first cycle has hresp high");
            hcycle();
            bus_idle();
            check(hreadyout == 1'b1 && hresp == 1'b1, "ERROR second cycle has hreadyout and hresp high");
            error = 1'b1;
        end else begin
            check(hresp == 1'b0, "OKAY has hresp low");
            error = 1'b0;
            rdata = hrdata;
        end
    endtask

    task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size, output logic error);
        logic [31:0] unused;
        address_phase(addr, 1'b1, size);
        hcycle();
        bus_idle();
        data_phase(1'b1, data, unused, error);
        hcycle();
        hwdata = $urandom;
    endtask

    task automatic ahb_read(input logic [11:0] addr, input logic [2:0] size, output logic [31:0] data, output logic error);
        address_phase(addr, 1'b0, size);
        hcycle();
        bus_idle();
        read_phase = hreadyout;
        data_phase(1'b0, 32'd0, data, error);
        hcycle();
        read_phase = 1'b0;
    endtask

    task automatic write_ok(input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size = 3'd2);
        logic error;
        ahb_write(addr, data, size, error);
        check(!error, $sformatf("write of 0x%03x gets OKAY", addr));
    endtask

    task automatic read_ok(input logic [11:0] addr, output logic [31:0] data, input logic [2:0] size = 3'd2);
        logic error;
        ahb_read(addr, size, data, error);
        check(!error, $sformatf("read of 0x%03x gets OKAY", addr));
    endtask

    task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input string what);
        logic [31:0] data;
        read_ok(addr, data);
        check(data == value, $sformatf("%s: read 0x%08x, expected 0x%08x", what, data, value));
    endtask

    // Write, then read in the next transfer
    task automatic write_then_read(input logic [11:0] waddr, input logic [31:0] wdata, input logic [2:0] wsize,
                                   input logic [11:0] raddr, output logic [31:0] rdata);
        logic [31:0] unused;
        logic error;
        address_phase(waddr, 1'b1, wsize);
        hcycle();
        address_phase(raddr, 1'b0, 3'd2);
        data_phase(1'b1, wdata, unused, error);
        check(!error, "pipelined write gets OKAY");
        hcycle();
        bus_idle();
        read_phase = 1'b1;
        data_phase(1'b0, 32'd0, rdata, error);
        check(!error, "pipelined read gets OKAY");
        hcycle();
        read_phase = 1'b0;
    endtask

    logic [31:0] data_word;
    logic [11:0] unmapped_addresses [];

    // Register model
    logic [15:0] tap_model [TAP_COUNT];
    logic [3:0] shift_model;
    logic [TAP_BITS-1:0] staged_model;

    function automatic logic [TAP_BITS-1:0] packed_taps();
        logic [TAP_BITS-1:0] value;
        for (int n = 0; n < TAP_COUNT; n++) begin
            value[16*n+:16] = tap_model[n];
        end
        return value;
    endfunction

    task automatic load_taps();
        for (int n = 0; n < TAP_COUNT; n++) begin
            tap_model[n] = 16'($urandom);
            write_ok(ADDR_TAP + 12'(4 * n), {16'($urandom), tap_model[n]});
        end
    endtask

    task automatic read_status(output logic pending, output logic active, output logic set);
        logic [31:0] data;
        read_ok(ADDR_STATUS, data);
        pending = data[0];
        active = data[1];
        set = data[2];
    endtask

    task automatic wait_not_pending(input int limit, input string what);
        logic pending;
        logic active;
        logic set;
        int polls;
        polls = 0;
        do begin
            read_status(pending, active, set);
            polls++;
        end while (pending && polls < limit);
        check(!pending, $sformatf("%s: APPLY_PENDING clears", what));
    endtask

    task automatic hreset_pulse();
        hresetn = 1'b0;
        @(posedge hclk);
        @(posedge hclk);
        #1;
        hresetn = 1'b1;
    endtask

    // Assert rst_n for the minimum of three clk cycles, at any phase
    task automatic clk_reset_pulse();
        rst_n = 1'b0;
        #(3 * CLK_PERIOD);
        rst_n = 1'b1;
        @(posedge hclk);
        #1;
    endtask

    task automatic start_apply(input logic at_frame_bit, input logic enable_bit);
        expect_at_frame = at_frame_bit;
        write_ok(ADDR_CTRL, {24'd0, shift_model, 1'b0, at_frame_bit, 1'b1, enable_bit});
    endtask

    task automatic settle(input int cycles = 60);
        hcycle(cycles);
    endtask

    // Bus behaviour
    task automatic test_bus();
        logic [31:0] data;
        logic error;

        $display("bus: ID, CTRL and taps");
        expect_read(ADDR_ID, {16'h5253, 8'd1, 8'(TAIL_LEN)}, "ID");
        expect_read(ADDR_CTRL, {24'd0, shift_model, 4'd0}, "CTRL after reset");
        expect_read(ADDR_STATUS, 32'd0, "STATUS after reset");

        shift_model = 4'd3;
        write_ok(ADDR_CTRL, {24'hFFFFFF, shift_model, 4'b1000});
        expect_read(ADDR_CTRL, {24'd0, shift_model, 4'd0}, "CTRL keeps bits 31:8 and 3 at 0");

        for (int n = 0; n < TAP_COUNT; n++) begin
            tap_model[n] = 16'($urandom);
            write_ok(ADDR_TAP + 12'(4 * n), {16'hFFFF, tap_model[n]});
        end
        for (int n = 0; n < TAP_COUNT; n++) begin
            expect_read(ADDR_TAP + 12'(4 * n), {16'd0, tap_model[n]}, $sformatf("TAP[%0d]", n));
        end

        $display("bus: byte and halfword lanes");
        write_ok(ADDR_TAP + 12'd8, 32'h0000_00A5, 3'd0);
        tap_model[2][7:0] = 8'hA5;
        expect_read(ADDR_TAP + 12'd8, {16'd0, tap_model[2]}, "byte 0 write");
        write_ok(ADDR_TAP + 12'd9, 32'h0000_5A00, 3'd0);
        tap_model[2][15:8] = 8'h5A;
        expect_read(ADDR_TAP + 12'd8, {16'd0, tap_model[2]}, "byte 1 write");
        write_ok(ADDR_TAP + 12'd10, 32'h00FF_0000, 3'd0);
        write_ok(ADDR_TAP + 12'd11, 32'hFF00_0000, 3'd0);
        expect_read(ADDR_TAP + 12'd8, {16'd0, tap_model[2]}, "bytes 2 and 3 change nothing");
        write_ok(ADDR_TAP + 12'd10, 32'h1234_0000, 3'd1);
        expect_read(ADDR_TAP + 12'd8, {16'd0, tap_model[2]}, "upper halfword changes nothing");
        write_ok(ADDR_TAP + 12'd8, 32'hFFFF_C33C, 3'd1);
        tap_model[2] = 16'hC33C;
        expect_read(ADDR_TAP + 12'd8, {16'd0, tap_model[2]}, "lower halfword write");
        for (int size = 0; size < 3; size++) begin
            for (int offset = 0; offset < 4; offset++) begin
                read_ok(ADDR_TAP + 12'(8 + offset), data, 3'(size));
                check(data == {16'd0, tap_model[2]}, $sformatf("read of size %0d at offset %0d returns the whole word", size, offset));
            end
        end
        write_ok(ADDR_CTRL + 12'd1, 32'h0000_FF00, 3'd0);
        expect_read(ADDR_CTRL, {24'd0, shift_model, 4'd0}, "CTRL byte 1 write changes nothing");

        $display("bus: read-only registers");
        write_ok(ADDR_ID, 32'hFFFF_FFFF);
        write_ok(ADDR_STATUS, 32'hFFFF_FFFF);
        write_ok(ADDR_FRAME_COUNT, 32'hFFFF_FFFF);
        write_ok(ADDR_SYMBOL_COUNT, 32'hFFFF_FFFF);
        expect_read(ADDR_ID, {16'h5253, 8'd1, 8'(TAIL_LEN)}, "ID after write");
        expect_read(ADDR_STATUS, 32'd0, "STATUS after write");
        expect_read(ADDR_SYMBOL_COUNT, 32'd0, "SYMBOL_COUNT after write");

        $display("bus: ERROR responses");
        foreach (unmapped_addresses[i]) begin
            ahb_read(unmapped_addresses[i], 3'd2, data, error);
            check(error && data == 32'd0, $sformatf("read of 0x%03x gets ERROR", unmapped_addresses[i]));
            ahb_write(unmapped_addresses[i], 32'hFFFF_FFFF, 3'd2, error);
            check(error, $sformatf("write of 0x%03x gets ERROR", unmapped_addresses[i]));
        end
        for (int size = 3; size < 8; size++) begin
            ahb_read(ADDR_TAP, 3'(size), data, error);
            check(error && data == 32'd0, $sformatf("read with hsize %0d gets ERROR", size));
            ahb_write(ADDR_TAP, 32'h0000_0000, 3'(size), error);
            check(error, $sformatf("write with hsize %0d gets ERROR", size));
        end
        expect_read(ADDR_TAP, {16'd0, tap_model[0]}, "TAP[0] unchanged by refused writes");
        expect_read(ADDR_TAP + 12'(4 * (TAP_COUNT - 1)), {16'd0, tap_model[TAP_COUNT - 1]}, "last TAP is mapped");

        $display("bus: IDLE, BUSY and hready low");
        hsel = 1'b1;
        htrans = 2'b00;
        haddr = 12'hFFC;
        hwrite = 1'b1;
        hcycle();
        hwdata = 32'hFFFF_FFFF;
        check(hreadyout && !hresp, "IDLE gets OKAY");
        htrans = 2'b01;
        haddr = ADDR_TAP;
        hcycle();
        check(hreadyout && !hresp, "BUSY gets OKAY");
        htrans = 2'b10;
        hready = 1'b0;
        hcycle();
        hready = 1'b1;
        bus_idle();
        check(hreadyout && !hresp, "a transfer with hready low is not taken");
        hcycle();
        expect_read(ADDR_TAP, {16'd0, tap_model[0]}, "IDLE, BUSY and hready low write nothing");

        $display("bus: a read sees the write ahead of it");
        tap_model[5] = 16'($urandom);
        write_then_read(ADDR_TAP + 12'd20, {16'd0, tap_model[5]}, 3'd2, ADDR_TAP + 12'd20, data);
        check(data == {16'd0, tap_model[5]}, "read after word write");
        tap_model[5][15:8] = 8'h7E;
        write_then_read(ADDR_TAP + 12'd21, 32'h0000_7E00, 3'd0, ADDR_TAP + 12'd20, data);
        check(data == {16'd0, tap_model[5]}, "read after byte write");
        shift_model = 4'd9;
        write_then_read(ADDR_CTRL, {24'd0, shift_model, 4'b0101}, 3'd2, ADDR_CTRL, data);
        check(data == {24'd0, shift_model, 4'b0101}, "CTRL read after write");
        write_ok(ADDR_CTRL, {24'd0, shift_model, 4'b0000});
    endtask

    // Apply at once with the stream stopped
    task automatic test_apply_stopped();
        logic [31:0] data;
        logic error;
        int takes_before;

        $display("apply: stream stopped, at once");
        load_taps();
        shift_model = 4'd5;
        write_ok(ADDR_CTRL, {24'd0, shift_model, 4'd0});
        takes_before = takes;
        write_then_read(ADDR_CTRL, {24'd0, shift_model, 4'b0110}, 3'd2, ADDR_STATUS, data);
        check(data[0] == 1'b1, "APPLY_PENDING is seen by the read after the CTRL write");
        ahb_write(ADDR_TAP, 32'h0000_1111, 3'd2, error);
        check(error, "TAP write while APPLY_PENDING gets ERROR");
        write_ok(ADDR_CTRL, {24'd0, 4'd15, 4'b0011});
        read_ok(ADDR_CTRL, data);
        check(data[7:4] == shift_model && data[2] == 1'b1 && data[0] == 1'b1, "CTRL write while pending changes only ENABLE");
        write_ok(ADDR_CTRL, {24'd0, shift_model, 4'b0000});
        wait_not_pending(40, "stopped apply");
        check(takes == takes_before + 1, "one take");
        check(staged_taps == packed_taps() && staged_shift == shift_model, "staged set holds the new taps and SHIFT");
        expect_read(ADDR_TAP, {16'd0, tap_model[0]}, "TAP[0] kept through the refused write");
        settle(30);
        read_ok(ADDR_STATUS, data);
        check(data[2] == 1'(takes_since_reset), "TAP_SET follows the takes");
        write_ok(ADDR_CTRL, {24'd0, shift_model, 4'b0000});
    endtask

    // Frame markers every 40 cycles while the stream runs
    logic frames_on = 1'b0;
    logic gaps_on = 1'b0;
    int stream_cycle = 0;

    initial begin
        forever begin
            @(posedge clk);
            #2;
            stream_cycle++;
            sym_valid = gaps_on ? 1'($urandom % 4 != 0) : 1'b1;
            sym_frame = frames_on && (stream_cycle % 40 == 0);
        end
    end

    task automatic start_stream();
        write_ok(ADDR_CTRL, {24'd0, shift_model, 4'b0001});
        wait (stream_run == 1'b1);
        hcycle();
    endtask

    task automatic test_apply_running();
        int takes_before;

        $display("apply: stream running, at frame and at once");
        frames_on = 1'b1;
        start_stream();
        load_taps();
        takes_before = takes;
        start_apply(1'b1, 1'b1);
        wait_not_pending(80, "at-frame apply");
        check(takes == takes_before + 1, "one take at a frame");
        check(staged_taps == packed_taps(), "staged set after the at-frame apply");

        gaps_on = 1'b1;
        load_taps();
        takes_before = takes;
        start_apply(1'b0, 1'b1);
        wait_not_pending(80, "at-once apply with gaps");
        check(takes == takes_before + 1, "one take at a sample");
        check(staged_taps == packed_taps(), "staged set after the at-once apply");
        gaps_on = 1'b0;

        // A frame-bound apply waits for as long as the marker takes
        frames_on = 1'b0;
        load_taps();
        takes_before = takes;
        start_apply(1'b1, 1'b1);
        hcycle(100);
        check(takes == takes_before, "no take without a frame marker");
        frames_on = 1'b1;
        wait (sym_frame == 1'b1);
        @(posedge clk);
        #3;
        check(takes == takes_before, "no take before the marker reaches E0");
        @(posedge clk);
        #3;
        check(takes == takes_before + 1, "take at the first marker");
        @(posedge hclk);
        #1;
        wait_not_pending(80, "at-frame apply after a long wait");
    endtask

    // Reset alone in one phase of the apply handshake
    typedef enum int {PHASE_REQUESTED, PHASE_TAKEN, PHASE_ACK_WITH_REQUEST, PHASE_ACK_ALONE} phase_t;

    task automatic test_reset_in_phase(input phase_t phase, input logic clk_side);
        logic [TAP_BITS-1:0] old_set;
        logic [TAP_BITS-1:0] new_set;
        logic [31:0] data;
        int takes_before;

        $display("reset: %s alone in phase %s", clk_side ? "rst_n" : "hresetn", phase.name());
        frames_on = 1'b1;
        start_stream();
        old_set = staged_taps;
        load_taps();
        new_set = packed_taps();
        takes_before = takes;
        done_delay = (phase == PHASE_TAKEN) ? 30 : 3;
        if (phase == PHASE_REQUESTED) begin
            frames_on = 1'b0;
        end
        start_apply(1'b1, 1'b1);
        case (phase)
            PHASE_REQUESTED: wait (apply_request == 1'b1);
            PHASE_TAKEN: wait (takes == takes_before + 1);
            PHASE_ACK_WITH_REQUEST: wait (apply_ack == 1'b1);
            PHASE_ACK_ALONE: wait (apply_ack == 1'b1 && apply_request == 1'b0);
        endcase
        if (phase == PHASE_REQUESTED) begin
            #(10 * CLK_PERIOD);
        end
        #1000;
        check(phase != PHASE_ACK_WITH_REQUEST || apply_request == 1'b1, "request still up in the ack phase");

        if (clk_side) begin
            clk_reset_pulse();
        end else begin
            @(posedge hclk);
            #1;
            hreset_pulse();
            read_ok(ADDR_CTRL, data);
            check(data[2:0] == 3'b000, "first transfer after hresetn reads CTRL cleared");
        end
        done_delay = 3;
        frames_on = 1'b1;

        wait_not_pending(80, "after the reset");
        settle(40);
        if (clk_side || phase != PHASE_REQUESTED) begin
            check(staged_taps == new_set, "the requested set is in use");
        end else begin
            check(staged_taps == old_set, "the cancelled set is not taken");
            check(takes == takes_before, "no take after the cancel");
        end
        if (!clk_side) begin
            read_ok(ADDR_CTRL, data);
            check(data[2:0] == 3'b000 && data[7:4] == shift_model, "hresetn clears ENABLE, APPLY and AT_FRAME and keeps SHIFT");
            for (int n = 0; n < TAP_COUNT; n++) begin
                expect_read(ADDR_TAP + 12'(4 * n), {16'd0, tap_model[n]}, "taps kept through hresetn");
            end
            read_ok(ADDR_STATUS, data);
            check(data[1] == 1'b0, "the stream stops after hresetn");
        end
        read_ok(ADDR_STATUS, data);
        check(data[2] == 1'(takes_since_reset), "TAP_SET follows the takes since rst_n");

        // The next apply must still work
        load_taps();
        takes_before = takes;
        start_apply(1'b0, 1'b0);
        wait_not_pending(80, "the apply after the reset");
        check(takes == takes_before + 1 && staged_taps == packed_taps(), "the apply after the reset is taken");
        write_ok(ADDR_CTRL, {24'd0, shift_model, 4'b0000});
        settle(20);
    endtask

    // A request raised again after hresetn must not be answered by the take it replaced
    task automatic test_request_after_cancel();
        int takes_before;

        $display("reset: new request while the cancelled take is still busy");
        load_taps();
        takes_before = takes;
        done_delay = 100;
        start_apply(1'b0, 1'b0);
        wait (takes == takes_before + 1);
        @(posedge hclk);
        #1;
        hreset_pulse();
        tap_model[0] = 16'($urandom);
        write_ok(ADDR_TAP, {16'd0, tap_model[0]});
        start_apply(1'b0, 1'b0);
        done_delay = 3;
        wait_not_pending(200, "the request after the cancel");
        check(takes == takes_before + 2, "the new request gets its own take");
        check(staged_taps == packed_taps(), "the new request's set is in use");
        settle(20);
    endtask

    // Sweep a reset over every point of a handshake, stream stopped
    task automatic test_reset_sweep(input logic clk_side, input logic both);
        logic [TAP_BITS-1:0] old_set;
        logic [TAP_BITS-1:0] new_set;
        int takes_before;
        int taken_after;

        $display("reset: sweep of %s over a handshake", both ? "both resets" : (clk_side ? "rst_n" : "hresetn"));
        for (int step = 0; step < 64; step++) begin
            old_set = staged_taps;
            load_taps();
            new_set = packed_taps();
            takes_before = takes;
            start_apply(1'b0, 1'b0);
            #(step * 3300);
            if (both) begin
                fork
                    clk_reset_pulse();
                    begin
                        hresetn = 1'b0;
                        #(step % 5 * 2000);
                        @(posedge hclk);
                        @(posedge hclk);
                        #1;
                        hresetn = 1'b1;
                    end
                join
            end else if (clk_side) begin
                clk_reset_pulse();
            end else begin
                hreset_pulse();
            end
            @(posedge hclk);
            #1;
            wait_not_pending(80, $sformatf("sweep step %0d", step));
            settle(30);
            taken_after = takes - takes_before;
            if (clk_side && !both) begin
                check(staged_taps == new_set, $sformatf("sweep step %0d: rst_n keeps the request and the set is taken", step));
            end else begin
                check(staged_taps == (taken_after > 0 ? new_set : old_set), $sformatf("sweep step %0d: staged set matches the takes", step));
            end
            read_ok(ADDR_CTRL, data_word);
            check(clk_side && !both ? data_word[1] == 1'b0 : data_word[2:0] == 3'b000, $sformatf("sweep step %0d: CTRL after the reset", step));
            read_ok(ADDR_STATUS, data_word);
            check(data_word[2] == 1'(takes_since_reset), $sformatf("sweep step %0d: TAP_SET", step));
        end
    endtask

    // First sample after rst_n at e0 + 9
    task automatic test_first_sample(input int release_offset);
        int edge_count;
        int e0;
        int first;
        logic seen_e0;
        logic taken;

        write_ok(ADDR_CTRL, {24'd0, shift_model, 4'b0001});
        rst_n = 1'b0;
        #(4 * CLK_PERIOD);
        @(posedge clk);
        #(release_offset);
        rst_n = 1'b1;
        edge_count = 0;
        seen_e0 = 1'b0;
        e0 = 0;
        first = -1;
        while (first < 0 && edge_count < 40) begin
            @(posedge clk);
            taken = sym_valid && stream_run;
            if (!seen_e0 && rst_n) begin
                seen_e0 = 1'b1;
                e0 = edge_count;
            end
            if (taken) begin
                first = edge_count;
            end
            edge_count++;
        end
        check(seen_e0 && first - e0 == 9, $sformatf("first sample after rst_n at e0+%0d (release %0d ps after an edge)", first - e0, release_offset));
        @(posedge hclk);
        #1;
    endtask

    // Counters and their copy into hclk
    task automatic test_counters();
        logic [31:0] symbols;
        logic [31:0] frames;
        int lag;
        int worst_lag;

        $display("counters: copy into hclk");
        frames_on = 1'b1;
        gaps_on = 1'b1;
        clk_reset_pulse();
        start_stream();
        worst_lag = 0;
        for (int i = 0; i < 40; i++) begin
            hcycle($urandom % 7);
            read_ok(ADDR_SYMBOL_COUNT, symbols);
            lag = 0;
            while (lag < 63 && symbol_history[(history_index - 1 - lag) % 64] > int'(symbols)) begin
                lag++;
            end
            if (lag > worst_lag) begin
                worst_lag = lag;
            end
            check(int'(symbols) <= symbols_taken, "SYMBOL_COUNT never leads the stream");
        end
        $display("counters: worst lag of SYMBOL_COUNT %0d hclk cycles", worst_lag);
        check(worst_lag <= 14, $sformatf("SYMBOL_COUNT lags by at most 14 hclk cycles (saw %0d)", worst_lag));
        write_ok(ADDR_CTRL, {24'd0, shift_model, 4'b0000});
        gaps_on = 1'b0;
        settle(30);
        read_ok(ADDR_SYMBOL_COUNT, symbols);
        read_ok(ADDR_FRAME_COUNT, frames);
        check(int'(symbols) == symbols_taken, $sformatf("SYMBOL_COUNT %0d equals the taken samples %0d", symbols, symbols_taken));
        check(int'(frames) == frames_taken, $sformatf("FRAME_COUNT %0d equals the taken markers %0d", frames, frames_taken));
        check(frames_taken > 0 && symbols_taken > 100, "the counters test saw traffic");

        clk_reset_pulse();
        settle(30);
        expect_read(ADDR_SYMBOL_COUNT, 32'd0, "SYMBOL_COUNT clears with rst_n");
        expect_read(ADDR_FRAME_COUNT, 32'd0, "FRAME_COUNT clears with rst_n");
    endtask

    // Stop within the synchronizer's delay
    task automatic test_stop();
        int edges;

        $display("stream: stop on ENABLE");
        start_stream();
        address_phase(ADDR_CTRL, 1'b1, 3'd2);
        hcycle();
        bus_idle();
        hwdata = {24'd0, shift_model, 4'b0000};
        @(posedge hclk);
        edges = 0;
        while (stream_run && edges < 10) begin
            @(posedge clk);
            #1;
            edges++;
        end
        check(edges == 3, $sformatf("stream stops %0d clk edges after ENABLE clears", edges));
        hcycle();
        start_stream();
        write_ok(ADDR_CTRL, {24'd0, shift_model, 4'b0000});
        settle(10);
    endtask

    initial begin
        unmapped_addresses = new [8];
        unmapped_addresses[0] = 12'h014;
        unmapped_addresses[1] = 12'h018;
        unmapped_addresses[2] = 12'h03C;
        unmapped_addresses[3] = ADDR_TAP + 12'(4 * TAP_COUNT);
        unmapped_addresses[4] = 12'h100;
        unmapped_addresses[5] = 12'h800;
        unmapped_addresses[6] = 12'hFFC;
        unmapped_addresses[7] = 12'h0FC;
        shift_model = 4'd0;

        $display("start: TAIL_LEN %0d", TAIL_LEN);

        // Assert both resets with a real edge, as at power-up
        #1;
        rst_n = 1'b0;
        hresetn = 1'b0;
        #(5 * CLK_PERIOD + 3000);
        rst_n = 1'b1;
        @(posedge hclk);
        #1;
        hresetn = 1'b1;

        // Serve a write and a read in the first cycle after hresetn
        shift_model = 4'd1;
        write_ok(ADDR_CTRL, {24'd0, shift_model, 4'd0});
        expect_read(ADDR_CTRL, {24'd0, shift_model, 4'd0}, "first transfers after hresetn");

        test_bus();
        test_apply_stopped();
        test_apply_running();

        $display("stream: first sample at e0+9");
        for (int offset = 500; offset < CLK_PERIOD; offset += 1600) begin
            test_first_sample(offset);
        end
        write_ok(ADDR_CTRL, {24'd0, shift_model, 4'b0000});
        settle(10);

        test_stop();
        test_counters();

        for (int phase = PHASE_REQUESTED; phase <= PHASE_ACK_ALONE; phase++) begin
            test_reset_in_phase(phase_t'(phase), 1'b0);
            test_reset_in_phase(phase_t'(phase), 1'b1);
        end
        test_request_after_cancel();
        test_reset_sweep(1'b0, 1'b0);
        test_reset_sweep(1'b1, 1'b0);
        test_reset_sweep(1'b0, 1'b1);

        $display("apply: earliest copy at clk edge %0d after the request rises, earliest sample taken at edge %0d", earliest_take, earliest_sample);
        check(earliest_take >= 4 && earliest_sample >= 3, "no take before the request has crossed");

        $display("done: %0d checks, %0d failed, %0d takes", checks, errors, takes);
        if (errors != 0) begin
            $fatal(1, "FAILED");
        end
        $display("PASSED");
        $finish;
    end

    // Stop a hung run
    initial begin
        #(4 * 1000 * 1000 * 1000);
        $fatal(1, "time-out");
    end

endmodule
