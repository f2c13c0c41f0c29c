// Four-state reset check

`timescale 1ns / 1ps

module xcheck_tb;

  // Figures from the interface page
  localparam real CLK_PERIOD_NS = 13.333;
  localparam real HCLK_PERIOD_NS = 20.0;
  localparam int RST_N_CYCLES = 3;
  localparam int HRESETN_CYCLES = 4;
  localparam int LATENCY = 266;
  localparam int FIRST_TAKE = 9;

  // Bench settings
  localparam int RUN_CYCLES = LATENCY + FIRST_TAKE + 40;
  localparam real HCLK_PHASE_NS = 3.1;
  localparam int REPORT_LIMIT = 10;

  logic clk = 1'b1;
  logic hclk = 1'b1;
  logic rst_n;
  logic hresetn;

  logic sym_valid = 1'b0;
  logic sym_frame = 1'b0;
  logic [15:0] sym_data = '0;
  logic llr_valid;
  logic llr_frame;
  logic [11:0] llr_data;

  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready = 1'b1;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  rsse dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .sym_valid(sym_valid),
    .sym_frame(sym_frame),
    .sym_data(sym_data),
    .llr_valid(llr_valid),
    .llr_frame(llr_frame),
    .llr_data(llr_data),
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
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks, starting high so that each first edge is a falling one, and hclk offset so that no edges meet
  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  initial begin
    #(HCLK_PHASE_NS);
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // Counts kept by the checks below
  int clk_samples = 0;
  int hclk_samples = 0;
  int faults = 0;
  int clk_cycle = 0;
  int release_cycle = -1;

  // Unknown or wrong samples of each output, and the last time one was seen
  int unknown_count [string];
  realtime last_seen [string];

  task automatic fault(input string name, input string text);
    faults++;
    if (!unknown_count.exists(name)) unknown_count[name] = 0;
    unknown_count[name]++;
    last_seen[name] = $realtime;
    if (faults <= REPORT_LIMIT) $display("xcheck: FAIL at %t: %s %s", $realtime, name, text);
  endtask

  task automatic check_scan_out();
    for (int chain = 0; chain < 8; chain++) begin
      if ($isunknown(scan_out[chain])) fault($sformatf("scan_out[%0d]", chain), "is unknown");
    end
  endtask

  // Sample the clk outputs before each rising edge of clk
  always @(negedge clk) begin
    clk_samples++;
    if ($isunknown(llr_valid)) fault("llr_valid", "is unknown");
    else if (llr_valid !== 1'b0) fault("llr_valid", "is high with no sample offered");
    if ($isunknown(llr_frame)) fault("llr_frame", "is unknown");
    check_scan_out();
  end

  // Sample the hclk outputs before each rising edge of hclk
  always @(negedge hclk) begin
    hclk_samples++;
    if ($isunknown(hreadyout)) fault("hreadyout", "is unknown");
    else if (hreadyout !== 1'b1) fault("hreadyout", "is low on an idle bus");
    if ($isunknown(hresp)) fault("hresp", "is unknown");
    else if (hresp !== 1'b0) fault("hresp", "is high on an idle bus");
    check_scan_out();
  end

  always @(posedge clk) clk_cycle++;

  initial $timeformat(-9, 3, " ns", 0);

  // Assert rst_n from power-up across exactly RST_N_CYCLES rising edges of clk, released a quarter cycle
  // after the last. Both resets clear their flops at once, so the outputs are judged from the first
  // falling edge on, which gives the value that the receiver takes at the first rising edge in reset.
  initial begin
    rst_n = 1'b0;
    $display("xcheck: rst_n asserted at %t", $realtime);
    repeat (RST_N_CYCLES) @(posedge clk);
    #(CLK_PERIOD_NS / 4.0);
    rst_n = 1'b1;
    release_cycle = clk_cycle;
    $display("xcheck: rst_n released at %t after %0d rising edges of clk", $realtime, RST_N_CYCLES);
  end

  // Assert hresetn from power-up across exactly HRESETN_CYCLES rising edges of hclk, released just after
  // an edge as the system does
  initial begin
    hresetn = 1'b0;
    $display("xcheck: hresetn asserted at %t", $realtime);
    repeat (HRESETN_CYCLES) @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    $display("xcheck: hresetn released at %t after %0d rising edges of hclk", $realtime, HRESETN_CYCLES);
  end

  // Run past the pipeline's latency, then judge
  initial begin
    wait (release_cycle >= 0);
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(posedge clk);
      if (cycle % 100 == 0) $display("xcheck: cycle %0d after release, %0d faults", cycle, faults);
    end
    $display("xcheck: %0d clk samples, %0d hclk samples, %0d faults", clk_samples, hclk_samples, faults);
    foreach (unknown_count[name]) begin
      $display("xcheck: %s failed in %0d samples, last at %t", name, unknown_count[name], last_seen[name]);
    end
    if (clk_samples < RUN_CYCLES || hclk_samples < RUN_CYCLES / 2) begin
      $error("xcheck: too few samples were judged");
    end else if (faults != 0) begin
      $error("xcheck: %0d unknown or wrong control output samples", faults);
    end else begin
      $display("xcheck: PASS, no control output unknown from the first edge in reset on");
    end
    $finish;
  end

endmodule
