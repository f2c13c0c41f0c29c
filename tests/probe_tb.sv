// Crossing probes around the bench

`timescale 1ns / 1ps

module probe_tb;

  rsse_tb bench ();

  localparam int REPORT_LIMIT = 10;

  int copy_changes = 0;
  int power_up_changes = 0;
  int takeovers = 0;
  int busy_changes = 0;
  int early_takeovers = 0;
  int requests_delayed = 0;
  bit request_late;

  initial request_late = $test$plusargs("request_late");

  //--------------------------------------------------------------------------
  // Status copy against the hclk side
  //--------------------------------------------------------------------------

  logic [64:0] copy;
  logic [64:0] copy_before;
  realtime copy_changed_at = -1.0e9;

  assign copy = {bench.dut.u_stream_control.snapshot_tap_set,
                 bench.dut.u_stream_control.snapshot_frame_count,
                 bench.dut.u_stream_control.snapshot_symbol_count};

  function automatic bit hclk_side_idle();
    return bench.dut.u_regbank.u_sync_snapshot_request.first_stage === 1'b0 &&
           bench.dut.u_regbank.u_sync_snapshot_request.q === 1'b0 &&
           bench.dut.u_regbank.snapshot_ack === 1'b0;
  endfunction

  task automatic report(input int count, input string message);
    if (count <= REPORT_LIMIT) begin
      $display("probe: FAIL at %0t: %s", $time, message);
      $error("%s", message);
    end
  endtask

  // Check every change of the copy, once a time step
  always @(copy) begin
    if ($realtime > 0.0 && $realtime != copy_changed_at) begin
      copy_changed_at = $realtime;
      if ($isunknown(copy_before) && bench.dut.u_regbank.hresetn === 1'b0) begin
        power_up_changes++;
      end else begin
        copy_changes++;
        if (!hclk_side_idle()) begin
          busy_changes++;
          report(busy_changes, $sformatf(
              "copy changed from symbols %0d frames %0d set %b to %0d %0d %b while the hclk side was busy (%s)",
              copy_before[31:0], copy_before[63:32], copy_before[64], copy[31:0], copy[63:32], copy[64],
              $sformatf("sync first stage %b, request seen %b, ack %b",
                        bench.dut.u_regbank.u_sync_snapshot_request.first_stage,
                        bench.dut.u_regbank.u_sync_snapshot_request.q, bench.dut.u_regbank.snapshot_ack)));
        end
      end
    end
    copy_before = copy;
  end

  // Check the age of the copy at every take-over
  //
  // snapshot_armed is left out of the condition because the RTL before the mend lacks it. An unarmed edge of
  // the mended bank is then checked too, which is harmless because the copy holds while the request is up.
  always @(posedge bench.dut.u_regbank.hclk) begin
    realtime takeover_at;
    if (bench.dut.u_regbank.snapshot_seen === 1'b1 && bench.dut.u_regbank.snapshot_ack === 1'b0) begin
      takeover_at = $realtime;

      // Wait 1 ps, so that a copy loaded by a clk edge in the same time step is counted
      #0.001;
      takeovers++;
      if (takeover_at - copy_changed_at < bench.clk_period_ns) begin
        early_takeovers++;
        report(early_takeovers, $sformatf(
            "hclk side took over the copy (symbols %0d frames %0d set %b) %0.3f ns after it changed",
            bench.dut.u_regbank.symbol_count, bench.dut.u_regbank.frame_count, bench.dut.u_regbank.tap_set,
            takeover_at - copy_changed_at));
      end
    end
  end

  //--------------------------------------------------------------------------
  // Late apply request
  //--------------------------------------------------------------------------

  // Hold the first stage at 0 across the first clk edge after the request rises. The release comes 1 ps after
  // that edge, so the flop keeps the forced 0 and captures the request one edge late.
  always @(posedge bench.dut.u_tap_set.u_sync_apply_request.d) begin
    if (request_late) begin
      force bench.dut.u_tap_set.u_sync_apply_request.first_stage = 1'b0;
      @(posedge bench.dut.u_tap_set.u_sync_apply_request.clk);
      #0.001;
      release bench.dut.u_tap_set.u_sync_apply_request.first_stage;
      requests_delayed++;
    end
  end

  //--------------------------------------------------------------------------
  // Summary
  //--------------------------------------------------------------------------

  final begin
    $display("probe: %0d copy changes checked against the hclk side, %0d more at power-up in hresetn",
             copy_changes, power_up_changes);
    $display("probe: %0d take-overs checked", takeovers);
    $display("probe: %0d copy changes while the hclk side was busy, %0d take-overs within a clk period of a change",
             busy_changes, early_takeovers);
    if (takeovers == 0)
      $display("probe: FAIL no take-over checked");
    if (request_late) begin
      $display("probe: %0d apply requests delayed by one clk edge", requests_delayed);
      if (requests_delayed == 0)
        $display("probe: FAIL no request delayed");
    end
  end

endmodule
