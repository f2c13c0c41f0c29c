// Kinabalu-RSSE top-level testbench

`timescale 1ns / 1ps

module rsse_tb;

  // Figures from the interface page
  localparam int LATENCY = 266;
  localparam int WINDOW = 64;
  localparam int FIRST_TAKE = 9;
  localparam int STOP_CYCLES = 3;
  localparam int RST_N_CYCLES = 3;
  localparam int HRESETN_CYCLES = 4;
  localparam int COPY_NEWEST_HCLK = 3;
  localparam int COPY_NEWEST_CLK = 2;
  localparam int COPY_OLDEST_HCLK = 9;
  localparam int COPY_OLDEST_CLK = 8;
  localparam int COPY_SETTLE_HCLK = 16;
  localparam int COPY_SETTLE_CLK = 12;
  localparam real HCLK_PERIOD_NS = 20.0;

  // Bench settings
  localparam int COPY_LAG_HCLK = 40;
  localparam int REQUEST_LEAD = 44;
  localparam int POLL_LIMIT = 200;
  localparam int CASE_LINES = 16384;
  localparam int LOG_SIZE = 256;
  localparam int SWEEP_POINTS = 24;
  localparam int SWEEP_LEAD = 480;
  localparam int SWEEP_READS = 30;
  localparam int COUNT_LOG = 64;
  localparam int WINDOW_READS = 240;
  localparam int START_AFTER_COPY = 8;
  localparam int START_AFTER_ENABLE = 3;
  localparam int ENABLE_HOLD_HCLK = 3;
  localparam int ENABLE_LATE_HCLK = 6;
  localparam int LONG_STOP = 300;
  localparam int ENABLE_ATTEMPTS = 6;
  localparam int COPY_RESETS = 24;
  localparam int COPY_RESET_GAP = 280;
  localparam int COPY_RESET_READS = 12;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_SYMBOL_COUNT = 12'h010;
  localparam logic [11:0] ADDR_TAP = 12'h040;
  localparam logic [23:0] ID_UPPER = 24'h525301;

  // AHB transfer types
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  localparam int OWNER_NONE = 0;
  localparam int OWNER_DUT = 1;
  localparam int OWNER_OTHER = 2;

  // What the bench knows of the stream state
  localparam int STREAM_OFF = 0;
  localparam int STREAM_ON = 1;
  localparam int STREAM_STOPPING = 2;
  localparam int STREAM_UNSURE = 3;

  localparam int DROPPED = 0;
  localparam int TAKEN = 1;
  localparam int MAYBE = 2;

  localparam int RESET_CLK = 0;
  localparam int RESET_AHB = 1;
  localparam int RESET_BOTH = 2;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic hclk = 1'b0;
  logic hresetn = 1'b1;
  logic sym_valid = 1'b0;
  logic sym_frame = 1'b0;
  logic [15:0] sym_data = 16'd0;
  wire llr_valid;
  wire llr_frame;
  wire [11:0] llr_data;
  logic hsel = 1'b0;
  logic [11:0] haddr = 12'd0;
  logic [1:0] htrans = IDLE;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd0;
  logic [31:0] hwdata = 32'd0;
  wire hready;
  wire hreadyout;
  wire [31:0] hrdata;
  wire hresp;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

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

  // Run settings
  string test_name = "workload";
  string case_dir = "tests/cases";
  int unsigned seed = 1;
  real clk_period_ns = 13.333;
  real clk_high_ns = 6.667;
  real clk_low_ns = 6.666;
  real hclk_phase_ns = 3.7;
  real watchdog_us = 4000.0;
  bit configured = 1'b0;
  bit trace_ahb = 1'b0;
  bit request_late = 1'b0;

  // Generic random numbers, the same in every simulator
  int unsigned random_state = 32'h2545f491;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    return random_next() % limit;
  endfunction

  // Failure and progress
  task automatic fail(input string message);
    $display("[%0t] ERROR %s", $time, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endtask

  task automatic note(input string message);
    $display("[%0t] %s", $time, message);
  endtask

  //--------------------------------------------------------------------------
  // Clocks
  //--------------------------------------------------------------------------

  longint clk_edge = 0;
  realtime clk_last_change = 0.0;
  realtime clk_next_change = 0.0;
  longint hclk_edge = 0;
  realtime hclk_last_change = 0.0;
  realtime hclk_next_change = 0.0;

  initial begin : symbol_clock
    wait (configured);
    forever begin
      clk_last_change = $realtime;
      clk_next_change = $realtime + clk_low_ns;
      #(clk_low_ns);
      clk = 1'b1;
      clk_edge = clk_edge + 1;
      clk_last_change = $realtime;
      clk_next_change = $realtime + clk_high_ns;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  initial begin : fabric_clock
    wait (configured);
    hclk_next_change = $realtime + hclk_phase_ns;
    #(hclk_phase_ns);
    forever begin
      hclk = 1'b1;
      hclk_edge = hclk_edge + 1;
      hclk_last_change = $realtime;
      hclk_next_change = $realtime + HCLK_PERIOD_NS / 2.0;
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b0;
      hclk_last_change = $realtime;
      hclk_next_change = $realtime + HCLK_PERIOD_NS / 2.0;
      #(HCLK_PERIOD_NS / 2.0);
    end
  end

  // Timed processes wait on these events, never on a clock or reset pin. A
  // wait in a timed process shares its record of a signal's last value with
  // the design's edge triggers in Verilator 5, which then loses edges.
  event clk_fell;
  event hclk_fell;
  event hclk_rose;

  always @(posedge hclk)
    -> hclk_rose;

  // Move to a point at least 1 ns from every edge of both clocks, so that a
  // reset never changes in the time step of an edge.
  function automatic bit clear_of_edges(input realtime moment);
    realtime change;
    change = clk_next_change;
    for (int i = 0; i < 8; i++) begin
      if (moment - change < 1.0 && change - moment < 1.0)
        return 1'b0;
      change = change + ((i % 2 == 0) == (clk == 1'b1) ? clk_low_ns : clk_high_ns);
    end
    change = hclk_next_change;
    for (int i = 0; i < 8; i++) begin
      if (moment - change < 1.0 && change - moment < 1.0)
        return 1'b0;
      change = change + HCLK_PERIOD_NS / 2.0;
    end
    return moment - clk_last_change >= 1.0 && moment - hclk_last_change >= 1.0;
  endfunction

  task automatic wait_clear_of_edges();
    realtime moment;
    moment = $realtime;
    while (!clear_of_edges(moment))
      moment = moment + 0.125;
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  function automatic realtime clk_edge_time(input longint edge_index);
    realtime next_rise;
    next_rise = clk ? clk_next_change + clk_low_ns : clk_next_change;
    return next_rise + (edge_index - clk_edge - 1) * clk_period_ns;
  endfunction

  task automatic wait_clk(input int count);
    repeat (count) @(clk_fell);
  endtask

  task automatic wait_hclk(input int count);
    repeat (count) @(hclk_fell);
  endtask

  task automatic wait_edge(input longint edge_index);
    // Return at the falling edge just after the given rising edge
    while (clk_edge < edge_index) @(clk_fell);
  endtask

  //--------------------------------------------------------------------------
  // Symbol stream driver and LLR checker
  //--------------------------------------------------------------------------

  typedef struct {
    bit valid;
    bit frame;
    logic [15:0] data;
    bit known;
    logic [12:0] expect_word;
    int pair_index;
  } offer_t;

  typedef struct {
    longint edge_index;
    bit maybe;
    bit frame;
    bit known;
    logic [12:0] expect_word;
    int pair_index;
  } sample_t;

  offer_t offer_queue[$];
  longint offer_start_edge = 0;
  sample_t in_flight[$];

  bit random_traffic = 1'b0;
  int traffic_valid_percent = 100;
  int traffic_frame_percent = 0;
  longint frame_edge = -1;
  realtime frame_edge_time = 0.0;

  int stream_belief = STREAM_OFF;
  realtime stop_deadline = 0.0;
  longint start_hold_edge = -1;
  longint e0_edge = -1;
  longint rst_assert_edge = 0;
  realtime rst_assert_time = 0.0;

  bit checking = 1'b0;
  bit ahb_checking = 1'b0;
  string case_label = "";
  longint symbols_since_reset = 0;
  longint frames_since_reset = 0;

  // Least and greatest counts after each clk edge, for the copy window
  longint symbols_low = 0;
  longint symbols_high = 0;
  longint frames_low = 0;
  longint frames_high = 0;
  longint count_edge [0:COUNT_LOG-1];
  realtime count_time [0:COUNT_LOG-1];
  longint count_low [0:1][0:COUNT_LOG-1];
  longint count_high [0:1][0:COUNT_LOG-1];
  realtime last_reset_change = 0.0;
  int pairs_checked = 0;
  longint pairs_total = 0;
  int latency_seen = -1;

  // Longest run of consecutive LLR pairs
  longint run_count = 0;
  longint run_last_edge = -10;
  realtime run_first_time = 0.0;
  realtime run_last_time = 0.0;
  longint best_run_count = 0;
  realtime best_run_first = 0.0;
  realtime best_run_last = 0.0;

  function automatic string pair_text(input logic [12:0] word);
    return $sformatf("frame %0d I %0d Q %0d (0x%04h)", word[12], $signed(word[5:0]),
                     $signed(word[11:6]), word);
  endfunction

  task automatic classify(input longint edge_index, output int kind);
    kind = DROPPED;
    if ((rst_n !== 1'b1 && scan_mode !== 1'b1) || e0_edge < 0 || edge_index < e0_edge + FIRST_TAKE ||
        edge_index < start_hold_edge)
      kind = DROPPED;
    else if (stream_belief == STREAM_ON)
      kind = TAKEN;
    else if (stream_belief == STREAM_UNSURE)
      kind = MAYBE;
    else if (stream_belief == STREAM_STOPPING) begin
      if (clk_edge_time(edge_index) <= stop_deadline + 0.001)
        kind = MAYBE;
      else begin
        stream_belief = STREAM_OFF;
        kind = DROPPED;
      end
    end
  endtask

  task automatic drive_input(input longint edge_index);
    offer_t offer;
    sample_t sample;
    bit have;
    int kind;

    // Pick this cycle's offer
    have = 1'b0;
    if (offer_queue.size() > 0 && edge_index >= offer_start_edge) begin
      offer = offer_queue.pop_front();
      have = 1'b1;
    end else if (random_traffic) begin
      offer.valid = (random_below(100) < traffic_valid_percent) || edge_index == frame_edge;
      offer.frame = (edge_index == frame_edge) || (random_below(100) < traffic_frame_percent);
      offer.data = random_next();
      offer.known = 1'b0;
      offer.expect_word = 13'd0;
      offer.pair_index = -1;
      have = 1'b1;
    end
    if (edge_index == frame_edge)
      frame_edge_time = clk_edge_time(edge_index);

    // Invalid cycles carry noise, which must be ignored
    if (!have || !offer.valid) begin
      sym_valid = 1'b0;
      sym_frame = random_next() & 1;
      sym_data = random_next();
      return;
    end
    sym_valid = 1'b1;
    sym_frame = offer.frame;
    sym_data = offer.data;

    classify(edge_index, kind);
    if (kind == DROPPED && offer.known)
      fail($sformatf("bench: sample %0d of case %s offered at edge %0d while the stream is off",
                     offer.pair_index, case_label, edge_index));
    if (kind == MAYBE)
      offer.known = 1'b0;
    if (kind == DROPPED)
      return;

    sample.edge_index = edge_index;
    sample.maybe = kind == MAYBE;
    sample.frame = offer.frame;
    sample.known = offer.known;
    sample.expect_word = offer.expect_word;
    sample.pair_index = offer.pair_index;
    in_flight.push_back(sample);
    symbols_high++;
    if (offer.frame)
      frames_high++;
    if (kind == TAKEN) begin
      symbols_since_reset++;
      symbols_low++;
      if (offer.frame) begin
        frames_since_reset++;
        frames_low++;
      end
    end
  endtask

  task automatic log_counts(input longint edge_index);
    int slot;
    slot = edge_index % COUNT_LOG;
    count_edge[slot] = edge_index;
    count_time[slot] = clk_edge_time(edge_index);
    count_low[0][slot] = symbols_low;
    count_high[0][slot] = symbols_high;
    count_low[1][slot] = frames_low;
    count_high[1][slot] = frames_high;
  endtask

  task automatic check_output(input longint edge_index);
    sample_t sample;
    realtime edge_time;

    if (!checking)
      return;
    edge_time = clk_edge_time(edge_index);

    if (llr_valid === 1'b1) begin
      // Maybe-samples whose output edge has passed were not taken
      while (in_flight.size() > 0 && in_flight[0].maybe && in_flight[0].edge_index + LATENCY < edge_index)
        void'(in_flight.pop_front());
      if (in_flight.size() == 0)
        fail($sformatf("LLR pair %s at edge %0d (slot %0d) with no sample taken %0d edges before",
                       pair_text({llr_frame, llr_data}), edge_index, edge_index - e0_edge, LATENCY));
      sample = in_flight.pop_front();
      if (sample.edge_index + LATENCY != edge_index)
        fail($sformatf("LLR pair at edge %0d but the oldest outstanding sample was taken at edge %0d: latency %0d, expected %0d",
                       edge_index, sample.edge_index, edge_index - sample.edge_index, LATENCY));
      if (latency_seen < 0) begin
        latency_seen = edge_index - sample.edge_index;
        note($sformatf("check latency: first pair of the run at edge %0d for the sample taken at edge %0d, %0d cycles",
                       edge_index, sample.edge_index, latency_seen));
      end
      if (llr_frame !== sample.frame)
        fail($sformatf("llr_frame %b at edge %0d, the sample taken at edge %0d had sym_frame %b",
                       llr_frame, edge_index, sample.edge_index, sample.frame));
      if (sample.known) begin
        if ({llr_frame, llr_data} !== sample.expect_word)
          fail($sformatf("case %s pair %0d (sample taken at edge %0d, slot %0d, out at edge %0d): expected %s, got %s",
                         case_label, sample.pair_index, sample.edge_index, sample.edge_index - e0_edge, edge_index,
                         pair_text(sample.expect_word), pair_text({llr_frame, llr_data})));
        pairs_checked++;
      end else if ($isunknown(llr_data) || llr_data[0] !== 1'b1 || llr_data[6] !== 1'b1)
        fail($sformatf("LLR pair %s at edge %0d is not a pair of odd nonzero LLRs",
                       pair_text({llr_frame, llr_data}), edge_index));
      if (sample.maybe) begin
        symbols_since_reset++;
        if (sample.frame)
          frames_since_reset++;
      end
      pairs_total++;

      // Track the longest run of back-to-back pairs
      if (run_last_edge == edge_index - 1)
        run_count++;
      else begin
        run_count = 1;
        run_first_time = edge_time;
      end
      run_last_edge = edge_index;
      run_last_time = edge_time;
      if (run_count > best_run_count) begin
        best_run_count = run_count;
        best_run_first = run_first_time;
        best_run_last = run_last_time;
      end
    end else if (llr_valid === 1'b0) begin
      if (llr_frame !== 1'b0 || llr_data !== 12'd0)
        fail($sformatf("llr_valid low at edge %0d but llr_frame %b llr_data 0x%03h",
                       edge_index, llr_frame, llr_data));
    end else
      fail($sformatf("llr_valid is %b at edge %0d", llr_valid, edge_index));

    // Every taken sample leaves exactly LATENCY edges later
    while (in_flight.size() > 0 && in_flight[0].maybe && in_flight[0].edge_index + LATENCY <= edge_index)
      void'(in_flight.pop_front());
    if (in_flight.size() > 0 && in_flight[0].edge_index + LATENCY <= edge_index)
      fail($sformatf("no LLR pair at edge %0d for the sample taken at edge %0d (slot %0d)",
                     edge_index, in_flight[0].edge_index, in_flight[0].edge_index - e0_edge));
  endtask

  always @(negedge clk) begin : stream_cycle
    check_output(clk_edge + 1);
    drive_input(clk_edge + 1);
    log_counts(clk_edge + 1);
    -> clk_fell;
  end

  task automatic forget_expectations();
    for (int i = 0; i < in_flight.size(); i++)
      in_flight[i].known = 1'b0;
    for (int i = 0; i < offer_queue.size(); i++)
      offer_queue[i].known = 1'b0;
  endtask

  //--------------------------------------------------------------------------
  // Resets
  //--------------------------------------------------------------------------

  longint hreset_assert_edge = 0;
  realtime hreset_assert_time = 0.0;
  bit hreset_release_armed = 1'b0;
  bit hreset_release_due = 1'b0;
  longint hreset_release_edge = -1;

  // Register model
  logic [15:0] tap_model [0:31];
  logic [3:0] shift_model = 4'd0;
  bit shift_known = 1'b0;
  bit enable_model = 1'b0;
  bit at_frame_model = 1'b0;
  int tap_count = 0;

  task automatic stream_stops(input realtime change_time);
    if (stream_belief == STREAM_ON || stream_belief == STREAM_UNSURE ||
        stream_belief == STREAM_STOPPING) begin
      stream_belief = STREAM_STOPPING;
      stop_deadline = change_time + STOP_CYCLES * clk_period_ns;
    end
  endtask

  task automatic assert_rst_n_now();
    rst_n = 1'b0;
    rst_assert_edge = clk_edge;
    rst_assert_time = $realtime;
    in_flight.delete();
    forget_expectations();
    symbols_since_reset = 0;
    frames_since_reset = 0;
    symbols_low = 0;
    symbols_high = 0;
    frames_low = 0;
    frames_high = 0;
    last_reset_change = $realtime;
  endtask

  task automatic assert_hresetn_now();
    hresetn = 1'b0;
    hreset_assert_edge = hclk_edge;
    hreset_assert_time = $realtime;
    hreset_release_armed = 1'b1;
    last_reset_change = $realtime;
    forget_expectations();
    stream_stops($realtime);
    enable_model = 1'b0;
    at_frame_model = 1'b0;
  endtask

  function automatic string reset_name(input int kind);
    string name;
    case (kind)
      RESET_CLK: name = "rst_n";
      RESET_AHB: name = "hresetn";
      default: name = "rst_n and hresetn";
    endcase
    return name;
  endfunction

  function automatic string pick(input bit condition, input string when_true,
                                 input string when_false);
    return condition ? when_true : when_false;
  endfunction

  // Reset requests from the bench steps; the first is the power-on reset,
  // asserted before the first clock edge
  bit reset_pending = 1'b1;
  bit reset_asserted = 1'b0;
  int reset_kind = RESET_BOTH;
  int reset_belief_after = STREAM_OFF;
  longint reset_after_edge = 0;
  realtime reset_time = 0.0;
  bit reset_starts_checking = 1'b1;

  // Resets change only in module processes, because Verilator does not pass a
  // change of a port variable made inside a class method on to the design.
  initial begin : reset_driver
    wait (configured);
    forever begin
      if (reset_pending && !reset_asserted && clk_edge >= reset_after_edge) begin
        wait_clear_of_edges();
        reset_time = $realtime;
        if (reset_kind != RESET_AHB)
          assert_rst_n_now();
        if (reset_kind != RESET_CLK)
          assert_hresetn_now();
        if (reset_starts_checking) begin
          checking = 1'b1;
          ahb_checking = 1'b1;
          reset_starts_checking = 1'b0;
        end
        reset_asserted = 1'b1;
        note($sformatf("%s asserted after clk edge %0d, hclk edge %0d",
                       reset_name(reset_kind),
                       clk_edge, hclk_edge));

        // Hold rst_n for its minimum length, then release it in mid-cycle
        if (reset_kind != RESET_AHB) begin
          while (clk_edge - rst_assert_edge < RST_N_CYCLES ||
                 $realtime - rst_assert_time < RST_N_CYCLES * clk_period_ns)
            @(clk_fell);
          wait_clear_of_edges();
          rst_n = 1'b1;
          last_reset_change = $realtime;
          e0_edge = clk_edge + 1;
          stream_belief = enable_model ? reset_belief_after : STREAM_OFF;
          note($sformatf("rst_n released, e0 is clk edge %0d", e0_edge));
        end
        if (reset_kind != RESET_CLK) begin
          while (hresetn !== 1'b1)
            @(hclk_fell);
          note($sformatf("hresetn released, first cycle ends at hclk edge %0d",
                         hreset_release_edge));
        end
        reset_asserted = 1'b0;
        reset_pending = 1'b0;
      end
      @(clk_fell);
    end
  end

  //--------------------------------------------------------------------------
  // AHB-Lite master, interconnect and response monitor
  //--------------------------------------------------------------------------

  typedef struct {
    int id;
    bit other;
    logic sel;
    logic [1:0] trans;
    logic write;
    logic [11:0] addr;
    logic [2:0] size;
    logic [31:0] wdata;
    int waits;
    bit expect_error;
  } ahb_op_t;

  ahb_op_t ahb_queue[$];
  ahb_op_t address_op;
  ahb_op_t data_op;
  int ahb_next_id = 0;
  int ahb_done_id = -1;
  logic [31:0] ahb_rdata_log [0:LOG_SIZE-1];
  bit ahb_abort_log [0:LOG_SIZE-1];
  realtime ahb_time_log [0:LOG_SIZE-1];
  longint ahb_accept_log [0:LOG_SIZE-1];
  bit bus_ready_last = 1'b1;
  int data_cycles = 0;
  int data_owner = OWNER_NONE;
  logic other_ready = 1'b1;
  bit reset_probe = 1'b0;
  logic [11:0] reset_probe_addr = 12'h040;
  logic [31:0] reset_probe_data = 32'd0;

  // Write data driven late in its data phase, and resets held off by scan_mode
  localparam real LATE_WDATA_NS = 3.0;
  bit late_wdata = 1'b0;
  logic [31:0] late_wdata_value = 32'd0;
  event late_wdata_due;
  bit scan_hold_request = 1'b0;

  // The other slave owns the bus in its own data phases
  assign hready = (data_owner == OWNER_DUT) ? hreadyout :
                  ((data_owner == OWNER_OTHER) ? other_ready : 1'b1);

  function automatic ahb_op_t filler_op();
    ahb_op_t op;
    op.id = -1;
    op.other = 1'b0;
    op.sel = random_next() & 1;
    op.trans = IDLE;
    op.write = random_next() & 1;
    op.addr = random_next();
    op.size = random_next();
    op.wdata = random_next();
    op.waits = 0;
    op.expect_error = 1'b0;
    return op;
  endfunction

  function automatic string op_text(input ahb_op_t op);
    string kind;
    case (op.trans)
      IDLE: kind = "IDLE";
      BUSY: kind = "BUSY";
      NONSEQ: kind = "NONSEQ";
      default: kind = "SEQ";
    endcase
    return $sformatf("%s %s 0x%03h hsize %0d (transfer %0d)", kind, pick(op.write, "write", "read"),
                     op.addr, op.size, op.id);
  endfunction

  // Reads of the counter copies and the ages seen where the count moved
  int window_checks = 0;
  realtime window_age_least = 1.0e9;
  realtime window_age_most = 0.0;

  function automatic bit count_fits(input int counter, input int slot, input longint value);
    return count_low[counter][slot] <= value && value <= count_high[counter][slot];
  endfunction

  // Check a counter read against the copy window: the copy holds the counts
  // of a clk edge between the oldest and the newest limit before the edge
  // that ends the address phase
  task automatic check_copy_window(input logic [11:0] addr, input logic [31:0] value,
                                   input realtime read_edge);
    int counter;
    string name;
    realtime newest_limit;
    realtime oldest_limit;
    int newest_slot;
    int oldest_slot;
    int slot;
    int young_slot;
    int old_slot;
    longint edge_index;

    if (!checking || !ahb_checking || rst_n !== 1'b1 || hresetn !== 1'b1 ||
        read_edge - last_reset_change < COPY_SETTLE_HCLK * HCLK_PERIOD_NS + COPY_SETTLE_CLK * clk_period_ns)
      return;
    counter = addr[11:2] == ADDR_FRAME_COUNT[11:2];
    name = counter ? "FRAME_COUNT" : "SYMBOL_COUNT";
    newest_limit = read_edge - COPY_NEWEST_HCLK * HCLK_PERIOD_NS - COPY_NEWEST_CLK * clk_period_ns;
    oldest_limit = read_edge - COPY_OLDEST_HCLK * HCLK_PERIOD_NS - COPY_OLDEST_CLK * clk_period_ns;

    // Find the last edge at or before the newest limit and the first at or
    // after the oldest
    newest_slot = -1;
    oldest_slot = -1;
    young_slot = -1;
    old_slot = -1;
    edge_index = clk_edge;
    forever begin
      if (edge_index <= clk_edge - COUNT_LOG + 1)
        fail($sformatf("bench: the count log does not reach %0.3f ns", oldest_limit));
      slot = edge_index % COUNT_LOG;
      if (count_edge[slot] != edge_index)
        fail($sformatf("bench: no counts logged for clk edge %0d", edge_index));
      if (count_time[slot] < oldest_limit - 0.001)
        break;
      if (newest_slot < 0 && count_time[slot] <= newest_limit + 0.001)
        newest_slot = slot;
      oldest_slot = slot;
      if (count_fits(counter, slot, value)) begin
        if (young_slot < 0)
          young_slot = slot;
        old_slot = slot;
      end
      edge_index--;
    end
    if (newest_slot < 0)
      fail($sformatf("bench: no clk edge between %0.3f and %0.3f ns", oldest_limit, newest_limit));

    if (value > count_high[counter][newest_slot] || value < count_low[counter][oldest_slot])
      fail($sformatf("%s reads %0d after the address phase that ended at %0.3f ns, the copy window allows %0d to %0d (clk edges %0d at %0.3f ns to %0d at %0.3f ns)",
                     name, value, read_edge, count_low[counter][oldest_slot], count_high[counter][newest_slot],
                     count_edge[oldest_slot], count_time[oldest_slot], count_edge[newest_slot],
                     count_time[newest_slot]));
    window_checks++;

    // Note the age where exactly one edge gives the count read
    if (young_slot >= 0 && young_slot == old_slot && young_slot != clk_edge % COUNT_LOG &&
        !count_fits(counter, (young_slot + 1) % COUNT_LOG, value) &&
        !count_fits(counter, (young_slot + COUNT_LOG - 1) % COUNT_LOG, value) &&
        count_edge[(young_slot + COUNT_LOG - 1) % COUNT_LOG] == count_edge[young_slot] - 1) begin
      if (read_edge - count_time[young_slot] < window_age_least)
        window_age_least = read_edge - count_time[young_slot];
      if (read_edge - count_time[young_slot] > window_age_most)
        window_age_most = read_edge - count_time[young_slot];
    end
  endtask

  task automatic finish_op(input ahb_op_t op, input bit aborted);
    int slot;
    if (op.id < 0)
      return;
    slot = op.id % LOG_SIZE;
    ahb_rdata_log[slot] = hrdata;
    ahb_abort_log[slot] = aborted;
    ahb_time_log[slot] = hclk_next_change;
    ahb_done_id = op.id;
    if (trace_ahb)
      note($sformatf("AHB %s: hwdata 0x%08h hrdata 0x%08h hresp %b%s", op_text(op), hwdata, hrdata,
                     hresp, pick(aborted, " aborted", "")));

    // Every counter read must fall inside the copy window
    if (!aborted && !op.write && !op.other && op.sel === 1'b1 && op.trans[1] && !op.expect_error &&
        (op.addr[11:2] == ADDR_FRAME_COUNT[11:2] || op.addr[11:2] == ADDR_SYMBOL_COUNT[11:2]))
      check_copy_window(op.addr, hrdata, hclk_next_change - HCLK_PERIOD_NS);
  endtask

  task automatic check_response();
    if (data_owner == OWNER_DUT && data_op.trans[1]) begin
      if (data_op.expect_error) begin
        if (data_cycles == 0 && (hreadyout !== 1'b0 || hresp !== 1'b1))
          fail($sformatf("%s: expected the first ERROR cycle (hreadyout 0, hresp 1), got hreadyout %b hresp %b",
                         op_text(data_op), hreadyout, hresp));
        if (data_cycles == 1 && (hreadyout !== 1'b1 || hresp !== 1'b1))
          fail($sformatf("%s: expected the second ERROR cycle (hreadyout 1, hresp 1), got hreadyout %b hresp %b",
                         op_text(data_op), hreadyout, hresp));
        if (hrdata !== 32'd0)
          fail($sformatf("%s: hrdata 0x%08h during an ERROR response", op_text(data_op), hrdata));
      end else begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
          fail($sformatf("%s: expected a zero-wait OKAY, got hreadyout %b hresp %b",
                         op_text(data_op), hreadyout, hresp));
        if (data_op.write && hrdata !== 32'd0)
          fail($sformatf("%s: hrdata 0x%08h in a write data phase", op_text(data_op), hrdata));
      end
    end else begin
      if (hreadyout !== 1'b1)
        fail($sformatf("hreadyout %b at hclk edge %0d outside an ERROR response", hreadyout,
                       hclk_edge + 1));
      if (data_owner == OWNER_DUT && hresp !== 1'b0)
        fail($sformatf("%s: expected OKAY, got hresp %b", op_text(data_op), hresp));
      if (hrdata !== 32'd0)
        fail($sformatf("hrdata 0x%08h at hclk edge %0d outside a read data phase", hrdata,
                       hclk_edge + 1));
    end
  endtask

  task automatic bus_cycle();
    bit bus_ready;

    // Address phase for the coming edge, held while the bus waits
    if (bus_ready_last)
      address_op = ahb_queue.size() > 0 ? ahb_queue.pop_front() : filler_op();
    hsel = address_op.other ? 1'b0 : address_op.sel;
    htrans = address_op.trans;
    hwrite = address_op.write;
    haddr = address_op.addr;
    hsize = address_op.size;

    // Write data belongs to the data phase, and comes late in it on request
    if (data_op.trans[1] && data_op.write && !(late_wdata && data_cycles == 0))
      hwdata = data_op.wdata;
    else if (data_cycles == 0) begin
      hwdata = random_next();
      if (late_wdata && data_op.trans[1] && data_op.write) begin
        late_wdata_value = data_op.wdata;
        -> late_wdata_due;
      end
    end

    // Owner of the data phase drives hready
    if (data_op.other && data_op.trans[1]) begin
      data_owner = OWNER_OTHER;
      other_ready = data_cycles >= data_op.waits;
    end else if (!data_op.other && data_op.sel)
      data_owner = OWNER_DUT;
    else
      data_owner = OWNER_NONE;
    bus_ready = (data_owner == OWNER_DUT) ? (hreadyout === 1'b1) :
                ((data_owner == OWNER_OTHER) ? other_ready : 1'b1);

    if (ahb_checking)
      check_response();

    if (bus_ready) begin
      finish_op(data_op, 1'b0);
      data_op = address_op;
      data_cycles = 0;
      if (address_op.id >= 0)
        ahb_accept_log[address_op.id % LOG_SIZE] = hclk_edge + 1;
    end else
      data_cycles++;
    bus_ready_last = bus_ready;
  endtask

  task automatic reset_cycle();
    finish_op(data_op, 1'b1);
    if (!bus_ready_last)
      finish_op(address_op, 1'b1);
    address_op = filler_op();
    address_op.sel = 1'b0;
    data_op = address_op;
    data_cycles = 0;
    data_owner = OWNER_NONE;
    other_ready = 1'b1;
    bus_ready_last = 1'b1;

    // A transfer offered during reset must be ignored
    if (reset_probe) begin
      hsel = 1'b1;
      htrans = NONSEQ;
      hwrite = 1'b1;
      haddr = reset_probe_addr;
      hsize = 3'd2;
      hwdata = reset_probe_data;
    end else begin
      hsel = 1'b0;
      htrans = IDLE;
      hwrite = 1'b0;
      hwdata = random_next();
    end

    if (ahb_checking && (hreadyout !== 1'b1 || hrdata !== 32'd0))
      fail($sformatf("during hresetn: hreadyout %b hrdata 0x%08h, expected 1 and 0", hreadyout,
                     hrdata));
  endtask

  always @(negedge hclk) begin : bus_master
    // Serve a transfer in the first cycle after hresetn, which is released
    // just after this falling edge
    if (hresetn !== 1'b1 && hreset_release_armed &&
        hclk_edge - hreset_assert_edge >= HRESETN_CYCLES &&
        $realtime - hreset_assert_time >= HRESETN_CYCLES * HCLK_PERIOD_NS) begin
      hreset_release_armed = 1'b0;
      hreset_release_edge = hclk_edge + 1;
      hreset_release_due = 1'b1;
      bus_cycle();
    end else if (hresetn !== 1'b1)
      reset_cycle();
    else
      bus_cycle();
    -> hclk_fell;
  end

  initial begin : hresetn_release
    forever begin
      wait (hreset_release_due);
      wait_clear_of_edges();
      hresetn = 1'b1;
      last_reset_change = $realtime;
      hreset_release_due = 1'b0;
    end
  end

  // Noise until a few ns after the falling edge, then the write data
  initial begin : late_write_data
    forever begin
      @(late_wdata_due);
      #(LATE_WDATA_NS);
      hwdata = late_wdata_value;
    end
  end

  // Both resets asserted and released while scan_mode holds them off. The
  // bench models no reset, because none may reach the design.
  initial begin : scan_hold_driver
    forever begin
      wait (scan_hold_request);
      wait_clear_of_edges();
      scan_mode = 1'b1;
      note("scan_mode raised with scan_en low");
      @(clk_fell);
      wait_clear_of_edges();
      rst_n = 1'b0;
      hresetn = 1'b0;
      note($sformatf("rst_n and hresetn asserted under scan_mode after clk edge %0d", clk_edge));
      repeat (RST_N_CYCLES + 1) @(clk_fell);
      repeat (HRESETN_CYCLES + 1) @(hclk_fell);
      wait_clear_of_edges();
      rst_n = 1'b1;
      @(hclk_fell);
      wait_clear_of_edges();
      hresetn = 1'b1;
      note("rst_n and hresetn released under scan_mode");

      // Let the reset synchronizer settle before test mode ends
      repeat (RST_N_CYCLES + 1) @(clk_fell);
      wait_clear_of_edges();
      scan_mode = 1'b0;
      note("scan_mode lowered");
      scan_hold_request = 1'b0;
    end
  end

  logic [31:0] case_head [0:7];
  logic [31:0] case_tap_lines [0:63];
  logic [31:0] case_in [0:CASE_LINES-1];
  logic [31:0] case_out [0:CASE_LINES-1];
  int case_cycles = 0;
  int case_phase = 0;
  int case_apply_mode = 0;
  int case_apply_cycle = 0;
  int case_pairs = 0;
  logic [15:0] case_taps [0:1][0:31];
  logic [3:0] case_shift [0:1];
  int tail_len = -1;
  logic [15:0] set_a [0:31];
  logic [15:0] set_b [0:31];
  logic [3:0] shift_a = 4'd0;
  logic [3:0] shift_b = 4'd0;
  string case_a = "saturation";
  realtime handshake_low = 0.0;
  realtime handshake_idle = 0.0;
  string case_b = "high_snr";

  // Bench steps. As class methods they are compiled once each, where tasks
  // would be inlined at every call and the build would take far too long.
  class steps;

    static task start_reset(input int kind, input int belief_after, input longint after_edge);
      reset_kind = kind;
      reset_belief_after = belief_after;
      reset_after_edge = after_edge;
      reset_pending = 1'b1;
      wait (reset_asserted || !reset_pending);
    endtask

    static task pulse_reset(input int kind, input int belief_after, input longint after_edge = -1);
      start_reset(kind, belief_after, after_edge < 0 ? clk_edge : after_edge);
      wait (!reset_pending);
    endtask

    static task wait_drain(input string what);
      int cycles;
      cycles = 0;
      while (offer_queue.size() > 0 || in_flight.size() > 0) begin
        @(clk_fell);
        cycles++;
        if (cycles > 4 * CASE_LINES)
          fail($sformatf("%s: the stream did not drain", what));
      end
      wait_clk(2);
    endtask

    static function ahb_op_t make_op(input bit write, input logic [11:0] addr,
                                        input logic [31:0] wdata, input logic [2:0] size,
                                        input bit expect_error);
      ahb_op_t op;
      op.id = -1;
      op.other = 1'b0;
      op.sel = 1'b1;
      op.trans = NONSEQ;
      op.write = write;
      op.addr = addr;
      op.size = size;
      op.wdata = wdata;
      op.waits = 0;
      op.expect_error = expect_error;
      return op;
    endfunction

    static task ahb_submit(inout ahb_op_t op);
      op.id = ahb_next_id;
      ahb_next_id++;
      ahb_queue.push_back(op);
    endtask

    static task ahb_wait(input int id);
      // Return at the edge that ends the data phase
      wait (ahb_done_id >= id);
      if (ahb_time_log[id % LOG_SIZE] > $realtime)
        @(hclk_rose);
      if (ahb_abort_log[id % LOG_SIZE])
        fail($sformatf("AHB transfer %0d was cut off by a reset", id));
    endtask

    static task ahb_write(input logic [11:0] addr, input logic [31:0] data,
                             input logic [2:0] size = 3'd2, input bit expect_error = 1'b0);
      ahb_op_t op;
      op = make_op(1'b1, addr, data, size, expect_error);
      ahb_submit(op);
      ahb_wait(op.id);
    endtask

    static task ahb_read(input logic [11:0] addr, output logic [31:0] data,
                            input logic [2:0] size = 3'd2, input bit expect_error = 1'b0);
      ahb_op_t op;
      op = make_op(1'b0, addr, 32'd0, size, expect_error);
      ahb_submit(op);
      ahb_wait(op.id);
      data = ahb_rdata_log[op.id % LOG_SIZE];
    endtask

    static task read_check(input logic [11:0] addr, input logic [31:0] expected,
                              input logic [31:0] mask, input string what, input bit quiet = 1'b0);
      logic [31:0] data;
      ahb_read(addr, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, addr,
                       data, expected, mask));
      if (!quiet)
        note($sformatf("check %s: 0x%03h reads 0x%08h", what, addr, data));
    endtask

    // Place a value on the lanes of a byte or halfword write, noise elsewhere
    static function logic [31:0] lane_mask(input logic [11:0] addr, input logic [2:0] size);
      case (size)
        3'd0: return 32'h000000ff << (8 * addr[1:0]);
        3'd1: return 32'h0000ffff << (16 * addr[1]);
        default: return 32'hffffffff;
      endcase
    endfunction

    static function logic [31:0] lane_data(input logic [11:0] addr, input logic [2:0] size,
                                              input logic [31:0] value);
      logic [31:0] mask;
      mask = lane_mask(addr, size);
      return (value & mask) | (random_next() & ~mask);
    endfunction

    //--------------------------------------------------------------------------
    // Register access
    //--------------------------------------------------------------------------

    static function logic [11:0] tap_addr(input int index);
      return ADDR_TAP + 12'(4 * index);
    endfunction

    static function logic [31:0] ctrl_word(input bit enable, input bit apply, input bit at_frame,
                                              input logic [3:0] shift);
      return {24'd0, shift, 1'b0, at_frame, apply, enable};
    endfunction

    static function logic [31:0] ctrl_model();
      return ctrl_word(enable_model, 1'b0, at_frame_model, shift_model);
    endfunction

    static function logic [31:0] ctrl_mask();
      // APPLY follows the handshake and SHIFT has no reset
      return shift_known ? 32'hfffffffd : 32'hffffff0d;
    endfunction

    static task write_ctrl(input bit enable, input bit apply, input bit at_frame,
                              input logic [3:0] shift, output realtime done_time);
      ahb_op_t op;
      op = make_op(1'b1, ADDR_CTRL, ctrl_word(enable, apply, at_frame, shift), 3'd2, 1'b0);
      ahb_submit(op);
      ahb_wait(op.id);
      done_time = ahb_time_log[op.id % LOG_SIZE];
      if (enable_model && !enable)
        stream_stops(done_time);
      enable_model = enable;
      at_frame_model = at_frame;
      shift_model = shift;
      shift_known = 1'b1;
    endtask

    static task read_status(output logic [31:0] status);
      ahb_read(ADDR_STATUS, status);
      if (status[31:3] !== 29'd0 || $isunknown(status[1:0]))
        fail($sformatf("STATUS reads 0x%08h: bits 31:3 must be 0 and the flags known", status));
    endtask

    static task poll_status(input int index, input bit value, input int limit, input string what);
      logic [31:0] status;
      for (int i = 0; i < limit; i++) begin
        read_status(status);
        if (status[index] === value)
          return;
        wait_hclk(1);
      end
      fail($sformatf("%s: STATUS bit %0d still not %0d after %0d reads", what, index, value, limit));
    endtask

    static task write_taps(input logic [15:0] taps [0:31], input int count);
      for (int n = 0; n < count; n++) begin
        ahb_write(tap_addr(n), {random_next() & 32'hffff0000} | taps[n]);
        tap_model[n] = taps[n];
      end
    endtask

    static task check_taps(input string what);
      for (int n = 0; n < tap_count; n++)
        read_check(tap_addr(n), {16'd0, tap_model[n]}, 32'hffffffff, what, 1'b1);
      note($sformatf("check %s: TAP[0..%0d] read back as written", what, tap_count - 1));
    endtask

    static task tap_set_bit(output bit value);
      logic [31:0] status;
      wait_hclk(COPY_LAG_HCLK);
      read_status(status);
      value = status[2];
    endtask

    static task start_stream();
      realtime done_time;
      write_ctrl(1'b1, 1'b0, at_frame_model, shift_model, done_time);
      poll_status(1, 1'b1, POLL_LIMIT, "stream start after ENABLE");
      stream_belief = STREAM_ON;
      note("stream active");
    endtask

    static task stop_stream();
      realtime done_time;
      random_traffic = 1'b0;
      write_ctrl(1'b0, 1'b0, at_frame_model, shift_model, done_time);
      poll_status(1, 1'b0, POLL_LIMIT, "stream stop after ENABLE cleared");
      wait_clk(STOP_CYCLES + 2);
      stream_belief = STREAM_OFF;
    endtask

    static task quiet_stream();
      random_traffic = 1'b0;
      frame_edge = -1;
      wait (offer_queue.size() == 0);
      if (enable_model)
        stop_stream();
      wait_drain("quiet");
      stream_belief = STREAM_OFF;
    endtask

    static task check_counters(input string what);
      logic [31:0] value;
      wait_hclk(COPY_LAG_HCLK);
      ahb_read(ADDR_SYMBOL_COUNT, value);
      if (value !== symbols_since_reset[31:0])
        fail($sformatf("%s: SYMBOL_COUNT reads %0d, %0d samples were taken since rst_n", what, value,
                       symbols_since_reset));
      ahb_read(ADDR_FRAME_COUNT, value);
      if (value !== frames_since_reset[31:0])
        fail($sformatf("%s: FRAME_COUNT reads %0d, %0d frame markers were taken since rst_n", what,
                       value, frames_since_reset));
      note($sformatf("check %s: SYMBOL_COUNT %0d and FRAME_COUNT %0d match the samples taken",
                     what, symbols_since_reset, frames_since_reset));
    endtask

    // Take a tap set while the stream is off, when AT_FRAME must not matter
    static task apply_idle(input logic [15:0] taps [0:31], input logic [3:0] shift,
                              input string what);
      realtime done_time;
      bit toggle_before;
      bit toggle_after;
      bit at_frame;
      if (enable_model)
        fail("bench: apply_idle with the stream enabled");
      write_taps(taps, tap_count);
      write_ctrl(1'b0, 1'b0, at_frame_model, shift, done_time);
      tap_set_bit(toggle_before);
      at_frame = random_next() & 1;
      write_ctrl(1'b0, 1'b1, at_frame, shift, done_time);
      wait_hclk(4);
      poll_status(0, 1'b0, POLL_LIMIT, {what, ": APPLY_PENDING clears"});
      read_check(ADDR_CTRL, ctrl_model(), ctrl_mask() | 32'h2, {what, ": CTRL after the apply"}, 1'b1);
      tap_set_bit(toggle_after);
      if (toggle_after === toggle_before)
        fail($sformatf("%s: STATUS.TAP_SET did not toggle on an apply with the stream off", what));
      note($sformatf("check %s: taken with the stream off (AT_FRAME %0d), TAP_SET now %0d", what,
                     at_frame, toggle_after));
    endtask

    //--------------------------------------------------------------------------
    // Case files
    //--------------------------------------------------------------------------

    static task require_file(input string path);
      int handle;
      handle = $fopen(path, "r");
      if (handle == 0)
        fail($sformatf("case file %s cannot be opened", path));
      $fclose(handle);
    endtask

    static task load_case(input string name);
      string prefix;
      int lines;
      int valid_lines;
      prefix = {case_dir, "/", name};
      case_label = name;
      require_file({prefix, ".head.hex"});
      require_file({prefix, ".taps.hex"});
      require_file({prefix, ".in.hex"});
      require_file({prefix, ".out.hex"});

      for (int i = 0; i < 8; i++)
        case_head[i] = 32'hffffffff;
      for (int i = 0; i < 64; i++)
        case_tap_lines[i] = 32'hffffffff;
      for (int i = 0; i < CASE_LINES; i++) begin
        case_in[i] = 32'hffffffff;
        case_out[i] = 32'hffffffff;
      end
      $readmemh({prefix, ".head.hex"}, case_head);
      $readmemh({prefix, ".taps.hex"}, case_tap_lines);
      $readmemh({prefix, ".in.hex"}, case_in);
      $readmemh({prefix, ".out.hex"}, case_out);

      // Head
      for (int i = 0; i < 8; i++)
        if ($isunknown(case_head[i]) || case_head[i] == 32'hffffffff)
          fail($sformatf("case %s: head line %0d missing", name, i));
      case_cycles = case_head[0];
      case_phase = case_head[1];
      case_shift[0] = case_head[2][3:0];
      case_shift[1] = case_head[3][3:0];
      case_apply_mode = case_head[4];
      case_apply_cycle = case_head[5];
      case_pairs = case_head[7];
      if (case_cycles > CASE_LINES || case_phase >= WINDOW || case_head[2] > 15 ||
          case_head[3] > 15 || case_apply_mode > 2 || case_head[6] < 12 || case_head[6] > 22)
        fail($sformatf("case %s: head out of range", name));
      if (tail_len < 0)
        tail_len = case_head[6] - 2;
      else if (tail_len != case_head[6] - 2)
        fail($sformatf("case %s has %0d taps, other cases %0d", name, case_head[6], tail_len + 2));
      tap_count = tail_len + 2;

      // Taps of both sets
      for (int i = 0; i < 64; i++) begin
        if (i < 2 * tap_count) begin
          if (case_tap_lines[i] > 32'hffff)
            fail($sformatf("case %s: taps line %0d missing or wider than 16 bits", name, i));
          case_taps[i / tap_count][i % tap_count] = case_tap_lines[i][15:0];
        end else if (case_tap_lines[i] != 32'hffffffff)
          fail($sformatf("case %s: more than %0d tap lines", name, 2 * tap_count));
      end

      // Input and expected lines
      lines = 0;
      valid_lines = 0;
      while (lines < CASE_LINES && case_in[lines] != 32'hffffffff) begin
        if (case_in[lines] > 32'h7ffff || (case_in[lines][18] && case_in[lines][16]))
          fail($sformatf("case %s: input line %0d wider than 19 bits, or valid while stopped", name, lines));
        if (case_in[lines][16]) begin
          if (case_out[valid_lines] > 32'h1fff || case_out[valid_lines][12] != case_in[lines][17])
            fail($sformatf("case %s: expected line %0d does not match the frame of its sample",
                           name, valid_lines));
          valid_lines++;
        end
        lines++;
      end
      if (lines != case_cycles)
        fail($sformatf("case %s: %0d input lines, head says %0d", name, lines, case_cycles));
      if (valid_lines != case_pairs || (case_pairs < CASE_LINES && case_out[case_pairs] != 32'hffffffff))
        fail($sformatf("case %s: %0d valid samples, head says %0d pairs", name, valid_lines,
                       case_pairs));
      note($sformatf("case %s loaded: %0d cycles, %0d pairs, P %0d, %0d taps, SHIFT %0d/%0d, apply %0d at cycle %0d",
                     name, case_cycles, case_pairs, case_phase, tap_count, case_shift[0],
                     case_shift[1], case_apply_mode, case_apply_cycle));
    endtask

    static function longint aligned_edge(input longint earliest, input int phase);
      longint edge_index;
      edge_index = earliest;
      while ((edge_index - e0_edge) % WINDOW != phase)
        edge_index++;
      return edge_index;
    endfunction

    // Queue the loaded case from an edge whose slot matches its phase
    static task queue_case(input longint start_edge);
      offer_t offer;
      int pair;
      if ((start_edge - e0_edge) % WINDOW != case_phase)
        fail("bench: case start not aligned to its slot phase");
      if (start_edge <= clk_edge + 1)
        fail("bench: case start edge already passed");
      offer_start_edge = start_edge;
      pair = 0;
      for (int i = 0; i < case_cycles; i++) begin
        offer.valid = case_in[i][16];
        offer.frame = case_in[i][17];
        offer.data = case_in[i][15:0];
        offer.known = offer.valid;
        offer.expect_word = offer.valid ? case_out[pair][12:0] : 13'd0;
        offer.pair_index = offer.valid ? pair : -1;
        if (offer.valid)
          pair++;
        offer_queue.push_back(offer);
      end
      pairs_checked = 0;
      note($sformatf("check case %s: %0d cycles from clk edge %0d (slot %0d), %0d pairs bit for bit at latency %0d",
                     case_label, case_cycles, start_edge, start_edge - e0_edge, case_pairs, LATENCY));
    endtask

    // Request the apply of set 1 so that the clk side sees it before cycle X
    static task request_case_apply(input longint start_edge, input bit toggle_before);
      longint request_edge;
      realtime done_time;
      realtime deadline;
      logic [31:0] value;
      bit toggle_after;
      request_edge = start_edge + case_apply_cycle - REQUEST_LEAD;
      if (clk_edge + 1 > request_edge)
        fail($sformatf("bench: apply request for case %s is late", case_label));
      wait_edge(request_edge - 1);
      write_ctrl(1'b1, 1'b1, case_apply_mode == 1, case_shift[1], done_time);
      deadline = clk_edge_time(start_edge + case_apply_cycle);
      if (done_time + (STOP_CYCLES + 1) * clk_period_ns > deadline)
        fail($sformatf("bench: apply request for case %s landed too late", case_label));
      note($sformatf("apply of set 1 %s requested at stream cycle %0d, can be taken from cycle %0d",
                     pick(case_apply_mode == 1, "at frame", "at once"), clk_edge + 1 - start_edge,
                     case_apply_cycle));

      // The request is up until the clk side takes it, at cycle X or later
      wait_hclk(4);
      read_status(value);
      if (value[0] !== 1'b1)
        fail("APPLY_PENDING not set while an apply waits");
      ahb_read(ADDR_CTRL, value);
      if (value[1] !== 1'b1)
        fail("CTRL.APPLY does not read 1 while the request is up");
      note("check APPLY_PENDING and CTRL.APPLY read 1 while the apply waits");
      poll_status(0, 1'b0, case_cycles + POLL_LIMIT, "apply while streaming");
      tap_set_bit(toggle_after);
      if (toggle_after === toggle_before)
        fail("STATUS.TAP_SET did not toggle after an apply while streaming");
      note($sformatf("check apply of case %s completed, TAP_SET now %0d", case_label, toggle_after));
    endtask

    static task finish_case();
      wait_drain(case_label);
      if (pairs_checked != case_pairs)
        fail($sformatf("case %s: %0d of %0d pairs compared", case_label, pairs_checked, case_pairs));
      note($sformatf("check case %s: %0d pairs matched bit for bit", case_label, pairs_checked));
    endtask

    // Stream a case from a fresh stream start, with its own taps
    static task run_case(input string name);
      bit toggle_before;
      load_case(name);
      quiet_stream();
      apply_idle(case_taps[0], case_shift[0], {name, " set 0"});
      if (case_apply_mode != 0)
        write_taps(case_taps[1], tap_count);
      start_stream();
      if (case_apply_mode != 0)
        tap_set_bit(toggle_before);
      queue_case(aligned_edge(clk_edge + 16 + (case_apply_mode != 0 && case_apply_cycle < 64 ?
                                               64 - case_apply_cycle : 0), case_phase));
      if (case_apply_mode != 0)
        request_case_apply(offer_start_edge, toggle_before);
      finish_case();
      stop_stream();
      check_counters(name);
    endtask

    //--------------------------------------------------------------------------
    // Tests
    //--------------------------------------------------------------------------

    static task power_on();
      note("power-on: rst_n and hresetn together at their minimum length, from the start state");
      wait (!reset_pending);
      wait_hclk(4);
      read_check(ADDR_CTRL, 32'd0, 32'hffffff0f, "CTRL after reset");
      read_check(ADDR_STATUS, 32'd0, 32'hfffffffb, "STATUS after reset");
      check_counters("counters after reset");
    endtask

    static task test_workload();
      real rate;
      real expected;
      best_run_count = 0;
      run_case("workload");
      if (best_run_count != case_pairs)
        fail($sformatf("workload: longest run of back-to-back pairs is %0d of %0d", best_run_count,
                       case_pairs));
      rate = (best_run_count - 1) / (best_run_last - best_run_first) * 1000.0;
      expected = 1000.0 / clk_period_ns;
      if (rate < expected * 0.999 || rate > expected * 1.001)
        fail($sformatf("workload: %0.3f Msym/s, expected %0.3f", rate, expected));
      note($sformatf("check sustained throughput: %0d pairs back to back in %0.1f ns", best_run_count,
                     best_run_last - best_run_first));
      $display("FIGURE msym_per_s %0.3f", rate);
    endtask

    // Mark every sample up to a frame total
    static task mark_every_sample(input longint total);
      if (frames_since_reset >= total || stream_belief != STREAM_ON)
        fail($sformatf("bench: cannot add frame markers up to %0d from %0d", total, frames_since_reset));
      note($sformatf("frame marker on every sample from %0d to %0d frames", frames_since_reset, total));
      traffic_valid_percent = 100;
      traffic_frame_percent = 100;
      random_traffic = 1'b1;
      while (frames_since_reset < total)
        @(clk_fell);
      random_traffic = 1'b0;
      check_counters($sformatf("%0d frame markers", total));
    endtask

    static task test_gaps();
      run_case("gaps");

      // Random gaps and markers, then gaps at window boundaries
      quiet_stream();
      start_stream();
      traffic_valid_percent = 80;
      traffic_frame_percent = 5;
      random_traffic = 1'b1;
      note("check random gaps and frame markers: latency, pairing and LLR format");
      wait_clk(1500);
      traffic_valid_percent = 100;
      traffic_frame_percent = 2;
      for (int i = 0; i < 12; i++) begin
        longint boundary;
        boundary = aligned_edge(clk_edge + 4, WINDOW - 1 - (i % 3));
        frame_edge = boundary + 1 + i % 4;
        wait_edge(boundary - 1);
        traffic_valid_percent = 0;
        wait_clk(1 + i % 4);
        traffic_valid_percent = 100;
      end
      frame_edge = -1;
      note("check gaps and frame markers at window boundaries: latency, pairing and LLR format");
      random_traffic = 1'b0;

      // Frames one sample long, up to 4095
      mark_every_sample(1023);
      mark_every_sample(4095);
      wait_drain("random gaps");
      stop_stream();
      check_counters("random gaps");
    endtask

    // Read the counters back to back under a full stream, so that the reads
    // land at every point of the copy handshake
    static task test_copy_window();
      logic [31:0] value;
      logic [15:0] taps [0:31];
      int checks_before;

      load_case(case_a);
      taps = case_taps[0];
      quiet_stream();
      apply_idle(taps, case_shift[0], "set A");
      start_stream();
      traffic_valid_percent = 100;
      traffic_frame_percent = 20;
      random_traffic = 1'b1;
      wait_clk(40);
      checks_before = window_checks;
      window_age_least = 1.0e9;
      window_age_most = 0.0;
      for (int i = 0; i < WINDOW_READS; i++) begin
        ahb_read(i % 2 ? ADDR_FRAME_COUNT : ADDR_SYMBOL_COUNT, value);
        wait_hclk(random_below(4));
      end
      if (window_checks - checks_before != WINDOW_READS)
        fail($sformatf("bench: %0d of %0d counter reads were checked against the copy window",
                       window_checks - checks_before, WINDOW_READS));
      if (window_age_least > window_age_most)
        fail("bench: no read under the full stream gave the age of its copy");
      note($sformatf("check %0d counter reads under a full stream: copies %0.3f to %0.3f ns old, window %0.3f to %0.3f ns",
                     WINDOW_READS, window_age_least, window_age_most,
                     COPY_NEWEST_HCLK * HCLK_PERIOD_NS + COPY_NEWEST_CLK * clk_period_ns,
                     COPY_OLDEST_HCLK * HCLK_PERIOD_NS + COPY_OLDEST_CLK * clk_period_ns));
      random_traffic = 1'b0;
      wait_drain("copy window");
      stop_stream();
      check_counters("copy window");
    endtask

    static task test_cases();
      run_case("low_snr");
      run_case("high_snr");
      run_case("saturation");
      run_case("long_events");
      run_case("sparse_ends");
    endtask

    static task test_apply();
      run_case("apply_frame");
      run_case("apply_once");
    endtask

    static task test_gap_hazards();
      run_case("gap_before");
    endtask

    static task load_sets();
      load_case(case_b);
      if (case_apply_mode != 0)
        fail($sformatf("case %s has an apply; the reset tests need one without", case_b));
      set_b = case_taps[0];
      shift_b = case_shift[0];
      load_case(case_a);
      if (case_apply_mode != 0)
        fail($sformatf("case %s has an apply; the reset tests need one without", case_a));
      set_a = case_taps[0];
      shift_a = case_shift[0];
    endtask

    // Check the set in use by streaming its case without a new apply
    static task check_set_in_use(input bit use_b, input string what);
      load_case(use_b ? case_b : case_a);
      quiet_stream();
      note($sformatf("check %s: set %s in use, streamed with case %s without a new apply", what,
                     pick(use_b, "B", "A"), case_label));
      start_stream();
      queue_case(aligned_edge(clk_edge + 16, case_phase));
      finish_case();
      stop_stream();
      check_counters(what);
    endtask

    static task mid_stream_reset(input int kind);
      string what;
      logic [31:0] value;
      what = reset_name(kind);
      run_case(case_a);
      quiet_stream();
      start_stream();
      queue_case(aligned_edge(clk_edge + 16, case_phase));
      wait_edge(offer_start_edge + case_cycles / 2);
      note($sformatf("%s in mid-stream, %0d pairs in flight", what, in_flight.size()));
      pulse_reset(kind, kind == RESET_CLK ? STREAM_ON : STREAM_OFF);
      wait (offer_queue.size() == 0);
      wait_drain(what);
      if (kind == RESET_CLK) begin
        read_check(ADDR_CTRL, ctrl_model(), ctrl_mask(), {"CTRL kept through ", what});
        stop_stream();
      end else begin
        read_check(ADDR_CTRL, ctrl_model(), ctrl_mask(), {"CTRL cleared by ", what});
        read_status(value);
        if (value[1] !== 1'b0)
          fail($sformatf("%s did not stop the stream", what));
        note($sformatf("check %s stopped the stream: later samples were dropped", what));
      end
      check_counters({"counters after ", what});
      check_taps({"tap registers kept through ", what});
      check_set_in_use(1'b0, {"taps in use kept through ", what});
    endtask

    // Apply of set B at a frame marker, with a reset at a chosen time
    static task apply_with_reset(input int kind, input int mode, input int delay,
                                    input realtime request_low, input realtime idle);
      realtime done_time;
      logic [31:0] value;
      bit toggle_before;
      bit toggle_after;
      bit use_b;
      bit ambiguous;
      string what;
      string phase;

      what = reset_name(kind);
      quiet_stream();
      write_taps(set_b, tap_count);
      start_stream();
      tap_set_bit(toggle_before);
      traffic_valid_percent = 100;
      traffic_frame_percent = 0;
      frame_edge = -1;
      random_traffic = 1'b1;
      write_ctrl(1'b1, 1'b1, 1'b1, shift_b, done_time);

      // Reset while the request crosses
      if (mode == 1) begin
        phase = $sformatf("request crossing, %0d clk cycles after the write", delay);
        pulse_reset(kind, STREAM_UNSURE, clk_edge + delay);
      end else begin
        wait_clk(16);
        read_status(value);
        if (value[0] !== 1'b1)
          fail("APPLY_PENDING not set while an apply waits for a frame marker");
        frame_edge = clk_edge + 12;
        if (mode == 2) begin
          // Record the handshake without a reset
          handshake_low = 0.0;
          handshake_idle = 0.0;
          wait_edge(frame_edge);
          for (int i = 0; i < POLL_LIMIT && handshake_idle == 0.0; i++) begin
            ahb_read(ADDR_CTRL, value);
            if (value[1] === 1'b0 && handshake_low == 0.0)
              handshake_low = $realtime;
            ahb_read(ADDR_STATUS, value);
            if (value[0] === 1'b0)
              handshake_idle = $realtime;
          end
          if (handshake_low == 0.0 || handshake_idle == 0.0)
            fail("apply at a frame marker did not complete");
          handshake_low = handshake_low - frame_edge_time;
          handshake_idle = handshake_idle - frame_edge_time;
          note($sformatf("apply handshake: CTRL.APPLY reads 0 %0.1f ns and APPLY_PENDING 0 %0.1f ns after the frame marker",
                         handshake_low, handshake_idle));
          phase = "no reset";
        end else begin
          pulse_reset(kind, STREAM_UNSURE, frame_edge + delay);
          if (delay < 0)
            phase = "requested";
          else if (reset_time - frame_edge_time < request_low - 3 * HCLK_PERIOD_NS)
            phase = "taken, acknowledge not yet seen";
          else if (reset_time - frame_edge_time < request_low)
            phase = "acknowledged";
          else if (reset_time - frame_edge_time < idle)
            phase = "returning to idle";
          else
            phase = "idle";
          phase = $sformatf("%s, %0d cycles from the frame marker", phase, delay);
        end
      end

      // Traffic goes on through the reset, then the handshake must settle
      wait_clk(40);
      random_traffic = 1'b0;
      frame_edge = -1;
      wait_drain(what);
      poll_status(0, 1'b0, POLL_LIMIT, {what, ": APPLY_PENDING clears after the reset"});
      if (enable_model)
        stop_stream();
      tap_set_bit(toggle_after);

      // Which set must be in use
      ambiguous = 1'b0;
      if (mode == 2 || kind == RESET_CLK)
        use_b = 1'b1;
      else if (kind == RESET_BOTH)
        use_b = mode == 0 && delay >= 1;
      else if (mode == 0 && delay >= 0)
        use_b = 1'b1;
      else begin
        // The clk side may still act on the request while the reset crosses
        ambiguous = 1'b1;
        use_b = toggle_after !== toggle_before;
      end
      if ((mode == 2 || kind == RESET_AHB) && !ambiguous && (toggle_after !== toggle_before) != use_b)
        fail($sformatf("%s (%s): TAP_SET %s toggle, set %s expected in use", what, phase,
                       pick(toggle_after !== toggle_before, "did", "did not"), pick(use_b, "B", "A")));
      note($sformatf("%s (%s): set %s expected in use%s", what, phase, pick(use_b, "B", "A"),
                     pick(ambiguous, " (TAP_SET decides within the synchronizer window)", "")));

      // Registers after the reset
      read_check(ADDR_CTRL, ctrl_model(), 32'hffffffff, {"CTRL after ", what}, 1'b1);
      check_taps({"tap registers after ", what});
      check_counters({"counters after ", what});
      check_set_in_use(use_b, {what, ", ", phase});
      tap_set_bit(toggle_before);
      if (toggle_before !== toggle_after)
        fail($sformatf("%s (%s): TAP_SET toggled again after the apply settled", what, phase));

      // Back to set A for the next point
      if (use_b)
        apply_idle(set_a, shift_a, "set A again");
    endtask

    // Reset with the counters at rest and read their copies. The clk side of
    // the copy handshake restarts at e0, and each point lands one cycle later
    // after the previous e0, so the points span more than the oldest age of
    // the copy window, and so more than one copy period.
    static task copy_reset_sweep(input int kind);
      string what;
      logic [31:0] value;
      logic [31:0] counted [2];
      bit cleared [2];
      realtime read_time [$];
      int read_counter [$];
      logic [31:0] read_value [$];
      realtime deadline;
      realtime last_counted;
      longint target;
      int late_reads;

      what = reset_name(kind);
      note($sformatf("check SYMBOL_COUNT and FRAME_COUNT after %s at %0d points of the copy handshake",
                     what, SWEEP_POINTS));
      for (int point = 0; point < SWEEP_POINTS; point++) begin
        target = (point == 0 ? clk_edge : e0_edge) + SWEEP_LEAD + point;

        // Count samples and a frame marker, then let the copies settle
        if (!enable_model)
          start_stream();
        traffic_valid_percent = 100;
        traffic_frame_percent = 10;
        frame_edge = clk_edge + 8;
        random_traffic = 1'b1;
        wait_clk(100);
        random_traffic = 1'b0;
        frame_edge = -1;
        check_counters($sformatf("before %s, point %0d", what, point));
        counted[0] = symbols_since_reset[31:0];
        counted[1] = frames_since_reset[31:0];
        if (clk_edge + 4 >= target)
          fail($sformatf("bench: reset point %0d at clk edge %0d has passed", point, target));

        // Read both counters in turn from the assertion, or from hresetn's release
        start_reset(kind, STREAM_ON, target);
        if (kind != RESET_CLK)
          wait (!reset_pending);
        read_time.delete();
        read_counter.delete();
        read_value.delete();
        for (int i = 0; i < SWEEP_READS; i++) begin
          ahb_read(i % 2 ? ADDR_FRAME_COUNT : ADDR_SYMBOL_COUNT, value);
          read_time.push_back($realtime - HCLK_PERIOD_NS);
          read_counter.push_back(i % 2);
          read_value.push_back(value);
        end
        wait (!reset_pending);

        // rst_n alone may leave the old copy until the oldest age of the
        // window has passed from the domain's release. After both resets no
        // copy is left in flight.
        deadline = clk_edge_time(e0_edge + 1) + COPY_OLDEST_HCLK * HCLK_PERIOD_NS +
                   COPY_OLDEST_CLK * clk_period_ns;
        cleared = '{1'b0, 1'b0};
        late_reads = 0;
        last_counted = -1.0;
        foreach (read_value[i]) begin
          string name;
          name = read_counter[i] ? "FRAME_COUNT" : "SYMBOL_COUNT";
          if (read_value[i] === 32'd0)
            cleared[read_counter[i]] = 1'b1;
          else if (kind == RESET_BOTH)
            fail($sformatf("%s, point %0d: %s reads %0d %0.1f ns after the assertion, expected 0 after both resets",
                           what, point, name, read_value[i], read_time[i] - reset_time));
          else if (read_value[i] !== counted[read_counter[i]] || cleared[read_counter[i]])
            fail($sformatf("%s, point %0d: %s reads %0d %0.1f ns after the assertion, expected 0 or the value %0d from before%s",
                           what, point, name, read_value[i], read_time[i] - reset_time,
                           counted[read_counter[i]], pick(cleared[read_counter[i]], ", which it had already left", "")));
          else
            last_counted = read_time[i] - reset_time;
          if (read_time[i] >= deadline) begin
            late_reads++;
            if (read_value[i] !== 32'd0)
              fail($sformatf("%s, point %0d: %s reads %0d %0.1f ns after the assertion, more than %0d hclk and %0d clk cycles after the domain left reset",
                             what, point, name, read_value[i], read_time[i] - reset_time, COPY_OLDEST_HCLK,
                             COPY_OLDEST_CLK));
          end
        end
        if (kind == RESET_CLK && late_reads < 8)
          fail($sformatf("bench: only %0d counter reads after the copy lag", late_reads));
        note($sformatf("check %s, point %0d at %0.1f ns: %0d reads, the old value %s, then 0",
                       what, point, reset_time, SWEEP_READS,
                       last_counted < 0.0 ? "never seen" : $sformatf("last seen %0.1f ns after the assertion", last_counted)));
      end
      quiet_stream();
    endtask

    //--------------------------------------------------------------------------
    // Stream stop
    //--------------------------------------------------------------------------

    // First rising edge of hclk after a moment
    static function realtime hclk_rise_after(input realtime moment);
      realtime rise;
      rise = hclk_phase_ns + HCLK_PERIOD_NS * $rtoi((moment - hclk_phase_ns) / HCLK_PERIOD_NS);
      while (rise <= moment)
        rise = rise + HCLK_PERIOD_NS;
      return rise;
    endfunction

    // An ENABLE write that acts at edge T, the first edge at which samples are dropped
    // (stop) or taken (restart), ends at an hclk edge more than 1 ns clear of clk edges
    // T - 4 and T - 3 between them
    static function bit enable_write_fits(input longint act_edge, output realtime write_end);
      realtime low;
      realtime high;
      low = clk_edge_time(act_edge - 4) + 1.0;
      high = clk_edge_time(act_edge - 3) - 1.0;
      write_end = hclk_rise_after(low);
      return write_end < high;
    endfunction

    // Find a start edge for the loaded case whose stop edge, and restart edge if it has
    // one, each fit an ENABLE write
    static task plan_stop(input longint earliest, input int stop_cycle, input int restart_cycle,
                             output longint start_edge, output realtime write_end,
                             output realtime restart_write_end);
      start_edge = aligned_edge(earliest, case_phase);
      restart_write_end = 0.0;
      for (int attempt = 0; attempt < 4 * WINDOW; attempt++) begin
        if (enable_write_fits(start_edge + stop_cycle, write_end) &&
            (restart_cycle < 0 || enable_write_fits(start_edge + restart_cycle, restart_write_end)))
          return;
        start_edge = start_edge + WINDOW;
      end
      fail($sformatf("bench: no hclk edge fits the stop of case %s", case_label));
    endtask

    // Write ENABLE by a transfer whose data phase ends at write_end. The bus is idle, so a
    // transfer submitted just after a falling hclk edge ends 2.5 hclk periods later.
    static task write_enable_at(input bit enable, input realtime write_end);
      ahb_op_t op;
      while ($realtime < write_end - 2.5 * HCLK_PERIOD_NS - 0.001)
        @(hclk_fell);
      if (ahb_queue.size() != 0)
        fail("bench: AHB queue not empty at the ENABLE write");
      op = make_op(1'b1, ADDR_CTRL, (ctrl_model() & 32'hfffffffe) | 32'(enable), 3'd2, 1'b0);
      ahb_submit(op);
      ahb_wait(op.id);
      if (ahb_time_log[op.id % LOG_SIZE] < write_end - 0.001 || ahb_time_log[op.id % LOG_SIZE] > write_end + 0.001)
        fail($sformatf("bench: ENABLE write ended at %0.3f ns, planned %0.3f ns", ahb_time_log[op.id % LOG_SIZE],
                       write_end));
      enable_model = enable;
    endtask

    // Poll STREAM_ACTIVE from the stop write on. A read can return 0 only once the edge
    // before the stop edge has passed, which is what lets firmware count its wait before
    // a restart from that read.
    static task stop_seen(input longint stop_edge, output realtime seen_time);
      logic [31:0] status;
      for (int i = 0; i < POLL_LIMIT; i++) begin
        read_status(status);
        if (status[1] === 1'b0) begin
          seen_time = $realtime;
          if (seen_time < clk_edge_time(stop_edge - 1))
            fail($sformatf("STREAM_ACTIVE read 0 at %0.3f ns, before clk edge %0d of the stop", seen_time,
                           stop_edge - 1));
          return;
        end
      end
      fail("STREAM_ACTIVE still set after the stop");
    endtask

    // Request the apply of set 1 at frame, to be taken by the stop, so the marker never comes
    static task request_pending_apply(input longint start_edge);
      ahb_op_t op;
      logic [31:0] value;
      wait_edge(start_edge + case_apply_cycle - REQUEST_LEAD - 1);
      shift_model = case_shift[1];
      at_frame_model = 1'b1;
      op = make_op(1'b1, ADDR_CTRL, ctrl_model() | 32'h2, 3'd2, 1'b0);
      ahb_submit(op);
      ahb_wait(op.id);
      wait_hclk(4);
      read_status(value);
      if (value[0] !== 1'b1)
        fail("APPLY_PENDING not set while an apply waits for the stop");
      note("check APPLY_PENDING reads 1 while the apply waits for a marker");
    endtask

    // Stream a stop case and stop the stream at the edge after its last line, or a
    // restart case, stopped at its first stopped line and restarted after its last
    static task run_stop_case(input string name);
      longint start_edge;
      longint stop_edge;
      longint restart_edge;
      realtime write_end;
      realtime restart_write_end;
      realtime seen_time;
      real wait_cycles;
      logic [31:0] status;
      bit toggle_before;
      bit toggle_after;
      int empty;
      int stop_cycle;
      int restart_cycle;

      load_case(name);
      quiet_stream();
      apply_idle(case_taps[0], case_shift[0], {name, " set 0"});
      if (case_apply_mode != 0)
        write_taps(case_taps[1], tap_count);
      start_stream();
      if (case_apply_mode != 0)
        tap_set_bit(toggle_before);
      // Find the stopped lines of a restart case
      stop_cycle = 0;
      while (stop_cycle < case_cycles && !case_in[stop_cycle][18])
        stop_cycle++;
      restart_cycle = -1;
      if (stop_cycle < case_cycles) begin
        restart_cycle = stop_cycle;
        while (restart_cycle < case_cycles && case_in[restart_cycle][18])
          restart_cycle++;
        if (restart_cycle == case_cycles || case_apply_mode != 0)
          fail($sformatf("bench: restart case %s has no line after its stop, or an apply", name));
        for (int i = restart_cycle; i < case_cycles; i++)
          if (case_in[i][18])
            fail($sformatf("bench: restart case %s stops twice", name));
      end
      plan_stop(clk_edge + 16 + (case_apply_mode != 0 ? case_apply_cycle : 0), stop_cycle, restart_cycle,
                start_edge, write_end, restart_write_end);
      stop_edge = start_edge + stop_cycle;
      restart_edge = start_edge + restart_cycle;
      empty = 0;
      while (empty < stop_cycle && !case_in[stop_cycle - 1 - empty][16])
        empty++;
      queue_case(start_edge);
      note($sformatf("check stop of case %s: ENABLE cleared at %0.3f ns, first sample dropped at edge %0d, %0d empty cycles after the last sample",
                     name, write_end, stop_edge, empty));
      if (case_apply_mode != 0)
        request_pending_apply(start_edge);

      // Offer random samples in the stopped lines, none of which may be taken
      if (restart_cycle >= 0) begin
        for (int i = stop_cycle; i < restart_cycle; i++) begin
          offer_queue[i].valid = 1'b1;
          offer_queue[i].frame = random_next() & 1;
          offer_queue[i].data = random_next();
          offer_queue[i].known = 1'b0;
        end
        note($sformatf("check restart of case %s: ENABLE set at %0.3f ns, first sample taken at edge %0d, %0d cycles after the stop",
                       name, restart_write_end, restart_edge, restart_edge - stop_edge));
      end
      write_enable_at(1'b0, write_end);

      if (restart_cycle >= 0) begin
        wait_edge(stop_edge - 2);
        if (offer_queue.size() != case_cycles - stop_cycle)
          fail("bench: case lines out of step at the stop");
        stream_belief = STREAM_OFF;
        stop_seen(stop_edge, seen_time);
        wait_cycles = (restart_write_end - 2.0 * HCLK_PERIOD_NS - seen_time) / clk_period_ns;
        if (wait_cycles > restart_edge - stop_edge - 3)
          fail($sformatf("restart write starts %0.1f cycles after STREAM_ACTIVE read 0, more than the restart distance %0d less 3",
                         wait_cycles, restart_edge - stop_edge));
        note($sformatf("check STREAM_ACTIVE read 0 after the stop, %0.1f cycles before the restart write starts",
                       wait_cycles));
        write_enable_at(1'b1, restart_write_end);
        wait_edge(restart_edge - 2);
        stream_belief = STREAM_ON;
        finish_case();
        stop_stream();
        check_counters(name);
        return;
      end

      // Offer samples from the stop edge on, none of which may be taken
      wait_edge(stop_edge - 2);
      if (offer_queue.size() != 0)
        fail("bench: case lines left at the stop");
      stream_belief = STREAM_OFF;
      traffic_valid_percent = 100;
      traffic_frame_percent = 50;
      random_traffic = 1'b1;
      wait_clk(8);
      random_traffic = 1'b0;
      finish_case();
      read_status(status);
      if (status[1] !== 1'b0)
        fail("STREAM_ACTIVE still set after the stop");
      if (case_apply_mode != 0) begin
        poll_status(0, 1'b0, POLL_LIMIT, "apply taken by the stop");
        tap_set_bit(toggle_after);
        if (toggle_after === toggle_before)
          fail("STATUS.TAP_SET did not toggle when the stop took the pending apply");
        note($sformatf("check the stop took the pending apply, TAP_SET now %0d", toggle_after));
      end
      check_counters(name);
    endtask

    static task test_stop();
      run_stop_case("stop_0");
      run_stop_case("stop_1");
      run_stop_case("stop_63");
      run_stop_case("stop_64");
      run_stop_case("stop_65");
      run_stop_case("stop_127");
      run_stop_case("stop_128");
      run_stop_case("stop_129");
      run_stop_case("stop_front_62");
      run_stop_case("stop_front_63");
      run_stop_case("stop_apply");
      run_stop_case("restart_front_127");
      run_stop_case("restart_front_126");
      run_stop_case("restart_64");
      run_stop_case("restart_63");
      run_stop_case("restart_mid_77");
      run_stop_case("restart_mid_76");
    endtask

    // Run SYMBOL_COUNT past 16 bits. hresetn leaves the counters running, so
    // this run is already close.
    static task count_past_16_bits();
      longint total;
      quiet_stream();
      start_stream();
      total = 65600;
      note($sformatf("samples from %0d to %0d since rst_n", symbols_since_reset, total));
      traffic_valid_percent = 100;
      traffic_frame_percent = 1;
      random_traffic = 1'b1;
      while (symbols_since_reset < total)
        @(clk_fell);
      random_traffic = 1'b0;
      wait_drain("samples past 16 bits");
      stop_stream();
      check_counters("SYMBOL_COUNT past 16 bits");
    endtask

    static task test_reset(input int kind);
      int last_delay;
      load_sets();
      apply_idle(set_a, shift_a, "set A");
      mid_stream_reset(kind);

      // Dry run for the phase names, then one reset per point
      apply_with_reset(kind, 2, 0, 0.0, 0.0);
      for (int delay = 0; delay < 4; delay++)
        apply_with_reset(kind, 1, delay, handshake_low, handshake_idle);
      last_delay = $rtoi(handshake_idle / clk_period_ns) + 2;
      for (int delay = -8; delay <= last_delay; delay++) begin
        if (delay < -6 && delay != -8)
          continue;
        apply_with_reset(kind, 0, delay, handshake_low, handshake_idle);
      end

      // Counter copies across the reset, or the counters past 16 bits
      if (kind == RESET_AHB)
        count_past_16_bits();
      else
        copy_reset_sweep(kind);
    endtask

    static task test_reset_random();
      load_sets();
      apply_idle(set_a, shift_a, "set A from a random start");
      check_set_in_use(1'b0, "random start, set A");
      mid_stream_reset(RESET_BOTH);
    endtask

    static task test_first_cycle();
      logic [31:0] value;
      ahb_op_t op;
      logic [15:0] taps [0:31];
      load_case(case_a);
      apply_idle(case_taps[0], case_shift[0], "set A");
      check_taps("taps before the resets");

      // Write in the first cycle after hresetn, with a write offered during reset
      reset_probe = 1'b1;
      reset_probe_addr = tap_addr(2);
      reset_probe_data = {16'd0, ~tap_model[2]};
      start_reset(RESET_AHB, STREAM_OFF, clk_edge);
      note("a TAP[2] write is offered during hresetn, a TAP[1] write queued for the first cycle");
      op = make_op(1'b1, tap_addr(1), {16'd0, ~tap_model[1]}, 3'd2, 1'b0);
      ahb_submit(op);
      wait (!reset_pending);
      reset_probe = 1'b0;
      ahb_wait(op.id);
      if (ahb_accept_log[op.id % LOG_SIZE] != hreset_release_edge)
        fail($sformatf("bench: write accepted at hclk edge %0d, first cycle ends at %0d",
                       ahb_accept_log[op.id % LOG_SIZE], hreset_release_edge));
      tap_model[1] = ~tap_model[1];
      read_check(tap_addr(1), {16'd0, tap_model[1]}, 32'hffffffff,
                 "write in the first cycle after hresetn");
      read_check(tap_addr(2), {16'd0, tap_model[2]}, 32'hffffffff,
                 "write offered during hresetn is ignored");

      // Read in the first cycle after hresetn
      ahb_write(tap_addr(3), {16'd0, ~tap_model[3]});
      tap_model[3] = ~tap_model[3];
      start_reset(RESET_AHB, STREAM_OFF, clk_edge);
      note("reads of ID and TAP[3] queued for the first cycle after hresetn");
      op = make_op(1'b0, ADDR_ID, 32'd0, 3'd2, 1'b0);
      ahb_submit(op);
      ahb_read(tap_addr(3), value);
      if (ahb_accept_log[op.id % LOG_SIZE] != hreset_release_edge)
        fail("bench: read not in the first cycle after hresetn");
      if (ahb_rdata_log[op.id % LOG_SIZE] !== {ID_UPPER, 8'(tail_len)})
        fail($sformatf("read of ID in the first cycle after hresetn gave 0x%08h",
                       ahb_rdata_log[op.id % LOG_SIZE]));
      if (value !== {16'd0, tap_model[3]})
        fail($sformatf("read of TAP[3] in the second cycle after hresetn gave 0x%08h", value));
      note("check read of ID in the first cycle after hresetn, and of TAP[3] after it");

      // Restore the taps of set A
      taps = case_taps[0];
      write_taps(taps, tap_count);

      // A sample in the first cycle after rst_n is dropped, the one at e0+9 taken
      start_stream();
      traffic_valid_percent = 100;
      traffic_frame_percent = 10;
      random_traffic = 1'b1;
      wait_clk(300);
      pulse_reset(RESET_CLK, STREAM_ON);
      note($sformatf("check samples at edges %0d to %0d dropped and from edge %0d taken",
                     e0_edge, e0_edge + FIRST_TAKE - 1, e0_edge + FIRST_TAKE));
      wait_clk(400);
      random_traffic = 1'b0;
      wait_drain("first sample after rst_n");
      stop_stream();
      check_counters("counters after rst_n");

      // A fresh case right after rst_n, with the taps kept and dropped samples before it
      load_case(case_a);
      start_stream();
      random_traffic = 1'b1;
      wait_clk(100);
      pulse_reset(RESET_CLK, STREAM_ON);
      queue_case(e0_edge + (case_phase >= FIRST_TAKE ? case_phase : case_phase + WINDOW));
      wait_edge(e0_edge + FIRST_TAKE - 2);
      random_traffic = 1'b0;
      finish_case();
      stop_stream();
      check_counters(case_label);
    endtask

    static task test_ahb();
      logic [31:0] value;
      logic [31:0] mask;
      logic [11:0] addr;
      logic [15:0] taps [0:31];
      ahb_op_t op;
      ahb_op_t ops [$];
      int last_id;
      realtime done_time;
      bit toggle_before;
      bit toggle_after;

      load_case(case_a);

      // Fixed registers
      read_check(ADDR_ID, {ID_UPPER, 8'(tail_len)}, 32'hffffffff, "ID");
      for (int i = 0; i < 4; i++) begin
        ahb_read(ADDR_ID + 12'(i), value, 3'd0);
        if (value !== {ID_UPPER, 8'(tail_len)})
          fail($sformatf("byte read of ID at offset %0d gave 0x%08h", i, value));
      end
      ahb_read(ADDR_ID + 12'd2, value, 3'd1);
      if (value !== {ID_UPPER, 8'(tail_len)})
        fail($sformatf("halfword read of ID gave 0x%08h", value));
      note("check byte and halfword reads return the whole ID register");

      // Whole-word tap writes
      for (int n = 0; n < tap_count; n++)
        taps[n] = random_next();
      write_taps(taps, tap_count);
      check_taps("word writes of every TAP");

      // Byte and halfword writes change only their lanes
      for (int n = 0; n < 4; n++) begin
        for (int lane = 0; lane < 4; lane++) begin
          value = random_next();
          addr = tap_addr(n) + 12'(lane);
          ahb_write(addr, lane_data(addr, 3'd0, value), 3'd0);
          mask = lane_mask(addr, 3'd0) & 32'h0000ffff;
          tap_model[n] = (tap_model[n] & ~mask[15:0]) | (value[15:0] & mask[15:0]);
        end
        for (int half = 0; half < 2; half++) begin
          value = random_next();
          addr = tap_addr(n) + 12'(2 * half);
          ahb_write(addr, lane_data(addr, 3'd1, value), 3'd1);
          mask = lane_mask(addr, 3'd1) & 32'h0000ffff;
          tap_model[n] = (tap_model[n] & ~mask[15:0]) | (value[15:0] & mask[15:0]);
        end
      end
      check_taps("byte and halfword writes of TAP[0..3]");
      value = random_next();
      ahb_write(ADDR_CTRL, lane_data(ADDR_CTRL, 3'd0, {24'd0, value[7:3], 3'b000}), 3'd0);
      shift_model = value[7:4];
      at_frame_model = 1'b0;
      shift_known = 1'b1;
      for (int lane = 1; lane < 4; lane++)
        ahb_write(ADDR_CTRL + 12'(lane), random_next(), 3'd0);
      ahb_write(ADDR_CTRL + 12'd2, random_next(), 3'd1);
      read_check(ADDR_CTRL, ctrl_model(), 32'hffffffff, "byte writes of CTRL change byte 0 only");

      // Read-only registers ignore writes
      ahb_write(ADDR_ID, random_next());
      ahb_write(ADDR_STATUS, 32'hffffffff);
      ahb_write(ADDR_FRAME_COUNT, random_next());
      ahb_write(ADDR_SYMBOL_COUNT, random_next());
      read_check(ADDR_ID, {ID_UPPER, 8'(tail_len)}, 32'hffffffff, "ID after a write");
      read_check(ADDR_STATUS, 32'd0, 32'hfffffffb, "STATUS after a write");
      check_counters("counters after writes");

      // Unmapped addresses and hsize above 2 give ERROR and change nothing
      for (int i = 0; i < 10; i++) begin
        case (i)
          0: addr = 12'h014;
          1: addr = 12'h018;
          2: addr = 12'h020;
          3: addr = 12'h03c;
          4: addr = tap_addr(tap_count);
          5: addr = tap_addr(tap_count + 1);
          6: addr = 12'h0fc;
          7: addr = 12'h100;
          8: addr = 12'h844;
          default: addr = 12'hffc;
        endcase
        ahb_read(addr, value, 3'd2, 1'b1);
        ahb_write(addr, random_next(), 3'd2, 1'b1);
        ahb_write(addr + 12'd1, random_next(), 3'd0, 1'b1);
      end
      note("check unmapped addresses: reads and writes get the two-cycle ERROR with hrdata 0");
      for (int s = 3; s < 8; s++) begin
        ahb_read(ADDR_ID, value, 3'(s), 1'b1);
        ahb_read(tap_addr(0), value, 3'(s), 1'b1);
        ahb_write(ADDR_CTRL, ctrl_word(1'b1, 1'b0, 1'b1, ~shift_model), 3'(s), 1'b1);
        ahb_write(tap_addr(s), random_next(), 3'(s), 1'b1);
      end
      note("check hsize 3 to 7: ERROR on mapped registers");
      read_check(ADDR_CTRL, ctrl_model(), 32'hffffffff, "CTRL unchanged by ERROR transfers");
      check_taps("taps unchanged by ERROR transfers");

      // IDLE and BUSY with write data change nothing
      ops.delete();
      for (int i = 0; i < 8; i++) begin
        op = make_op(1'b1, i < 4 ? tap_addr(i) : ADDR_CTRL, random_next(), 3'(i % 3), 1'b0);
        op.trans = (i % 2) ? BUSY : IDLE;
        ops.push_back(op);
      end
      foreach (ops[i]) begin
        op = ops[i];
        ahb_submit(op);
        last_id = op.id;
      end
      ahb_wait(last_id);
      read_check(ADDR_CTRL, ctrl_model(), 32'hffffffff, "CTRL after IDLE and BUSY writes", 1'b1);
      check_taps("IDLE and BUSY transfers get OKAY and change nothing");

      // Bursts with BUSY, back-to-back write then read of one address
      ops.delete();
      for (int n = 0; n < 6; n++) begin
        op = make_op(1'b1, tap_addr(n), random_next(), 3'd2, 1'b0);
        op.trans = n == 0 ? NONSEQ : SEQ;
        tap_model[n] = op.wdata[15:0];
        ops.push_back(op);
        if (n == 2) begin
          op.trans = BUSY;
          op.addr = tap_addr(n + 1);
          ops.push_back(op);
        end
      end
      foreach (ops[i]) begin
        op = ops[i];
        ahb_submit(op);
        last_id = op.id;
      end
      ahb_wait(last_id);
      check_taps("incrementing burst with a BUSY cycle");
      for (int n = 0; n < 4; n++) begin
        ahb_op_t write_op;
        ahb_op_t read_op;
        write_op = make_op(1'b1, tap_addr(n), random_next(), 3'd2, 1'b0);
        read_op = make_op(1'b0, tap_addr(n), 32'd0, 3'd2, 1'b0);
        ahb_submit(write_op);
        ahb_submit(read_op);
        ahb_wait(read_op.id);
        tap_model[n] = write_op.wdata[15:0];
        if (ahb_rdata_log[read_op.id % LOG_SIZE] !== {16'd0, tap_model[n]})
          fail($sformatf("read right after a write of TAP[%0d] gave 0x%08h, expected 0x%08h", n,
                         ahb_rdata_log[read_op.id % LOG_SIZE], {16'd0, tap_model[n]}));
      end
      note("check a read right after a write of the same register sees the write");

      // A transfer held through an ERROR response
      ops.delete();
      ops.push_back(make_op(1'b0, 12'h020, 32'd0, 3'd2, 1'b1));
      ops.push_back(make_op(1'b0, tap_addr(0), 32'd0, 3'd2, 1'b0));
      ops.push_back(make_op(1'b1, 12'h030, random_next(), 3'd2, 1'b1));
      ops.push_back(make_op(1'b1, tap_addr(1), random_next(), 3'd2, 1'b0));
      ops.push_back(make_op(1'b0, tap_addr(1), 32'd0, 3'd2, 1'b0));
      foreach (ops[i]) begin
        op = ops[i];
        ahb_submit(op);
        ops[i].id = op.id;
      end
      ahb_wait(ops[4].id);
      tap_model[1] = ops[3].wdata[15:0];
      if (ahb_rdata_log[ops[1].id % LOG_SIZE] !== {16'd0, tap_model[0]} ||
          ahb_rdata_log[ops[4].id % LOG_SIZE] !== {16'd0, tap_model[1]})
        fail("transfers right after an ERROR response were not served");
      note("check transfers that follow an ERROR response back to back");

      // Wait states from another slave, with our address phase held
      for (int waits = 1; waits <= 4; waits++) begin
        ahb_op_t other_op;
        ahb_op_t write_op;
        ahb_op_t read_op;
        other_op = make_op(1'b1, tap_addr(0), random_next(), 3'd2, 1'b0);
        other_op.other = 1'b1;
        other_op.waits = waits;
        write_op = make_op(1'b1, tap_addr(waits), random_next(), 3'd2, 1'b0);
        read_op = make_op(1'b0, tap_addr(waits), 32'd0, 3'd2, 1'b0);
        ahb_submit(other_op);
        ahb_submit(write_op);
        other_op.waits = waits + 1;
        ahb_submit(other_op);
        ahb_submit(read_op);
        ahb_wait(read_op.id);
        tap_model[waits] = write_op.wdata[15:0];
        if (ahb_rdata_log[read_op.id % LOG_SIZE] !== {16'd0, tap_model[waits]})
          fail($sformatf("TAP[%0d] reads 0x%08h after transfers behind %0d wait states", waits,
                         ahb_rdata_log[read_op.id % LOG_SIZE], waits));
      end
      check_taps("transfers held behind another slave's wait states");

      // TAP writes give ERROR and CTRL writes change ENABLE only while an apply is pending
      taps = case_taps[0];
      apply_idle(taps, case_shift[0], "case set");
      write_taps(taps, tap_count);
      start_stream();
      tap_set_bit(toggle_before);
      traffic_valid_percent = 90;
      traffic_frame_percent = 0;
      random_traffic = 1'b1;
      write_ctrl(1'b1, 1'b1, 1'b1, case_shift[0], done_time);
      wait_hclk(4);
      poll_status(0, 1'b1, POLL_LIMIT, "APPLY_PENDING while an apply waits for a marker");
      for (int n = 0; n < tap_count; n += 5)
        ahb_write(tap_addr(n), {16'd0, ~tap_model[n]}, 3'd2, 1'b1);
      ahb_write(tap_addr(1) + 12'd1, 32'h0000ff00, 3'd0, 1'b1);
      check_taps("TAP writes while APPLY_PENDING give ERROR and keep the taps");
      ahb_write(ADDR_CTRL, ctrl_word(1'b1, 1'b0, 1'b0, ~case_shift[0]));
      read_check(ADDR_CTRL, ctrl_word(1'b1, 1'b1, 1'b1, case_shift[0]), 32'hffffffff,
                 "CTRL write with APPLY 0 while pending changes nothing but ENABLE");
      ahb_write(ADDR_CTRL, ctrl_word(1'b1, 1'b1, 1'b0, ~case_shift[0]));
      read_check(ADDR_CTRL, ctrl_word(1'b1, 1'b1, 1'b1, case_shift[0]), 32'hffffffff,
                 "CTRL write of APPLY 1 while pending is ignored");
      ahb_write(ADDR_CTRL, ctrl_word(1'b1, 1'b0, 1'b0, ~case_shift[0]), 3'd0);
      read_check(ADDR_CTRL, ctrl_word(1'b1, 1'b1, 1'b1, case_shift[0]), 32'hffffffff,
                 "byte write of CTRL while pending");
      read_status(value);
      if (value[0] !== 1'b1)
        fail("APPLY_PENDING cleared without a frame marker");

      // Clearing ENABLE stops the stream, so the apply is taken at once
      write_ctrl(1'b0, 1'b0, 1'b0, ~case_shift[0], done_time);
      at_frame_model = 1'b1;
      shift_model = case_shift[0];
      random_traffic = 1'b0;
      poll_status(0, 1'b0, POLL_LIMIT, "apply taken once ENABLE stopped the stream");
      read_check(ADDR_CTRL, ctrl_model(), 32'hffffffff, "CTRL after ENABLE cleared while pending");
      tap_set_bit(toggle_after);
      if (toggle_after === toggle_before)
        fail("STATUS.TAP_SET did not toggle when the stream stopped with an apply pending");
      note("check the pending apply was taken when the stream stopped");
      wait_drain("pending apply");
      stream_belief = STREAM_OFF;
      check_counters("counters with random traffic");

      // The taps taken then are the registers, so the case runs without a new apply
      check_set_in_use(1'b0, "taps taken while the stream stopped");
    endtask

    //--------------------------------------------------------------------------
    // Applies at the stream's edges, late write data and test mode
    //--------------------------------------------------------------------------

    // An apply taken with the stream off in the cycle that ENABLE arrives. The
    // set is taken at the third clk edge after the request rises at the
    // earliest, so no sample may be taken within 6 cycles after that edge.
    static task test_apply_start();
      ahb_op_t apply_op;
      ahb_op_t enable_op;
      realtime request_time;
      longint first_edge;
      longint earliest_take;
      bit toggle_before;
      bit toggle_after;
      int aligned;
      int attempts;
      logic [15:0] taps [0:31];

      load_case(case_a);
      taps = case_taps[0];
      quiet_stream();
      apply_idle(taps, case_shift[0], "set A");
      aligned = 0;
      attempts = 0;
      for (int attempt = 0; attempt < 16 && aligned < 3; attempt++) begin
        quiet_stream();
        tap_set_bit(toggle_before);
        wait_hclk(1 + attempt % 3);
        attempts++;

        // APPLY with the stream off, then ENABLE in the next transfer
        traffic_valid_percent = 100;
        traffic_frame_percent = 0;
        random_traffic = 1'b1;
        apply_op = make_op(1'b1, ADDR_CTRL, ctrl_word(1'b0, 1'b1, attempt % 2, case_shift[0]),
                           3'd2, 1'b0);
        enable_op = make_op(1'b1, ADDR_CTRL, ctrl_word(1'b1, 1'b0, 1'b0, ~case_shift[0]), 3'd2,
                            1'b0);
        ahb_submit(apply_op);
        ahb_submit(enable_op);
        ahb_wait(apply_op.id);
        request_time = ahb_time_log[apply_op.id % LOG_SIZE];
        first_edge = clk_edge + 1;
        while (clk_edge_time(first_edge) <= request_time + 0.001)
          first_edge++;
        earliest_take = first_edge + 2;
        start_hold_edge = earliest_take + 6;
        stream_belief = STREAM_UNSURE;
        enable_model = 1'b1;
        at_frame_model = attempt % 2;
        shift_model = case_shift[0];
        shift_known = 1'b1;

        // ENABLE reaches the clk side at the take where its edge comes late enough
        if (clk_edge_time(first_edge) - request_time > clk_period_ns / 2.0 + 0.5)
          aligned++;
        note($sformatf("apply requested with the stream off at %0.1f ns and ENABLE 20 ns later: no sample taken before edge %0d",
                       request_time, start_hold_edge));
        ahb_wait(enable_op.id);
        poll_status(1, 1'b1, POLL_LIMIT, "stream start after an apply with ENABLE");
        stream_belief = STREAM_ON;
        start_hold_edge = -1;
        poll_status(0, 1'b0, POLL_LIMIT, "apply taken at the stream start");
        tap_set_bit(toggle_after);
        if (toggle_after === toggle_before)
          fail("STATUS.TAP_SET did not toggle after an apply with the stream off");
        read_check(ADDR_CTRL, ctrl_model(), ctrl_mask(), "CTRL after the apply at the stream start", 1'b1);
        wait_clk(100);
      end
      if (aligned < 3)
        fail($sformatf("bench: only %0d of %0d attempts had ENABLE arrive at the earliest take", aligned,
                       attempts));
      note($sformatf("check apply at the stream start: %0d attempts, %0d with ENABLE at the earliest take",
                     attempts, aligned));
      quiet_stream();
      check_counters("apply at the stream start");
    endtask

    // ENABLE with an apply after a long stop: in one CTRL write, with APPLY in
    // the transfer before, or with ENABLE six hclk cycles after APPLY while its
    // request is still up. The set is copied at edge c, the third after the first
    // clk edge that follows the end of the APPLY write (one more with
    // +request_late, where a probe delays the request's synchronizer by an edge).
    // ENABLE is passed on at the end of its write, or three hclk cycles after the
    // end of an APPLY write less than three cycles before it. The first sample
    // taken is the one at the later of c + 8 and the third edge after the first
    // clk edge that follows the pass. Every sample offered before it must be
    // dropped, and the case must match bit for bit from that sample on.
    static function longint first_edge_after(input realtime moment);
      longint edge_index;
      edge_index = clk_edge;
      while (clk_edge_time(edge_index) <= moment)
        edge_index++;
      return edge_index;
    endfunction

    static function bit clear_of_clk(input realtime moment);
      longint edge_index;
      edge_index = first_edge_after(moment);
      return clk_edge_time(edge_index) - moment > 1.0 && moment - clk_edge_time(edge_index - 1) > 1.0;
    endfunction

    static task test_apply_enable();
      ahb_op_t apply_op;
      ahb_op_t enable_op;
      realtime write_end;
      realtime enable_end;
      realtime pass_time;
      longint start_edge;
      longint copy_edge;
      int mode;
      int enable_delay;
      bit at_frame;
      bit found;
      bit toggle_before;
      bit toggle_after;
      logic [15:0] old_taps [0:31];
      logic [3:0] old_shift;

      load_case(case_b);
      old_taps = case_taps[0];
      old_shift = case_shift[0];
      for (int attempt = 0; attempt < ENABLE_ATTEMPTS; attempt++) begin
        mode = attempt % 3;
        at_frame = (attempt / 3) % 2;
        enable_delay = mode == 0 ? 0 : (mode == 1 ? 1 : ENABLE_LATE_HCLK);

        // Old set in use, the case's set written but not applied, then a long stop
        load_case(case_a);
        quiet_stream();
        apply_idle(old_taps, old_shift, "old set");
        write_taps(case_taps[0], tap_count);
        tap_set_bit(toggle_before);
        wait_clk(LONG_STOP);

        // Place the writes on hclk edges clear of clk edges, so that the case's
        // first sample falls on its slot phase
        write_end = hclk_rise_after(clk_edge_time(clk_edge + 24));
        found = 1'b0;
        for (int step = 0; step < 8 * WINDOW && !found; step++) begin
          enable_end = write_end + enable_delay * HCLK_PERIOD_NS;
          pass_time = enable_delay < ENABLE_HOLD_HCLK ? write_end + ENABLE_HOLD_HCLK * HCLK_PERIOD_NS : enable_end;
          copy_edge = first_edge_after(write_end) + 3 + request_late;
          start_edge = copy_edge + START_AFTER_COPY;
          if (first_edge_after(pass_time) + START_AFTER_ENABLE > start_edge)
            start_edge = first_edge_after(pass_time) + START_AFTER_ENABLE;
          found = clear_of_clk(write_end) && (start_edge - e0_edge) % WINDOW == case_phase &&
                  (first_edge_after(pass_time) + START_AFTER_ENABLE < copy_edge + START_AFTER_COPY - 1 ||
                   clear_of_clk(pass_time));
          if (!found)
            write_end = write_end + HCLK_PERIOD_NS;
        end
        if (!found)
          fail("bench: no hclk edge fits the APPLY write");
        while ($realtime < write_end - 2.5 * HCLK_PERIOD_NS - 0.001)
          @(hclk_fell);
        if (ahb_queue.size() != 0)
          fail("bench: AHB queue not empty at the APPLY write");

        // Random samples up to the start, all to be dropped, then the case
        traffic_valid_percent = 100;
        traffic_frame_percent = 25;
        random_traffic = 1'b1;
        start_hold_edge = start_edge;
        stream_belief = STREAM_ON;
        queue_case(start_edge);
        if (mode == 0) begin
          apply_op = make_op(1'b1, ADDR_CTRL, ctrl_word(1'b1, 1'b1, at_frame, case_shift[0]), 3'd2, 1'b0);
          ahb_submit(apply_op);
        end else begin
          apply_op = make_op(1'b1, ADDR_CTRL, ctrl_word(1'b0, 1'b1, at_frame, case_shift[0]), 3'd2, 1'b0);
          enable_op = make_op(1'b1, ADDR_CTRL, ctrl_word(1'b1, 1'b0, ~at_frame, ~case_shift[0]), 3'd2,
                              1'b0);
          ahb_submit(apply_op);
          if (mode == 1)
            ahb_submit(enable_op);
        end
        ahb_wait(apply_op.id);
        if (ahb_time_log[apply_op.id % LOG_SIZE] < write_end - 0.001 ||
            ahb_time_log[apply_op.id % LOG_SIZE] > write_end + 0.001)
          fail($sformatf("bench: APPLY write ended at %0.3f ns, planned %0.3f ns",
                         ahb_time_log[apply_op.id % LOG_SIZE], write_end));
        if (mode == 2) begin
          while ($realtime < enable_end - 2.5 * HCLK_PERIOD_NS - 0.001)
            @(hclk_fell);
          ahb_submit(enable_op);
        end
        enable_model = 1'b1;
        at_frame_model = at_frame;
        shift_model = case_shift[0];
        shift_known = 1'b1;
        note($sformatf("%s with the stream stopped, APPLY ending at %0.3f ns: copy edge %0d, first sample at edge %0d",
                       mode == 0 ? "ENABLE and APPLY in one CTRL write" :
                       (mode == 1 ? "APPLY and then ENABLE in the next transfer" :
                        "APPLY and then ENABLE six hclk cycles later"),
                       write_end, copy_edge, start_edge));
        if (mode != 0) begin
          ahb_wait(enable_op.id);
          if (ahb_time_log[enable_op.id % LOG_SIZE] < enable_end - 0.001 ||
              ahb_time_log[enable_op.id % LOG_SIZE] > enable_end + 0.001)
            fail($sformatf("bench: ENABLE write ended at %0.3f ns, planned %0.3f ns",
                           ahb_time_log[enable_op.id % LOG_SIZE], enable_end));
        end
        wait_edge(start_edge - 2);
        random_traffic = 1'b0;
        finish_case();
        start_hold_edge = -1;

        // The apply completed and the registers kept what the writes set
        poll_status(0, 1'b0, POLL_LIMIT, "APPLY_PENDING after the start");
        tap_set_bit(toggle_after);
        if (toggle_after === toggle_before)
          fail("STATUS.TAP_SET did not toggle after the apply with ENABLE");
        read_check(ADDR_CTRL, ctrl_model(), ctrl_mask(), "CTRL after the apply with ENABLE", 1'b1);
        stop_stream();
        check_counters("apply with ENABLE");
      end
      note($sformatf("check apply with ENABLE: %0d starts, each with the new set from its first sample",
                     ENABLE_ATTEMPTS));
    endtask

    // rst_n alone at random points of the status copy handshake while samples
    // flow. Until the copies settle, a read may return a count from the copy
    // window before the reset or a count since it, and never a count from before
    // once one from after has been read.
    static task test_reset_copy();
      logic [31:0] value;
      longint before_low;
      longint before_high;
      bit cleared;
      int old_reads;
      int new_reads;

      load_case(case_a);
      quiet_stream();
      apply_idle(case_taps[0], case_shift[0], "set A");
      start_stream();
      traffic_valid_percent = 90;
      traffic_frame_percent = 5;
      random_traffic = 1'b1;
      old_reads = 0;
      new_reads = 0;
      for (int point = 0; point < COPY_RESETS; point++) begin
        wait_clk(COPY_RESET_GAP);
        before_low = symbols_low;
        wait_hclk(COPY_OLDEST_HCLK);
        wait_clk(COPY_OLDEST_CLK + random_below(24));
        before_high = symbols_high;
        pulse_reset(RESET_CLK, STREAM_ON);
        cleared = 1'b0;
        for (int i = 0; i < COPY_RESET_READS; i++) begin
          ahb_read(ADDR_SYMBOL_COUNT, value);
          if (value <= symbols_high && value < before_low) begin
            cleared = 1'b1;
            new_reads++;
          end else if (!cleared && value >= before_low && value <= before_high)
            old_reads++;
          else
            fail($sformatf("rst_n, point %0d: SYMBOL_COUNT reads %0d, neither a count since the reset (up to %0d) nor, before any such count, one from the window before it (%0d to %0d)",
                           point, value, symbols_high, before_low, before_high));
        end
      end
      note($sformatf("check SYMBOL_COUNT after %0d rst_n pulses in mid-stream: %0d reads of the copy from before, %0d of counts since",
                     COPY_RESETS, old_reads, new_reads));
      if (old_reads == 0 || new_reads == 0)
        fail("bench: the reads never saw both the copy from before a reset and a count after it");
      random_traffic = 1'b0;
      quiet_stream();
      check_counters("after rst_n pulses in mid-stream");
    endtask

    // The acknowledge waits until sample m + 3 is estimated with the new set,
    // however long the stream pauses after sample m + 2.
    static task test_apply_gap();
      offer_t offer;
      logic [31:0] value;
      realtime done_time;
      bit toggle_before;
      bit toggle_after;
      logic [15:0] taps [0:31];

      load_case(case_a);
      taps = case_taps[0];
      quiet_stream();
      apply_idle(taps, case_shift[0], "set A");
      write_taps(taps, tap_count);
      start_stream();
      tap_set_bit(toggle_before);
      traffic_valid_percent = 100;
      traffic_frame_percent = 0;
      random_traffic = 1'b1;
      write_ctrl(1'b1, 1'b1, 1'b1, case_shift[0], done_time);
      wait_hclk(8);
      poll_status(0, 1'b1, POLL_LIMIT, "APPLY_PENDING while the apply waits for a marker");

      // Marker sample m, then m + 1 and m + 2, then a pause
      random_traffic = 1'b0;
      offer.valid = 1'b1;
      offer.known = 1'b0;
      offer.expect_word = 13'd0;
      offer.pair_index = -1;
      for (int i = 0; i < 3; i++) begin
        offer.frame = i == 0;
        offer.data = random_next();
        offer_queue.push_back(offer);
      end
      offer_start_edge = clk_edge + 2;
      wait (offer_queue.size() == 0);
      for (int i = 0; i < 4; i++) begin
        wait_hclk(60);
        read_status(value);
        if (value[0] !== 1'b1)
          fail($sformatf("APPLY_PENDING cleared %0d hclk cycles into a pause after sample m + 2 of an apply",
                         60 * (i + 1)));
      end
      note("check APPLY_PENDING stays set while the stream pauses before sample m + 3");

      // Sample m + 3 completes the apply
      offer.frame = 1'b0;
      offer.data = random_next();
      offer_queue.push_back(offer);
      offer_start_edge = clk_edge + 2;
      wait (offer_queue.size() == 0);
      poll_status(0, 1'b0, POLL_LIMIT, "apply completed by sample m + 3");
      tap_set_bit(toggle_after);
      if (toggle_after === toggle_before)
        fail("STATUS.TAP_SET did not toggle after an apply at a marker");
      note("check the apply completed once sample m + 3 was taken");

      // Stop the stream after samples m and m + 1 of an apply, then stream the set
      write_taps(taps, tap_count);
      random_traffic = 1'b1;
      write_ctrl(1'b1, 1'b1, 1'b1, case_shift[0], done_time);
      wait_hclk(8);
      poll_status(0, 1'b1, POLL_LIMIT, "APPLY_PENDING before a stop inside the apply");
      random_traffic = 1'b0;
      for (int i = 0; i < 2; i++) begin
        offer.frame = i == 0;
        offer.data = random_next();
        offer_queue.push_back(offer);
      end
      offer_start_edge = clk_edge + 2;
      wait (offer_queue.size() == 0);
      stop_stream();
      poll_status(0, 1'b0, POLL_LIMIT, "apply completed by a stop after sample m + 1");
      note("check an apply taken at a marker completes when the stream stops after sample m + 1");
      check_set_in_use(1'b0, "set A after a stop inside an apply");
      check_counters("apply with a pause");
    endtask

    // Register writes whose data is valid only from a few ns after the
    // falling edge of their data phase
    static task test_late_wdata();
      logic [31:0] value;
      logic [31:0] mask;
      logic [11:0] addr;
      logic [15:0] taps [0:31];

      load_case(case_a);
      quiet_stream();
      late_wdata = 1'b1;
      note($sformatf("write data driven %0.1f ns after the falling edge of each data phase", LATE_WDATA_NS));
      for (int n = 0; n < tap_count; n++)
        taps[n] = random_next();
      write_taps(taps, tap_count);
      check_taps("word writes with late data");
      for (int n = 0; n < tap_count; n++) begin
        for (int lane = 0; lane < 2; lane++) begin
          value = random_next();
          addr = tap_addr(n) + 12'(lane);
          ahb_write(addr, lane_data(addr, 3'd0, value), 3'd0);
          mask = lane_mask(addr, 3'd0) & 32'h0000ffff;
          tap_model[n] = (tap_model[n] & ~mask[15:0]) | (value[15:0] & mask[15:0]);
        end
        value = random_next();
        ahb_write(tap_addr(n), lane_data(tap_addr(n), 3'd1, value), 3'd1);
        tap_model[n] = value[15:0];
      end
      check_taps("byte and halfword writes with late data");
      for (int i = 0; i < 4; i++) begin
        value = random_next();
        ahb_write(ADDR_CTRL, ctrl_word(1'b0, 1'b0, value[0], value[7:4]));
        at_frame_model = value[0];
        shift_model = value[7:4];
        shift_known = 1'b1;
        read_check(ADDR_CTRL, ctrl_model(), 32'hffffffff, "CTRL written with late data", 1'b1);
      end
      late_wdata = 1'b0;
      note("check CTRL written with late data");

      // The taps written last run the case once they are set A again
      taps = case_taps[0];
      apply_idle(taps, case_shift[0], "set A after late writes");
      check_set_in_use(1'b0, "set A written with late data");
    endtask

    // scan_mode holds both resets inactive, so a stream runs on through them
    static task test_scan_hold();
      logic [15:0] taps [0:31];

      load_case(case_a);
      taps = case_taps[0];
      quiet_stream();
      apply_idle(taps, case_shift[0], "set A");
      start_stream();
      traffic_valid_percent = 90;
      traffic_frame_percent = 5;
      random_traffic = 1'b1;
      wait_clk(100);
      scan_hold_request = 1'b1;
      wait (!scan_hold_request);
      wait_clk(300);
      random_traffic = 1'b0;
      wait_drain("resets under scan_mode");
      note("check every sample offered through the resets under scan_mode was taken and left");
      read_check(ADDR_CTRL, ctrl_model(), ctrl_mask(), "CTRL kept through resets under scan_mode");
      check_taps("tap registers kept through resets under scan_mode");
      stop_stream();
      check_counters("counters kept through resets under scan_mode");
      check_set_in_use(1'b0, "taps in use kept through resets under scan_mode");
    endtask

  endclass

  //--------------------------------------------------------------------------
  // Run control
  //--------------------------------------------------------------------------

  initial begin : main
    string text;
    int clk_period_ps;

    // Settings
    if ($value$plusargs("test=%s", text))
      test_name = text;
    if ($value$plusargs("cases=%s", text))
      case_dir = text;
    if ($value$plusargs("case_a=%s", text))
      case_a = text;
    if ($value$plusargs("case_b=%s", text))
      case_b = text;
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ (seed * 32'h9e3779b9);
    if ($value$plusargs("period_ns=%s", text))
      clk_period_ns = text.atoreal();
    trace_ahb = $test$plusargs("trace_ahb");
    request_late = $test$plusargs("request_late");
    if ($value$plusargs("watchdog_us=%s", text))
      watchdog_us = text.atoreal();
    clk_period_ps = $rtoi(clk_period_ns * 1000.0 + 0.5);
    clk_high_ns = (clk_period_ps / 2) / 1000.0;
    clk_low_ns = (clk_period_ps - clk_period_ps / 2) / 1000.0;
    clk_period_ns = clk_period_ps / 1000.0;
    hclk_phase_ns = 3.0 + ((seed * 7919) % 16000) / 1000.0;
    clk_next_change = clk_low_ns;
    hclk_next_change = hclk_phase_ns;
    void'(random_next());
    address_op = filler_op();
    address_op.sel = 1'b0;
    data_op = address_op;
    note($sformatf("test %s, seed %0d, clk %0.3f ns, hclk 20 ns from %0.3f ns, cases in %s",
                   test_name, seed, clk_period_ns, hclk_phase_ns, case_dir));
    configured = 1'b1;

    steps::power_on();

    // Run each test of a comma-separated list in turn
    text = "";
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i < test_name.len() && test_name[i] != ",") begin
        text = {text, test_name.substr(i, i)};
        continue;
      end
      note($sformatf("test %s", text));
      case (text)
        "workload": steps::test_workload();
        "gaps": steps::test_gaps();
        "copy_window": steps::test_copy_window();
        "apply": steps::test_apply();
        "gap_hazards": steps::test_gap_hazards();
        "cases": steps::test_cases();
        "first_cycle": steps::test_first_cycle();
        "ahb": steps::test_ahb();
        "reset_clk": steps::test_reset(RESET_CLK);
        "reset_ahb": steps::test_reset(RESET_AHB);
        "reset_both": steps::test_reset(RESET_BOTH);
        "reset_random": steps::test_reset_random();
        "apply_start": steps::test_apply_start();
        "apply_gap": steps::test_apply_gap();
        "apply_enable": steps::test_apply_enable();
        "reset_copy": steps::test_reset_copy();
        "late_wdata": steps::test_late_wdata();
        "scan_hold": steps::test_scan_hold();
        "stop": steps::test_stop();
        default: fail($sformatf("unknown test %s", text));
      endcase
      text = "";
    end

    if (latency_seen < 0)
      fail("no LLR pair was seen in this run");
    $display("FIGURE latency_cycles %0d", latency_seen);
    note($sformatf("%0d LLR pairs checked, every one at latency %0d", pairs_total, LATENCY));
    $display("BENCH PASS");
    $finish;
  end

  initial begin : watchdog
    wait (configured);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
  end

endmodule
