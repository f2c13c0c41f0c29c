diff -ru a/rtl/rsse.sv b/rtl/rsse.sv
--- a/rtl/rsse.sv
+++ b/rtl/rsse.sv
@@ -43,12 +43,14 @@
     logic at_frame;
     logic [TAP_BITS-1:0] register_taps;
     logic [3:0] register_shift;
+    logic register_llr_sm;
     logic apply_ack;
     logic apply_done;
     logic take;
     logic tap_set;
     logic [TAP_BITS-1:0] staged_taps;
     logic [3:0] staged_shift;
+    logic staged_llr_sm;
     logic stream_run;
 
     logic snapshot_request;
@@ -126,6 +128,7 @@
         .at_frame(at_frame),
         .taps(register_taps),
         .shift(register_shift),
+        .llr_sm(register_llr_sm),
         .apply_ack(apply_ack),
         .stream_run(stream_run),
         .snapshot_request(snapshot_request),
@@ -145,6 +148,7 @@
         .at_frame(at_frame),
         .taps(register_taps),
         .shift(register_shift),
+        .llr_sm(register_llr_sm),
         .in_valid(in_valid),
         .in_frame(in_frame),
         .stream_run(stream_run),
@@ -152,6 +156,7 @@
         .take(take),
         .staged_taps(staged_taps),
         .staged_shift(staged_shift),
+        .staged_llr_sm(staged_llr_sm),
         .apply_ack(apply_ack),
         .tap_set(tap_set)
     );
@@ -313,6 +318,7 @@
         .llr_write(llr_write),
         .llr_slot(llr_slot),
         .data_enable(data_enable),
+        .staged_llr_sm(staged_llr_sm),
         .obank_dout(obank_dout),
         .obank_csb(obank_csb),
         .obank_web(obank_web),
diff -ru a/rtl/rsse_regbank.sv b/rtl/rsse_regbank.sv
--- a/rtl/rsse_regbank.sv
+++ b/rtl/rsse_regbank.sv
@@ -23,6 +23,7 @@
     output logic at_frame,
     output logic [(TAIL_LEN+2)*16-1:0] taps,
     output logic [3:0] shift,
+    output logic llr_sm,
     input  logic apply_ack,
     input  logic stream_run,
 
@@ -41,7 +42,7 @@
     localparam logic [9:0] WORD_SYMBOL_COUNT = 10'd4;
     localparam logic [9:0] WORD_TAP = 10'd16;
     localparam logic [9:0] WORD_TAP_END = WORD_TAP + 10'(TAP_COUNT);
-    localparam logic [31:0] ID_VALUE = {16'h5253, 8'd1, 8'(TAIL_LEN)};
+    localparam logic [31:0] ID_VALUE = {16'h5253, 8'd2, 8'(TAIL_LEN)};
 
     logic ack_seen;
     logic stream_active;
@@ -67,6 +68,7 @@
     logic request_next;
     logic at_frame_next;
     logic [3:0] shift_next;
+    logic llr_sm_next;
     logic pending_next;
     logic [1:0] request_age;
     logic enable_hold;
@@ -140,6 +142,7 @@
     assign enable_next = ctrl_write ? hwdata[0] : enable;
     assign at_frame_next = (ctrl_write && !pending) ? hwdata[2] : at_frame;
     assign shift_next = (ctrl_write && !pending) ? hwdata[7:4] : shift;
+    assign llr_sm_next = (ctrl_write && !pending) ? hwdata[3] : llr_sm;
     assign pending_next = request_next | ack_seen;
 
     always_comb begin
@@ -192,6 +195,11 @@
         shift <= shift_next;
     end
 
+    // Hold LLR_SM without a reset, like SHIFT
+    always_ff @(posedge hclk) begin
+        llr_sm <= llr_sm_next;
+    end
+
     // Tap registers, one clock gate per byte lane
     for (genvar n = 0; n < TAP_COUNT; n++) begin : g_tap
         for (genvar lane = 0; lane < 2; lane++) begin : g_lane
@@ -265,7 +273,7 @@
     always_comb begin
         case (word)
             WORD_ID: read_value = ID_VALUE;
-            WORD_CTRL: read_value = {24'd0, shift_next, 1'b0, at_frame_next, request_next, enable_next};
+            WORD_CTRL: read_value = {24'd0, shift_next, llr_sm_next, at_frame_next, request_next, enable_next};
             WORD_STATUS: read_value = {29'd0, tap_set, stream_active, pending_next};
             WORD_FRAME_COUNT: read_value = frame_count;
             WORD_SYMBOL_COUNT: read_value = symbol_count;
diff -ru a/rtl/rsse_reorder.sv b/rtl/rsse_reorder.sv
--- a/rtl/rsse_reorder.sv
+++ b/rtl/rsse_reorder.sv
@@ -7,6 +7,7 @@
     input  logic [1:0] llr_write,
     input  logic [5:0] llr_slot,
     input  logic data_enable,
+    input  logic staged_llr_sm,
     input  logic [1:0][31:0] obank_dout,
     output logic [1:0] obank_csb,
     output logic [1:0] obank_web,
@@ -22,6 +23,7 @@
     logic access_bank;
     logic data_bank;
     logic [1:0][11:0] captured;
+    logic [11:0] formatted;
 
     // Count the read-out, three slots behind the decision writer
     // The count leaves reset at -5 to match the writer's -2, as each block is read from three edges after its last decode read.
@@ -66,12 +68,20 @@
         end
     end
 
+    // Format the pair, inverting bits 4:1 of each negative LLR for sign and magnitude
+    always_comb begin
+        formatted = captured[data_bank];
+        for (int lane = 0; lane < 2; lane++) begin
+            formatted[6*lane+1+:4] = formatted[6*lane+1+:4] ^ {4{formatted[6*lane+5] & staged_llr_sm}};
+        end
+    end
+
     // Register the output, zero while no pair is valid
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             llr_data <= 12'd0;
         end else if (data_enable) begin
-            llr_data <= captured[data_bank];
+            llr_data <= formatted;
         end else begin
             llr_data <= 12'd0;
         end
diff -ru a/rtl/rsse_tap_set.sv b/rtl/rsse_tap_set.sv
--- a/rtl/rsse_tap_set.sv
+++ b/rtl/rsse_tap_set.sv
@@ -11,6 +11,7 @@
     input  logic at_frame,
     input  logic [(TAIL_LEN+2)*16-1:0] taps,
     input  logic [3:0] shift,
+    input  logic llr_sm,
 
     input  logic in_valid,
     input  logic in_frame,
@@ -20,6 +21,7 @@
     output logic take,
     output logic [(TAIL_LEN+2)*16-1:0] staged_taps,
     output logic [3:0] staged_shift,
+    output logic staged_llr_sm,
     output logic apply_ack,
     output logic tap_set
 );
@@ -99,4 +101,9 @@
         staged_shift <= shift;
     end
 
+    // Copy LLR_SM at the same take on the ungated clock. Its register recirculates through a multiplexer, because the added flop sits on the ungated clock tree.
+    always_ff @(posedge clk) begin
+        staged_llr_sm <= take ? llr_sm : staged_llr_sm;
+    end
+
 endmodule
