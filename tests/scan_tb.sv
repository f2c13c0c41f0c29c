// Scan shift bench

`timescale 1ns / 1ps

module scan_tb;

  import scan_chains::*;

  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam real HCLK_PHASE_NS = 10.0;
  localparam int CHAINS = 8;
  localparam int REPORT_LIMIT = 10;

  logic clk = 1'b1;
  logic hclk = 1'b1;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  logic llr_valid;
  logic llr_frame;
  logic [11:0] llr_data;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;

  rsse dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .sym_valid(1'b0),
    .sym_frame(1'b0),
    .sym_data(16'h0000),
    .llr_valid(llr_valid),
    .llr_frame(llr_frame),
    .llr_data(llr_data),
    .hsel(1'b0),
    .haddr(12'h000),
    .htrans(2'b00),
    .hwrite(1'b0),
    .hsize(3'd2),
    .hwdata(32'h0),
    .hready(1'b1),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks at the shift rate, hclk a quarter period behind
  always #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;
  initial begin
    #(HCLK_PHASE_NS);
    forever #(SHIFT_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  bit running = 0;
  int step [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int faults = 0;

  // Pattern: 0011 repeated over the chain length rounded up to four bits, then its complement
  function automatic int rounded_length(input int chain);
    return (LENGTH[chain] + 3) / 4 * 4;
  endfunction

  function automatic logic pattern_bit(input int chain, input int index);
    int half = rounded_length(chain);
    if (index < half) return logic'((index % 4) >= 2);
    if (index < 2 * half) return logic'((index % 4) < 2);
    return 1'b0;
  endfunction

  // Each chain samples its output and then drives its next input at the falling edge of its own clock.
  // The bit driven at step k leaves the chain LENGTH steps later.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire shift_clock = ON_HCLK[chain] ? hclk : clk;
    always @(negedge shift_clock) begin
      if (running) begin
        int index;
        logic expected;
        index = step[chain] - LENGTH[chain];
        if (index >= 0 && index < 2 * rounded_length(chain)) begin
          expected = pattern_bit(chain, index) ^ INVERTED[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            faults++;
            if (faults <= REPORT_LIMIT) begin
              $display("scan: FAIL chain %0d, bit %0d of the pattern: scan_out %b, %b expected", chain, index, scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = pattern_bit(chain, step[chain]);
        step[chain]++;
      end
    end
  end

  function automatic bit all_done();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (step[chain] < LENGTH[chain] + 2 * rounded_length(chain) + 1) return 0;
    end
    return 1;
  endfunction

  // Shift the whole pattern through every chain
  task automatic shift_pass(input string label);
    for (int chain = 0; chain < CHAINS; chain++) begin
      step[chain] = 0;
      checked[chain] = 0;
      mismatches[chain] = 0;
    end
    running = 1;
    while (!all_done()) @(posedge clk);
    running = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: %s, chain %0d on %s, length %0d: %0d bits checked, %0d wrong", label, chain,
               ON_HCLK[chain] ? "hclk" : "clk", LENGTH[chain], checked[chain], mismatches[chain]);
      if (checked[chain] != 2 * rounded_length(chain)) begin
        $error("scan: chain %0d checked %0d bits, %0d expected", chain, checked[chain], 2 * rounded_length(chain));
        faults++;
      end
    end
  endtask

  initial begin
    // Shift with the resets released
    shift_pass("resets released");

    // Shift again with both resets asserted, which test mode must hold off every internal reset
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (2) @(posedge clk);
    shift_pass("resets asserted");

    if (faults != 0) begin
      $error("scan: %0d faults", faults);
    end else begin
      $display("scan: PASS, every chain returns its pattern after its length");
    end
    $finish;
  end

endmodule
