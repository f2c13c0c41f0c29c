--- a/tb/README.rst
+++ b/tb/README.rst
@@ -21,11 +21,21 @@
 The symbol driver offers one cycle per ``clk`` cycle, either from a case or as
 random traffic. Cycles with ``sym_valid`` low always carry random data and a
 random ``sym_frame``, which the design must ignore. For a case, the bench
-takes tap set 0 and ``SHIFT`` with the stream off, sets ``ENABLE``, waits for
-``STATUS.STREAM_ACTIVE``, and offers stream cycle 0 at edge *e0* + *s* with
-*s* mod 64 equal to the case's *P*. When the head asks for an apply of set 1,
-the set is written beforehand and ``CTRL.APPLY`` is written 44 cycles before
-cycle *X*, so the request is seen after cycle *X* - 48 and before cycle *X*.
+takes tap set 0 with its ``SHIFT`` and ``LLR_SM`` with the stream off, sets
+``ENABLE``, waits for ``STATUS.STREAM_ACTIVE``, and offers stream cycle 0 at
+edge *e0* + *s* with *s* mod 64 equal to the case's *P*. When the head asks
+for an apply of set 1 while the stream runs, the set is written beforehand and
+``CTRL.APPLY`` is written 44 cycles before cycle *X*, so the request is seen
+after cycle *X* - 48 and before cycle *X*. A ``CTRL`` write with ``SHIFT``,
+``LLR_SM`` and ``AT_FRAME`` inverted follows while the apply waits, and must
+change nothing. An apply with the stream stopped runs as the case folder's
+page describes.
+
+A case whose head has eight lines runs with ``LLR_SM`` = 0. Where a run
+streams a case with a set of the other format in use, the bench inverts bits
+4:1 of each negative LLR of the expected pair, which is all that differs
+between the formats. The ``format`` run first checks this recoding against the
+model's ``r2_high_snr_sm``.
 
 The bench records every sample that it expects the design to take. Each
 recorded sample must leave exactly 266 edges later with its own
@@ -46,9 +56,10 @@
 cycle. Every transfer to the design must get a zero-wait OKAY, or the
 two-cycle ERROR where the interface page asks for one. ``hreadyout`` must be
 high in every other cycle, and ``hrdata`` must be 0 outside a read data phase.
-Register reads are compared with a model of the registers, with ``SHIFT``
-masked until it is written. ``SYMBOL_COUNT`` and ``FRAME_COUNT`` are compared
-with the samples and frame markers that the bench counted since ``rst_n``.
+Register reads are compared with a model of the registers, with ``SHIFT`` and
+``LLR_SM`` masked until they are written. ``SYMBOL_COUNT`` and
+``FRAME_COUNT`` are compared with the samples and frame markers that the bench
+counted since ``rst_n``.
 
 The bench also logs, after every ``clk`` edge, the least and the greatest
 count of samples and of frame markers that the design can have taken by then.
@@ -105,35 +116,49 @@
        reach the LLRs of the window before, and the window after starts with
        samples that change the metric order before the traceback pass
        starts.
-   * - ``+test=first_cycle``
+   * - ``+test=first_cycle +llr_sm_a=1``
      - A write, then reads of ``ID`` and ``TAP[3]``, each in the first cycle
-       after ``hresetn`` rises. A write offered during ``hresetn`` is ignored.
-       Samples at edges *e0* to *e0* + 8 are dropped and the one at *e0* + 9
-       is taken. A case then starts right after ``rst_n``, with the tap set
-       kept through all three resets.
+       after ``hresetn`` rises, and ``CTRL`` with ``SHIFT`` and ``LLR_SM``
+       kept. A write offered during ``hresetn`` is ignored. Samples at edges
+       *e0* to *e0* + 8 are dropped and the one at *e0* + 9 is taken. A case
+       then starts right after ``rst_n`` in sign and magnitude, with the tap
+       set kept through all three resets.
    * - ``+test=ahb``
      - ``ID``, reset values, byte and halfword lanes, read-only registers,
        unmapped addresses, ``hsize`` 3 to 7, ``IDLE`` and ``BUSY``, bursts, a
        read right after a write, transfers right after an ERROR, and wait
-       states from another slave. With an apply pending, ``TAP`` writes must
-       give ERROR and keep the taps, and ``CTRL`` writes may change only
-       ``ENABLE``. Clearing ``ENABLE`` then stops the stream and the pending
-       apply is taken. The taps taken must stream the case bit for bit.
+       states from another slave. With an apply of ``LLR_SM`` = 1 pending,
+       ``TAP`` writes must give ERROR and keep the taps, and ``CTRL`` writes
+       with ``LLR_SM`` = 0 may change only ``ENABLE``. Clearing ``ENABLE``
+       then stops the stream and the pending apply is taken. The set taken
+       must stream the case bit for bit in sign and magnitude.
    * - ``+test=reset_clk``
      - ``rst_n`` alone. See `Reset runs`_.
    * - ``+test=reset_ahb``
      - ``hresetn`` alone, which must also stop the stream. See `Reset runs`_.
        Because ``hresetn`` leaves the counters running, the run ends by
        taking samples until ``SYMBOL_COUNT`` passes 16 bits (65600).
-   * - ``+test=reset_both``
+   * - ``+test=reset_both +llr_sm_a=1 +llr_sm_b=0``
      - Both resets together. See `Reset runs`_.
-   * - ``+test=reset_random +verilator+rand+reset+2 +verilator+seed+5``
+   * - ``+test=reset_random +verilator+rand+reset+2 +verilator+seed+5
+       +llr_sm_a=1``
      - The power-on reset from a random state of every register and memory,
        the reset values, a case bit for bit, and both resets in mid-stream.
    * - ``+test=stop``
      - The ``stop_`` cases, each from a fresh stream start and stopped at the
-       edge after its last line, then the ``restart_`` cases, each stopped and
-       started again at the edges its lines give. See `Stop runs`_.
+       edge after its last line, then ``r2_stop_0`` and ``r2_stop_63`` in sign
+       and magnitude, then the ``restart_`` cases, each stopped and started
+       again at the edges its lines give. See `Stop runs`_.
+   * - ``+test=format``
+     - The ``r2_`` cases, bit for bit. The format changes with the stream
+       stopped in both directions, each with ``AT_FRAME`` 0 and 1, and the
+       running cases change it in mid-stream at a frame marker and at once. ``LLR_SM`` written without an
+       apply must leave the format in use. Last, an apply of the other format
+       is made after the stop while about 110 pairs are still to leave. They
+       must switch once, to the new format from the time ``APPLY_PENDING``
+       clears, and either format is accepted between the request and then.
+       The run ends with the cases of ``+test=stop``, because sign-off takes
+       twelve runs at most.
 
 Edges of the stream and the bus
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
@@ -181,7 +206,9 @@
 without a new apply, so the tap set in use must have survived the reset.
 
 The run then applies set B (the taps of ``high_snr``) over set A (those of
-``saturation``) with ``AT_FRAME`` while random traffic flows. A frame marker
+``saturation``) with ``AT_FRAME`` while random traffic flows. The sets differ
+in ``LLR_SM`` too: set A has 0 and set B 1, or the other way round with
+``+llr_sm_a=1 +llr_sm_b=0``. A frame marker
 comes at a known edge *f*, and the reset is asserted at one point in each of
 these phases of the apply:
 
@@ -192,7 +219,7 @@
 
 After each reset the bench waits for ``APPLY_PENDING`` to clear, checks the
 registers and counters, and streams the case of the set that must be in use,
-without a new apply. That set follows from the interface page:
+in its format, without a new apply. That set follows from the interface page:
 
 .. list-table::
    :header-rows: 1
@@ -207,10 +234,20 @@
        act on the request during the synchronizer delay, and ``TAP_SET``
        tells which set to expect.
    * - Both
-     - A before the marker, B after it
+     - A up to the cycle of the take, B from the cycle after the copy edge
    * - All
      - ``TAP_SET`` must not toggle again after the handshake has settled
 
+After ``hresetn`` alone the bench then updates the taps to set A as firmware
+does, reading ``CTRL`` and writing it back with set A's ``SHIFT`` and
+``APPLY`` set. Set A's case must then come out in set B's format, because
+``LLR_SM`` has no reset and still holds the value written with set B's apply.
+
+Every reset is asserted at least 1 ns clear of each clock edge. A reset inside
+the setup and hold window of the copy edge, where the interface page lets
+each bit of the set keep its old value or take the new one, is therefore not
+simulated.
+
 Stop runs
 ~~~~~~~~~
 
@@ -287,6 +324,10 @@
        -DFUNCTIONAL -DUNIT_DELAY= -v $SC/primitives.v -v $SC/sky130_fd_sc_hd.v -v $SR
    build/tb/vl/Vtb +test=reset_ahb +period_ns=13.333
 
+Revision 2's bench is ``tb/rsse_tb.sv`` with ``eco/tb.patch`` applied. ``make
+r2-source`` writes it to ``build/rsse/r2/source/tb/``, and you build it in the
+same way with the files of ``eco/rsse_r2.json``.
+
 The team's simulator runs the same bench, see ``tools/README.rst``.
 
 Options
@@ -305,6 +346,8 @@
    * - ``+case_a=NAME``, ``+case_b=NAME``
      - Cases whose set 0 serves as set A and set B in the reset runs; both
        must have no apply
+   * - ``+llr_sm_a=N``, ``+llr_sm_b=N``
+     - ``LLR_SM`` of set A and set B in the reset runs (0 and 1 by default)
    * - ``+watchdog_us=N``
      - Simulated time after which a run ends with ``BENCH FAIL`` (4000 by
        default)
--- a/tb/rsse_tb.sv
+++ b/tb/rsse_tb.sv
@@ -38,7 +38,7 @@
   localparam logic [11:0] ADDR_FRAME_COUNT = 12'h00C;
   localparam logic [11:0] ADDR_SYMBOL_COUNT = 12'h010;
   localparam logic [11:0] ADDR_TAP = 12'h040;
-  localparam logic [23:0] ID_UPPER = 24'h525301;
+  localparam logic [23:0] ID_UPPER = 24'h525302;
 
   // AHB transfer types
   localparam logic [1:0] IDLE = 2'b00;
@@ -275,6 +275,7 @@
     bit known;
     logic [12:0] expect_word;
     int pair_index;
+    bit either_format;
   } sample_t;
 
   offer_t offer_queue[$];
@@ -313,6 +314,7 @@
   int pairs_checked = 0;
   longint pairs_total = 0;
   int latency_seen = -1;
+  bit format_switched = 1'b0;
 
   // Longest run of consecutive LLR pairs
   longint run_count = 0;
@@ -323,6 +325,18 @@
   realtime best_run_first = 0.0;
   realtime best_run_last = 0.0;
 
+  // For odd magnitudes the two formats differ only in bits 4:1 of a
+  // negative LLR, so either one gives the other by inverting those bits.
+  function automatic logic [12:0] other_format(input logic [12:0] word);
+    logic [12:0] result;
+    result = word;
+    if (word[5])
+      result[4:1] = ~word[4:1];
+    if (word[11])
+      result[10:7] = ~word[10:7];
+    return result;
+  endfunction
+
   function automatic string pair_text(input logic [12:0] word);
     return $sformatf("frame %0d I %0d Q %0d (0x%04h)", word[12], $signed(word[5:0]),
                      $signed(word[11:6]), word);
@@ -396,6 +410,7 @@
     sample.known = offer.known;
     sample.expect_word = offer.expect_word;
     sample.pair_index = offer.pair_index;
+    sample.either_format = 1'b0;
     in_flight.push_back(sample);
     symbols_high++;
     if (offer.frame)
@@ -449,10 +464,18 @@
         fail($sformatf("llr_frame %b at edge %0d, the sample taken at edge %0d had sym_frame %b",
                        llr_frame, edge_index, sample.edge_index, sample.frame));
       if (sample.known) begin
-        if ({llr_frame, llr_data} !== sample.expect_word)
+        // Around a format change that crosses from hclk, a pair may have
+        // either format, but never the old one after the new
+        if (sample.either_format && {llr_frame, llr_data} === other_format(sample.expect_word) &&
+            {llr_frame, llr_data} !== sample.expect_word)
+          format_switched = 1'b1;
+        else if ({llr_frame, llr_data} !== sample.expect_word)
           fail($sformatf("case %s pair %0d (sample taken at edge %0d, slot %0d, out at edge %0d): expected %s, got %s",
                          case_label, sample.pair_index, sample.edge_index, sample.edge_index - e0_edge, edge_index,
                          pair_text(sample.expect_word), pair_text({llr_frame, llr_data})));
+        else if (sample.either_format && format_switched && other_format(sample.expect_word) !== sample.expect_word)
+          fail($sformatf("case %s pair %0d out at edge %0d is in the old format after a pair in the new one",
+                         case_label, sample.pair_index, edge_index));
         pairs_checked++;
       end else if ($isunknown(llr_data) || llr_data[0] !== 1'b1 || llr_data[6] !== 1'b1)
         fail($sformatf("LLR pair %s at edge %0d is not a pair of odd nonzero LLRs",
@@ -520,7 +543,10 @@
   // Register model
   logic [15:0] tap_model [0:31];
   logic [3:0] shift_model = 4'd0;
+  bit llr_sm_model = 1'b0;
   bit shift_known = 1'b0;
+  int set_llr_sm = -1;
+  bit idle_at_frame = 1'b0;
   bit enable_model = 1'b0;
   bit at_frame_model = 1'b0;
   int tap_count = 0;
@@ -980,7 +1006,7 @@
     end
   end
 
-  logic [31:0] case_head [0:7];
+  logic [31:0] case_head [0:9];
   logic [31:0] case_tap_lines [0:63];
   logic [31:0] case_in [0:CASE_LINES-1];
   logic [31:0] case_out [0:CASE_LINES-1];
@@ -991,11 +1017,16 @@
   int case_pairs = 0;
   logic [15:0] case_taps [0:1][0:31];
   logic [3:0] case_shift [0:1];
+  bit case_llr_sm [0:1];
+  logic [12:0] recode_expected [0:CASE_LINES-1];
+  int recode_pairs = 0;
   int tail_len = -1;
   logic [15:0] set_a [0:31];
   logic [15:0] set_b [0:31];
   logic [3:0] shift_a = 4'd0;
   logic [3:0] shift_b = 4'd0;
+  bit llr_sm_a = 1'b0;
+  bit llr_sm_b = 1'b1;
   string case_a = "saturation";
   realtime handshake_low = 0.0;
   realtime handshake_idle = 0.0;
@@ -1115,23 +1146,23 @@
     endfunction
 
     static function logic [31:0] ctrl_word(input bit enable, input bit apply, input bit at_frame,
-                                              input logic [3:0] shift);
-      return {24'd0, shift, 1'b0, at_frame, apply, enable};
+                                              input logic [3:0] shift, input bit llr_sm);
+      return {24'd0, shift, llr_sm, at_frame, apply, enable};
     endfunction
 
     static function logic [31:0] ctrl_model();
-      return ctrl_word(enable_model, 1'b0, at_frame_model, shift_model);
+      return ctrl_word(enable_model, 1'b0, at_frame_model, shift_model, llr_sm_model);
     endfunction
 
     static function logic [31:0] ctrl_mask();
-      // APPLY follows the handshake and SHIFT has no reset
-      return shift_known ? 32'hfffffffd : 32'hffffff0d;
+      // APPLY follows the handshake, SHIFT and LLR_SM have no reset
+      return shift_known ? 32'hfffffffd : 32'hffffff05;
     endfunction
 
     static task write_ctrl(input bit enable, input bit apply, input bit at_frame,
-                              input logic [3:0] shift, output realtime done_time);
+                              input logic [3:0] shift, input bit llr_sm, output realtime done_time);
       ahb_op_t op;
-      op = make_op(1'b1, ADDR_CTRL, ctrl_word(enable, apply, at_frame, shift), 3'd2, 1'b0);
+      op = make_op(1'b1, ADDR_CTRL, ctrl_word(enable, apply, at_frame, shift, llr_sm), 3'd2, 1'b0);
       ahb_submit(op);
       ahb_wait(op.id);
       done_time = ahb_time_log[op.id % LOG_SIZE];
@@ -1140,6 +1171,7 @@
       enable_model = enable;
       at_frame_model = at_frame;
       shift_model = shift;
+      llr_sm_model = llr_sm;
       shift_known = 1'b1;
     endtask
 
@@ -1182,7 +1214,7 @@
 
     static task start_stream();
       realtime done_time;
-      write_ctrl(1'b1, 1'b0, at_frame_model, shift_model, done_time);
+      write_ctrl(1'b1, 1'b0, at_frame_model, shift_model, llr_sm_model, done_time);
       poll_status(1, 1'b1, POLL_LIMIT, "stream start after ENABLE");
       stream_belief = STREAM_ON;
       note("stream active");
@@ -1191,7 +1223,7 @@
     static task stop_stream();
       realtime done_time;
       random_traffic = 1'b0;
-      write_ctrl(1'b0, 1'b0, at_frame_model, shift_model, done_time);
+      write_ctrl(1'b0, 1'b0, at_frame_model, shift_model, llr_sm_model, done_time);
       poll_status(1, 1'b0, POLL_LIMIT, "stream stop after ENABLE cleared");
       wait_clk(STOP_CYCLES + 2);
       stream_belief = STREAM_OFF;
@@ -1224,7 +1256,7 @@
 
     // Take a tap set while the stream is off, when AT_FRAME must not matter
     static task apply_idle(input logic [15:0] taps [0:31], input logic [3:0] shift,
-                              input string what);
+                              input bit llr_sm, input string what, input int at_frame_given = -1);
       realtime done_time;
       bit toggle_before;
       bit toggle_after;
@@ -1232,18 +1264,21 @@
       if (enable_model)
         fail("bench: apply_idle with the stream enabled");
       write_taps(taps, tap_count);
-      write_ctrl(1'b0, 1'b0, at_frame_model, shift, done_time);
+      write_ctrl(1'b0, 1'b0, at_frame_model, shift, llr_sm, done_time);
       tap_set_bit(toggle_before);
-      at_frame = random_next() & 1;
-      write_ctrl(1'b0, 1'b1, at_frame, shift, done_time);
+      at_frame = at_frame_given < 0 ? idle_at_frame : at_frame_given[0];
+      idle_at_frame = !at_frame;
+      write_ctrl(1'b0, 1'b1, at_frame, shift, llr_sm, done_time);
       wait_hclk(4);
       poll_status(0, 1'b0, POLL_LIMIT, {what, ": APPLY_PENDING clears"});
       read_check(ADDR_CTRL, ctrl_model(), ctrl_mask() | 32'h2, {what, ": CTRL after the apply"}, 1'b1);
       tap_set_bit(toggle_after);
       if (toggle_after === toggle_before)
         fail($sformatf("%s: STATUS.TAP_SET did not toggle on an apply with the stream off", what));
-      note($sformatf("check %s: taken with the stream off (AT_FRAME %0d), TAP_SET now %0d", what,
-                     at_frame, toggle_after));
+      note($sformatf("check %s: taken with the stream off (AT_FRAME %0d, LLR_SM %0d%s), TAP_SET now %0d",
+                     what, at_frame, llr_sm, pick(set_llr_sm >= 0 && set_llr_sm != llr_sm, ", a format change", ""),
+                     toggle_after));
+      set_llr_sm = llr_sm;
     endtask
 
     //--------------------------------------------------------------------------
@@ -1269,7 +1304,7 @@
       require_file({prefix, ".in.hex"});
       require_file({prefix, ".out.hex"});
 
-      for (int i = 0; i < 8; i++)
+      for (int i = 0; i < 10; i++)
         case_head[i] = 32'hffffffff;
       for (int i = 0; i < 64; i++)
         case_tap_lines[i] = 32'hffffffff;
@@ -1294,8 +1329,18 @@
       case_apply_cycle = case_head[5];
       case_pairs = case_head[7];
       if (case_cycles > CASE_LINES || case_phase >= WINDOW || case_head[2] > 15 ||
-          case_head[3] > 15 || case_apply_mode > 2 || case_head[6] < 12 || case_head[6] > 22)
+          case_head[3] > 15 || case_apply_mode > 4 || case_head[6] < 12 || case_head[6] > 22)
         fail($sformatf("case %s: head out of range", name));
+
+      // Formats of both sets, two's complement in a head of eight lines
+      if (case_head[8] == 32'hffffffff && case_head[9] == 32'hffffffff)
+        case_llr_sm = '{1'b0, 1'b0};
+      else if (case_head[8] > 1 || case_head[9] > 1)
+        fail($sformatf("case %s: head lines 8 and 9 must both hold LLR_SM", name));
+      else
+        case_llr_sm = '{case_head[8][0], case_head[9][0]};
+      if (case_apply_mode > 2 && case_head[8] == 32'hffffffff)
+        fail($sformatf("case %s: an apply with the stream stopped needs a head of ten lines", name));
       if (tail_len < 0)
         tail_len = case_head[6] - 2;
       else if (tail_len != case_head[6] - 2)
@@ -1331,9 +1376,9 @@
       if (valid_lines != case_pairs || (case_pairs < CASE_LINES && case_out[case_pairs] != 32'hffffffff))
         fail($sformatf("case %s: %0d valid samples, head says %0d pairs", name, valid_lines,
                        case_pairs));
-      note($sformatf("case %s loaded: %0d cycles, %0d pairs, P %0d, %0d taps, SHIFT %0d/%0d, apply %0d at cycle %0d",
+      note($sformatf("case %s loaded: %0d cycles, %0d pairs, P %0d, %0d taps, SHIFT %0d/%0d, LLR_SM %0d/%0d, apply %0d at cycle %0d",
                      name, case_cycles, case_pairs, case_phase, tap_count, case_shift[0],
-                     case_shift[1], case_apply_mode, case_apply_cycle));
+                     case_shift[1], case_llr_sm[0], case_llr_sm[1], case_apply_mode, case_apply_cycle));
     endtask
 
     static function longint aligned_edge(input longint earliest, input int phase);
@@ -1344,30 +1389,48 @@
       return edge_index;
     endfunction
 
-    // Queue the loaded case from an edge whose slot matches its phase
-    static task queue_case(input longint start_edge);
+    static function string format_name(input bit llr_sm);
+      return llr_sm ? "sign and magnitude" : "two's complement";
+    endfunction
+
+    // Queue the loaded case, or its stream cycles from first on, from an edge
+    // whose slot matches, for a set in use with the given format
+    static task queue_case(input longint start_edge, input bit llr_sm, input int first = 0,
+                              input int last = -1);
       offer_t offer;
       int pair;
-      if ((start_edge - e0_edge) % WINDOW != case_phase)
+      bit recode;
+      if (last < 0)
+        last = case_cycles - 1;
+      if ((start_edge - e0_edge) % WINDOW != (case_phase + first) % WINDOW)
         fail("bench: case start not aligned to its slot phase");
       if (start_edge <= clk_edge + 1)
         fail("bench: case start edge already passed");
+      recode = llr_sm != case_llr_sm[first > 0];
+      if (recode && case_apply_mode != 0)
+        fail($sformatf("bench: case %s has an apply and cannot run in the other format", case_label));
       offer_start_edge = start_edge;
       pair = 0;
-      for (int i = 0; i < case_cycles; i++) begin
+      for (int i = 0; i < first; i++)
+        pair += case_in[i][16];
+      if (first == 0)
+        pairs_checked = 0;
+      for (int i = first; i <= last; i++) begin
         offer.valid = case_in[i][16];
         offer.frame = case_in[i][17];
         offer.data = case_in[i][15:0];
         offer.known = offer.valid;
         offer.expect_word = offer.valid ? case_out[pair][12:0] : 13'd0;
+        if (recode)
+          offer.expect_word = other_format(offer.expect_word);
         offer.pair_index = offer.valid ? pair : -1;
         if (offer.valid)
           pair++;
         offer_queue.push_back(offer);
       end
-      pairs_checked = 0;
-      note($sformatf("check case %s: %0d cycles from clk edge %0d (slot %0d), %0d pairs bit for bit at latency %0d",
-                     case_label, case_cycles, start_edge, start_edge - e0_edge, case_pairs, LATENCY));
+      note($sformatf("check case %s: cycles %0d to %0d from clk edge %0d (slot %0d), pairs bit for bit at latency %0d, %s%s",
+                     case_label, first, last, start_edge, start_edge - e0_edge, LATENCY,
+                     format_name(llr_sm), pick(recode, " (expected pairs recoded)", "")));
     endtask
 
     // Request the apply of set 1 so that the clk side sees it before cycle X
@@ -1381,13 +1444,13 @@
       if (clk_edge + 1 > request_edge)
         fail($sformatf("bench: apply request for case %s is late", case_label));
       wait_edge(request_edge - 1);
-      write_ctrl(1'b1, 1'b1, case_apply_mode == 1, case_shift[1], done_time);
+      write_ctrl(1'b1, 1'b1, case_apply_mode == 1, case_shift[1], case_llr_sm[1], done_time);
       deadline = clk_edge_time(start_edge + case_apply_cycle);
       if (done_time + (STOP_CYCLES + 1) * clk_period_ns > deadline)
         fail($sformatf("bench: apply request for case %s landed too late", case_label));
-      note($sformatf("apply of set 1 %s requested at stream cycle %0d, can be taken from cycle %0d",
+      note($sformatf("apply of set 1 %s requested at stream cycle %0d, can be taken from cycle %0d, LLR_SM %0d to %0d",
                      pick(case_apply_mode == 1, "at frame", "at once"), clk_edge + 1 - start_edge,
-                     case_apply_cycle));
+                     case_apply_cycle, case_llr_sm[0], case_llr_sm[1]));
 
       // The request is up until the clk side takes it, at cycle X or later
       wait_hclk(4);
@@ -1395,14 +1458,22 @@
       if (value[0] !== 1'b1)
         fail("APPLY_PENDING not set while an apply waits");
       ahb_read(ADDR_CTRL, value);
-      if (value[1] !== 1'b1)
-        fail("CTRL.APPLY does not read 1 while the request is up");
+      if (value !== ctrl_word(1'b1, 1'b1, case_apply_mode == 1, case_shift[1], case_llr_sm[1]))
+        fail($sformatf("CTRL reads 0x%08h while the request is up, expected APPLY 1 and the fields written",
+                       value));
       note("check APPLY_PENDING and CTRL.APPLY read 1 while the apply waits");
+
+      // A CTRL write while the apply waits changes ENABLE alone, so the set
+      // taken keeps the SHIFT and LLR_SM written with the request
+      ahb_write(ADDR_CTRL, ctrl_word(1'b1, 1'b0, case_apply_mode != 1, ~case_shift[1], !case_llr_sm[1]));
+      read_check(ADDR_CTRL, ctrl_word(1'b1, 1'b1, case_apply_mode == 1, case_shift[1], case_llr_sm[1]),
+                 32'hffffffff, "CTRL write while the apply waits changes nothing but ENABLE");
       poll_status(0, 1'b0, case_cycles + POLL_LIMIT, "apply while streaming");
       tap_set_bit(toggle_after);
       if (toggle_after === toggle_before)
         fail("STATUS.TAP_SET did not toggle after an apply while streaming");
       note($sformatf("check apply of case %s completed, TAP_SET now %0d", case_label, toggle_after));
+      set_llr_sm = case_llr_sm[1];
     endtask
 
     static task finish_case();
@@ -1412,19 +1483,44 @@
       note($sformatf("check case %s: %0d pairs matched bit for bit", case_label, pairs_checked));
     endtask
 
-    // Stream a case from a fresh stream start, with its own taps
-    static task run_case(input string name);
+    // Two streams of the loaded case, with set 1 taken between them once the
+    // first has drained
+    static task run_stopped_apply(input bit llr_sm);
+      start_stream();
+      queue_case(aligned_edge(clk_edge + 16, case_phase), llr_sm, 0, case_apply_cycle - 1);
+      wait_drain(case_label);
+      stop_stream();
+      wait_clk(LATENCY);
+      apply_idle(case_taps[1], case_shift[1], case_llr_sm[1], {case_label, " set 1"},
+                 case_apply_mode == 3);
+      start_stream();
+      queue_case(aligned_edge(clk_edge + 16, (case_phase + case_apply_cycle) % WINDOW),
+                 case_llr_sm[1], case_apply_cycle);
+      finish_case();
+      stop_stream();
+      check_counters(case_label);
+    endtask
+
+    // Stream a case from a fresh stream start, with its own taps and format
+    // unless one is given
+    static task run_case(input string name, input int llr_sm = -1);
       bit toggle_before;
+      bit format;
       load_case(name);
+      format = llr_sm < 0 ? case_llr_sm[0] : llr_sm[0];
       quiet_stream();
-      apply_idle(case_taps[0], case_shift[0], {name, " set 0"});
+      apply_idle(case_taps[0], case_shift[0], format, {name, " set 0"});
+      if (case_apply_mode > 2) begin
+        run_stopped_apply(format);
+        return;
+      end
       if (case_apply_mode != 0)
         write_taps(case_taps[1], tap_count);
       start_stream();
       if (case_apply_mode != 0)
         tap_set_bit(toggle_before);
       queue_case(aligned_edge(clk_edge + 16 + (case_apply_mode != 0 && case_apply_cycle < 64 ?
-                                               64 - case_apply_cycle : 0), case_phase));
+                                               64 - case_apply_cycle : 0), case_phase), format);
       if (case_apply_mode != 0)
         request_case_apply(offer_start_edge, toggle_before);
       finish_case();
@@ -1440,7 +1536,7 @@
       note("power-on: rst_n and hresetn together at their minimum length, from the start state");
       wait (!reset_pending);
       wait_hclk(4);
-      read_check(ADDR_CTRL, 32'd0, 32'hffffff0f, "CTRL after reset");
+      read_check(ADDR_CTRL, 32'd0, 32'hffffff07, "CTRL after reset");
       read_check(ADDR_STATUS, 32'd0, 32'hfffffffb, "STATUS after reset");
       check_counters("counters after reset");
     endtask
@@ -1520,7 +1616,7 @@
       load_case(case_a);
       taps = case_taps[0];
       quiet_stream();
-      apply_idle(taps, case_shift[0], "set A");
+      apply_idle(taps, case_shift[0], llr_sm_a, "set A");
       start_stream();
       traffic_valid_percent = 100;
       traffic_frame_percent = 20;
@@ -1565,6 +1661,113 @@
       run_case("gap_before");
     endtask
 
+    // LLR_SM written without an apply leaves the set in use alone, and the
+    // next apply takes it
+    static task format_without_apply(input string name);
+      realtime done_time;
+      bit format;
+      run_case(name);
+      if (case_apply_mode != 0)
+        fail($sformatf("bench: case %s has an apply", name));
+      format = set_llr_sm[0];
+      write_ctrl(1'b0, 1'b0, at_frame_model, shift_model, !format, done_time);
+      read_check(ADDR_CTRL, ctrl_model(), 32'hffffffff, "LLR_SM written without an apply");
+      note($sformatf("check case %s again: LLR_SM %0d written, no apply, so the format stays %s",
+                     name, !format, format_name(format)));
+      start_stream();
+      queue_case(aligned_edge(clk_edge + 16, case_phase), format);
+      finish_case();
+      stop_stream();
+      apply_idle(case_taps[0], case_shift[0], !format, {name, " set 0 in the other format"});
+      start_stream();
+      queue_case(aligned_edge(clk_edge + 16, case_phase), !format);
+      finish_case();
+      stop_stream();
+    endtask
+
+    // The bench recodes two's complement cases where a set in use has the
+    // other format. Check that recoding against the model's own case.
+    static task check_recoding(input string name, input string name_sm);
+      load_case(name);
+      for (int i = 0; i < case_pairs; i++)
+        recode_expected[i] = other_format(case_out[i][12:0]);
+      recode_pairs = case_pairs;
+      load_case(name_sm);
+      if (case_pairs != recode_pairs || case_llr_sm[0] != 1'b1 || case_apply_mode != 0)
+        fail($sformatf("bench: case %s is not case %s in sign and magnitude", name_sm, name));
+      for (int i = 0; i < case_pairs; i++)
+        if (case_out[i][12:0] !== recode_expected[i])
+          fail($sformatf("pair %0d of case %s recoded to sign and magnitude is %s, case %s has %s",
+                         i, name, pair_text(recode_expected[i]), name_sm, pair_text(case_out[i][12:0])));
+      note($sformatf("check %0d pairs of case %s recoded to sign and magnitude equal case %s",
+                     case_pairs, name, name_sm));
+    endtask
+
+    // Expect the other format for pairs that leave from an edge on, or allow
+    // either while the copy edge is not yet known
+    static task mark_leaving(input longint from_edge, input bit switched, output int count);
+      count = 0;
+      for (int i = 0; i < in_flight.size(); i++)
+        if (in_flight[i].known && in_flight[i].edge_index + LATENCY >= from_edge) begin
+          if (switched) begin
+            in_flight[i].expect_word = other_format(in_flight[i].expect_word);
+            in_flight[i].either_format = 1'b0;
+          end else
+            in_flight[i].either_format = 1'b1;
+          count++;
+        end
+    endtask
+
+    // A format change applied after the stop but before the last pair has
+    // left switches the pairs still leaving, from the edge after the copy edge
+    static task format_while_draining(input string name);
+      realtime done_time;
+      int window_pairs;
+      int switched_pairs;
+      bit format;
+      load_case(name);
+      if (case_apply_mode != 0)
+        fail($sformatf("bench: case %s has an apply", name));
+      format = !set_llr_sm[0];
+      quiet_stream();
+      apply_idle(case_taps[0], case_shift[0], format, {name, " set 0"}, 0);
+      start_stream();
+      queue_case(aligned_edge(clk_edge + 16, case_phase), format);
+      // Stop two windows after the last sample. A stop sooner can change the
+      // last pairs against the case, which goes on with empty slots.
+      wait (offer_queue.size() == 0);
+      wait_clk(2 * WINDOW);
+      stop_stream();
+
+      // Pairs from the request on may have either format until APPLY_PENDING
+      // clears, by when the copy edge has passed
+      format_switched = 1'b0;
+      write_ctrl(1'b0, 1'b1, 1'b1, case_shift[0], !format, done_time);
+      mark_leaving(clk_edge + 1, 1'b0, window_pairs);
+      poll_status(0, 1'b0, POLL_LIMIT, "apply while the last pairs leave");
+      mark_leaving(clk_edge + 2, 1'b1, switched_pairs);
+      if (switched_pairs == 0)
+        fail("bench: every pair left before the apply completed");
+      note($sformatf("check %s: apply of LLR_SM %0d with %0d pairs still to leave, of which the last %0d must be in %s",
+                     name, !format, window_pairs, switched_pairs, format_name(!format)));
+      finish_case();
+      set_llr_sm = !format;
+      note($sformatf("check the format switched once while the stream drained%s",
+                     pick(format_switched, ", seen before the apply completed", "")));
+    endtask
+
+    static task test_format();
+      check_recoding("high_snr", "r2_high_snr_sm");
+      run_case("r2_sign_magnitude");
+      run_case("r2_frame_running");
+      run_case("r2_once_running");
+      run_case("r2_frame_stopped");
+      run_case("r2_once_stopped");
+      format_without_apply("r2_high_snr_sm");
+      format_while_draining("r2_sign_magnitude");
+      test_stop();
+    endtask
+
     static task load_sets();
       load_case(case_b);
       if (case_apply_mode != 0)
@@ -1579,13 +1782,13 @@
     endtask
 
     // Check the set in use by streaming its case without a new apply
-    static task check_set_in_use(input bit use_b, input string what);
+    static task check_set_in_use(input bit use_b, input bit llr_sm, input string what);
       load_case(use_b ? case_b : case_a);
       quiet_stream();
-      note($sformatf("check %s: set %s in use, streamed with case %s without a new apply", what,
-                     pick(use_b, "B", "A"), case_label));
+      note($sformatf("check %s: set %s in use with LLR_SM %0d, streamed with case %s without a new apply",
+                     what, pick(use_b, "B", "A"), llr_sm, case_label));
       start_stream();
-      queue_case(aligned_edge(clk_edge + 16, case_phase));
+      queue_case(aligned_edge(clk_edge + 16, case_phase), llr_sm);
       finish_case();
       stop_stream();
       check_counters(what);
@@ -1595,10 +1798,10 @@
       string what;
       logic [31:0] value;
       what = reset_name(kind);
-      run_case(case_a);
+      run_case(case_a, llr_sm_a);
       quiet_stream();
       start_stream();
-      queue_case(aligned_edge(clk_edge + 16, case_phase));
+      queue_case(aligned_edge(clk_edge + 16, case_phase), llr_sm_a);
       wait_edge(offer_start_edge + case_cycles / 2);
       note($sformatf("%s in mid-stream, %0d pairs in flight", what, in_flight.size()));
       pulse_reset(kind, kind == RESET_CLK ? STREAM_ON : STREAM_OFF);
@@ -1616,7 +1819,7 @@
       end
       check_counters({"counters after ", what});
       check_taps({"tap registers kept through ", what});
-      check_set_in_use(1'b0, {"taps in use kept through ", what});
+      check_set_in_use(1'b0, llr_sm_a, {"taps in use kept through ", what});
     endtask
 
     // Apply of set B at a frame marker, with a reset at a chosen time
@@ -1640,7 +1843,7 @@
       traffic_frame_percent = 0;
       frame_edge = -1;
       random_traffic = 1'b1;
-      write_ctrl(1'b1, 1'b1, 1'b1, shift_b, done_time);
+      write_ctrl(1'b1, 1'b1, 1'b1, shift_b, llr_sm_b, done_time);
 
       // Reset while the request crosses
       if (mode == 1) begin
@@ -1721,14 +1924,22 @@
       read_check(ADDR_CTRL, ctrl_model(), 32'hffffffff, {"CTRL after ", what}, 1'b1);
       check_taps({"tap registers after ", what});
       check_counters({"counters after ", what});
-      check_set_in_use(use_b, {what, ", ", phase});
+      check_set_in_use(use_b, use_b ? llr_sm_b : llr_sm_a, {what, ", ", phase});
       tap_set_bit(toggle_before);
       if (toggle_before !== toggle_after)
         fail($sformatf("%s (%s): TAP_SET toggled again after the apply settled", what, phase));
 
+      // After hresetn alone, a tap update that reads CTRL and writes it back
+      // must keep the format that firmware wrote last
+      if (kind == RESET_AHB && mode != 2) begin
+        ahb_read(ADDR_CTRL, value);
+        apply_idle(set_a, shift_a, value[3], "set A by a read-modify-write of CTRL");
+        check_set_in_use(1'b0, llr_sm_b, {"format kept through ", what, ", ", phase});
+      end
+
       // Back to set A for the next point
-      if (use_b)
-        apply_idle(set_a, shift_a, "set A again");
+      if (use_b || (kind == RESET_AHB && mode != 2))
+        apply_idle(set_a, shift_a, llr_sm_a, "set A again");
     endtask
 
     // Reset with the counters at rest and read their copies. The clk side of
@@ -1936,7 +2147,7 @@
 
       load_case(name);
       quiet_stream();
-      apply_idle(case_taps[0], case_shift[0], {name, " set 0"});
+      apply_idle(case_taps[0], case_shift[0], case_llr_sm[0], {name, " set 0"});
       if (case_apply_mode != 0)
         write_taps(case_taps[1], tap_count);
       start_stream();
@@ -1964,7 +2175,7 @@
       empty = 0;
       while (empty < stop_cycle && !case_in[stop_cycle - 1 - empty][16])
         empty++;
-      queue_case(start_edge);
+      queue_case(start_edge, case_llr_sm[0]);
       note($sformatf("check stop of case %s: ENABLE cleared at %0.3f ns, first sample dropped at edge %0d, %0d empty cycles after the last sample",
                      name, write_end, stop_edge, empty));
       if (case_apply_mode != 0)
@@ -2040,6 +2251,8 @@
       run_stop_case("stop_front_62");
       run_stop_case("stop_front_63");
       run_stop_case("stop_apply");
+      run_stop_case("r2_stop_0");
+      run_stop_case("r2_stop_63");
       run_stop_case("restart_front_127");
       run_stop_case("restart_front_126");
       run_stop_case("restart_64");
@@ -2070,7 +2283,7 @@
     static task test_reset(input int kind);
       int last_delay;
       load_sets();
-      apply_idle(set_a, shift_a, "set A");
+      apply_idle(set_a, shift_a, llr_sm_a, "set A");
       mid_stream_reset(kind);
 
       // Dry run for the phase names, then one reset per point
@@ -2093,8 +2306,8 @@
 
     static task test_reset_random();
       load_sets();
-      apply_idle(set_a, shift_a, "set A from a random start");
-      check_set_in_use(1'b0, "random start, set A");
+      apply_idle(set_a, shift_a, llr_sm_a, "set A from a random start");
+      check_set_in_use(1'b0, llr_sm_a, "random start, set A");
       mid_stream_reset(RESET_BOTH);
     endtask
 
@@ -2103,7 +2316,7 @@
       ahb_op_t op;
       logic [15:0] taps [0:31];
       load_case(case_a);
-      apply_idle(case_taps[0], case_shift[0], "set A");
+      apply_idle(case_taps[0], case_shift[0], llr_sm_a, "set A");
       check_taps("taps before the resets");
 
       // Write in the first cycle after hresetn, with a write offered during reset
@@ -2142,6 +2355,7 @@
       if (value !== {16'd0, tap_model[3]})
         fail($sformatf("read of TAP[3] in the second cycle after hresetn gave 0x%08h", value));
       note("check read of ID in the first cycle after hresetn, and of TAP[3] after it");
+      read_check(ADDR_CTRL, ctrl_model(), 32'hffffffff, "CTRL after hresetn keeps SHIFT and LLR_SM");
 
       // Restore the taps of set A
       taps = case_taps[0];
@@ -2168,7 +2382,7 @@
       random_traffic = 1'b1;
       wait_clk(100);
       pulse_reset(RESET_CLK, STREAM_ON);
-      queue_case(e0_edge + (case_phase >= FIRST_TAKE ? case_phase : case_phase + WINDOW));
+      queue_case(e0_edge + (case_phase >= FIRST_TAKE ? case_phase : case_phase + WINDOW), llr_sm_a);
       wait_edge(e0_edge + FIRST_TAKE - 2);
       random_traffic = 1'b0;
       finish_case();
@@ -2229,6 +2443,7 @@
       value = random_next();
       ahb_write(ADDR_CTRL, lane_data(ADDR_CTRL, 3'd0, {24'd0, value[7:3], 3'b000}), 3'd0);
       shift_model = value[7:4];
+      llr_sm_model = value[3];
       at_frame_model = 1'b0;
       shift_known = 1'b1;
       for (int lane = 1; lane < 4; lane++)
@@ -2267,7 +2482,7 @@
       for (int s = 3; s < 8; s++) begin
         ahb_read(ADDR_ID, value, 3'(s), 1'b1);
         ahb_read(tap_addr(0), value, 3'(s), 1'b1);
-        ahb_write(ADDR_CTRL, ctrl_word(1'b1, 1'b0, 1'b1, ~shift_model), 3'(s), 1'b1);
+        ahb_write(ADDR_CTRL, ctrl_word(1'b1, 1'b0, 1'b1, ~shift_model, !llr_sm_model), 3'(s), 1'b1);
         ahb_write(tap_addr(s), random_next(), 3'(s), 1'b1);
       end
       note("check hsize 3 to 7: ERROR on mapped registers");
@@ -2367,39 +2582,41 @@
       end
       check_taps("transfers held behind another slave's wait states");
 
-      // TAP writes give ERROR and CTRL writes change ENABLE only while an apply is pending
+      // TAP writes give ERROR and CTRL writes change ENABLE only while an apply is pending.
+      // The pending apply turns sign and magnitude on, and the ignored writes turn it off.
       taps = case_taps[0];
-      apply_idle(taps, case_shift[0], "case set");
+      apply_idle(taps, case_shift[0], 1'b0, "case set");
       write_taps(taps, tap_count);
       start_stream();
       tap_set_bit(toggle_before);
       traffic_valid_percent = 90;
       traffic_frame_percent = 0;
       random_traffic = 1'b1;
-      write_ctrl(1'b1, 1'b1, 1'b1, case_shift[0], done_time);
+      write_ctrl(1'b1, 1'b1, 1'b1, case_shift[0], 1'b1, done_time);
       wait_hclk(4);
       poll_status(0, 1'b1, POLL_LIMIT, "APPLY_PENDING while an apply waits for a marker");
       for (int n = 0; n < tap_count; n += 5)
         ahb_write(tap_addr(n), {16'd0, ~tap_model[n]}, 3'd2, 1'b1);
       ahb_write(tap_addr(1) + 12'd1, 32'h0000ff00, 3'd0, 1'b1);
       check_taps("TAP writes while APPLY_PENDING give ERROR and keep the taps");
-      ahb_write(ADDR_CTRL, ctrl_word(1'b1, 1'b0, 1'b0, ~case_shift[0]));
-      read_check(ADDR_CTRL, ctrl_word(1'b1, 1'b1, 1'b1, case_shift[0]), 32'hffffffff,
+      ahb_write(ADDR_CTRL, ctrl_word(1'b1, 1'b0, 1'b0, ~case_shift[0], 1'b0));
+      read_check(ADDR_CTRL, ctrl_word(1'b1, 1'b1, 1'b1, case_shift[0], 1'b1), 32'hffffffff,
                  "CTRL write with APPLY 0 while pending changes nothing but ENABLE");
-      ahb_write(ADDR_CTRL, ctrl_word(1'b1, 1'b1, 1'b0, ~case_shift[0]));
-      read_check(ADDR_CTRL, ctrl_word(1'b1, 1'b1, 1'b1, case_shift[0]), 32'hffffffff,
+      ahb_write(ADDR_CTRL, ctrl_word(1'b1, 1'b1, 1'b0, ~case_shift[0], 1'b0));
+      read_check(ADDR_CTRL, ctrl_word(1'b1, 1'b1, 1'b1, case_shift[0], 1'b1), 32'hffffffff,
                  "CTRL write of APPLY 1 while pending is ignored");
-      ahb_write(ADDR_CTRL, ctrl_word(1'b1, 1'b0, 1'b0, ~case_shift[0]), 3'd0);
-      read_check(ADDR_CTRL, ctrl_word(1'b1, 1'b1, 1'b1, case_shift[0]), 32'hffffffff,
+      ahb_write(ADDR_CTRL, ctrl_word(1'b1, 1'b0, 1'b0, ~case_shift[0], 1'b0), 3'd0);
+      read_check(ADDR_CTRL, ctrl_word(1'b1, 1'b1, 1'b1, case_shift[0], 1'b1), 32'hffffffff,
                  "byte write of CTRL while pending");
       read_status(value);
       if (value[0] !== 1'b1)
         fail("APPLY_PENDING cleared without a frame marker");
 
       // Clearing ENABLE stops the stream, so the apply is taken at once
-      write_ctrl(1'b0, 1'b0, 1'b0, ~case_shift[0], done_time);
+      write_ctrl(1'b0, 1'b0, 1'b0, ~case_shift[0], 1'b0, done_time);
       at_frame_model = 1'b1;
       shift_model = case_shift[0];
+      llr_sm_model = 1'b1;
       random_traffic = 1'b0;
       poll_status(0, 1'b0, POLL_LIMIT, "apply taken once ENABLE stopped the stream");
       read_check(ADDR_CTRL, ctrl_model(), 32'hffffffff, "CTRL after ENABLE cleared while pending");
@@ -2412,7 +2629,7 @@
       check_counters("counters with random traffic");
 
       // The taps taken then are the registers, so the case runs without a new apply
-      check_set_in_use(1'b0, "taps taken while the stream stopped");
+      check_set_in_use(1'b0, 1'b1, "taps and LLR_SM taken while the stream stopped");
     endtask
 
     //--------------------------------------------------------------------------
@@ -2437,7 +2654,7 @@
       load_case(case_a);
       taps = case_taps[0];
       quiet_stream();
-      apply_idle(taps, case_shift[0], "set A");
+      apply_idle(taps, case_shift[0], llr_sm_a, "set A");
       aligned = 0;
       attempts = 0;
       for (int attempt = 0; attempt < 16 && aligned < 3; attempt++) begin
@@ -2450,9 +2667,9 @@
         traffic_valid_percent = 100;
         traffic_frame_percent = 0;
         random_traffic = 1'b1;
-        apply_op = make_op(1'b1, ADDR_CTRL, ctrl_word(1'b0, 1'b1, attempt % 2, case_shift[0]),
+        apply_op = make_op(1'b1, ADDR_CTRL, ctrl_word(1'b0, 1'b1, attempt % 2, case_shift[0], llr_sm_model),
                            3'd2, 1'b0);
-        enable_op = make_op(1'b1, ADDR_CTRL, ctrl_word(1'b1, 1'b0, 1'b0, ~case_shift[0]), 3'd2,
+        enable_op = make_op(1'b1, ADDR_CTRL, ctrl_word(1'b1, 1'b0, 1'b0, ~case_shift[0], !llr_sm_model), 3'd2,
                             1'b0);
         ahb_submit(apply_op);
         ahb_submit(enable_op);
@@ -2507,14 +2724,14 @@
       load_case(case_a);
       taps = case_taps[0];
       quiet_stream();
-      apply_idle(taps, case_shift[0], "set A");
+      apply_idle(taps, case_shift[0], llr_sm_a, "set A");
       write_taps(taps, tap_count);
       start_stream();
       tap_set_bit(toggle_before);
       traffic_valid_percent = 100;
       traffic_frame_percent = 0;
       random_traffic = 1'b1;
-      write_ctrl(1'b1, 1'b1, 1'b1, case_shift[0], done_time);
+      write_ctrl(1'b1, 1'b1, 1'b1, case_shift[0], llr_sm_model, done_time);
       wait_hclk(8);
       poll_status(0, 1'b1, POLL_LIMIT, "APPLY_PENDING while the apply waits for a marker");
 
@@ -2555,7 +2772,7 @@
       // Stop the stream after samples m and m + 1 of an apply, then stream the set
       write_taps(taps, tap_count);
       random_traffic = 1'b1;
-      write_ctrl(1'b1, 1'b1, 1'b1, case_shift[0], done_time);
+      write_ctrl(1'b1, 1'b1, 1'b1, case_shift[0], llr_sm_model, done_time);
       wait_hclk(8);
       poll_status(0, 1'b1, POLL_LIMIT, "APPLY_PENDING before a stop inside the apply");
       random_traffic = 1'b0;
@@ -2569,7 +2786,7 @@
       stop_stream();
       poll_status(0, 1'b0, POLL_LIMIT, "apply completed by a stop after sample m + 1");
       note("check an apply taken at a marker completes when the stream stops after sample m + 1");
-      check_set_in_use(1'b0, "set A after a stop inside an apply");
+      check_set_in_use(1'b0, llr_sm_a, "set A after a stop inside an apply");
       check_counters("apply with a pause");
     endtask
 
@@ -2604,9 +2821,10 @@
       check_taps("byte and halfword writes with late data");
       for (int i = 0; i < 4; i++) begin
         value = random_next();
-        ahb_write(ADDR_CTRL, ctrl_word(1'b0, 1'b0, value[0], value[7:4]));
+        ahb_write(ADDR_CTRL, ctrl_word(1'b0, 1'b0, value[0], value[7:4], value[3]));
         at_frame_model = value[0];
         shift_model = value[7:4];
+        llr_sm_model = value[3];
         shift_known = 1'b1;
         read_check(ADDR_CTRL, ctrl_model(), 32'hffffffff, "CTRL written with late data", 1'b1);
       end
@@ -2615,8 +2833,8 @@
 
       // The taps written last run the case once they are set A again
       taps = case_taps[0];
-      apply_idle(taps, case_shift[0], "set A after late writes");
-      check_set_in_use(1'b0, "set A written with late data");
+      apply_idle(taps, case_shift[0], llr_sm_a, "set A after late writes");
+      check_set_in_use(1'b0, llr_sm_a, "set A written with late data");
     endtask
 
     // scan_mode holds both resets inactive, so a stream runs on through them
@@ -2626,7 +2844,7 @@
       load_case(case_a);
       taps = case_taps[0];
       quiet_stream();
-      apply_idle(taps, case_shift[0], "set A");
+      apply_idle(taps, case_shift[0], llr_sm_a, "set A");
       start_stream();
       traffic_valid_percent = 90;
       traffic_frame_percent = 5;
@@ -2642,7 +2860,7 @@
       check_taps("tap registers kept through resets under scan_mode");
       stop_stream();
       check_counters("counters kept through resets under scan_mode");
-      check_set_in_use(1'b0, "taps in use kept through resets under scan_mode");
+      check_set_in_use(1'b0, llr_sm_a, "taps in use kept through resets under scan_mode");
     endtask
 
   endclass
@@ -2664,6 +2882,10 @@
       case_a = text;
     if ($value$plusargs("case_b=%s", text))
       case_b = text;
+    if ($value$plusargs("llr_sm_a=%d", llr_sm_a))
+      note($sformatf("set A with LLR_SM %0d", llr_sm_a));
+    if ($value$plusargs("llr_sm_b=%d", llr_sm_b))
+      note($sformatf("set B with LLR_SM %0d", llr_sm_b));
     if ($value$plusargs("seed=%d", seed))
       random_state = random_state ^ (seed * 32'h9e3779b9);
     if ($value$plusargs("period_ns=%s", text))
@@ -2702,6 +2924,7 @@
         "copy_window": steps::test_copy_window();
         "apply": steps::test_apply();
         "gap_hazards": steps::test_gap_hazards();
+        "format": steps::test_format();
         "cases": steps::test_cases();
         "first_cycle": steps::test_first_cycle();
         "ahb": steps::test_ahb();
