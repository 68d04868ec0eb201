--- a/rtl/swc_regfile.v
+++ b/rtl/swc_regfile.v
@@ -48,7 +48,7 @@
     input  wire         hist_bist_fail
 );
 
-    localparam [31:0] IDENTIFIER = 32'h53574301;
+    localparam [31:0] IDENTIFIER = 32'h53574302;
 
     localparam [1:0] RESPONSE_OKAY   = 2'b00;
     localparam [1:0] RESPONSE_SLVERR = 2'b10;
@@ -80,7 +80,7 @@
     // Registers
     reg  [1:0]  owner;
     reg         power_on;
-    reg  [3:0]  error;
+    reg  [4:0]  error;
     reg  [3:0]  bist_slices;
     reg         bist_hist;
     reg         bist_done;
@@ -166,6 +166,8 @@
     // Memory test ends
     wire        bist_abort;
     wire        bist_finished;
+    wire        bist_done_set;
+    wire        bist_fail_event;
     wire [3:0]  slice_abort;
     reg  [3:0]  slice_end;
     reg         hist_end;
@@ -254,7 +256,7 @@
             INDEX_CTRL:        top_rdata = {31'd0, owner == OWNER_STREAM};
             INDEX_STATUS:      top_rdata = {26'd0, power_state, 2'd0, owner};
             INDEX_POWER:       top_rdata = {31'd0, power_on};
-            INDEX_ERROR:       top_rdata = {28'd0, error};
+            INDEX_ERROR:       top_rdata = {27'd0, error};
             INDEX_PWR_TIMEOUT: top_rdata = {16'd0, power_timeout};
             INDEX_BIST_CTRL:   top_rdata = {27'd0, bist_hist, bist_slices};
             default:           top_rdata = {25'd0, hist_fail, slice_fail, bist_done, owner == OWNER_BIST};
@@ -464,12 +466,13 @@
     // Set error bits on events, clear them by writing 1
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            error <= 4'd0;
+            error <= 5'd0;
         end else begin
             error[0] <= up_timeout_event | (error[0] & ~(write_error & request_wdata[0]));
             error[1] <= down_timeout_event | (error[1] & ~(write_error & request_wdata[1]));
             error[2] <= power_lost_event | (error[2] & ~(write_error & request_wdata[2]));
             error[3] <= bist_abort | (error[3] & ~(write_error & request_wdata[3]));
+            error[4] <= bist_fail_event | (error[4] & ~(write_error & request_wdata[4]));
         end
     end
 
@@ -479,6 +482,13 @@
     assign slice_abort = slice_running & {4{~slices_on}};
     assign bist_abort = |slice_abort;
     assign bist_finished = ~(|slice_running) & ~hist_running;
+    assign bist_done_set = (owner == OWNER_BIST) & bist_finished;
+
+    // Flag a memory test that ended with a failed engine
+    // The fail bits do not change on the edge that sets DONE, so they read
+    // the same before and after it.
+    assign bist_fail_event = bist_done_set & ((|slice_fail) | hist_fail);
+
     always @(*) begin
         for (slice = 0; slice < 4; slice = slice + 1) begin
             slice_end[slice] = slice_running[slice] & slice_seen_low[slice] & slice_done_sampled[slice];
@@ -520,7 +530,7 @@
                 hist_running <= request_wdata[4];
                 hist_seen_low <= 1'b0;
             end else begin
-                if ((owner == OWNER_BIST) & bist_finished) begin
+                if (bist_done_set) begin
                     bist_done <= 1'b1;
                 end
                 for (slice = 0; slice < 4; slice = slice + 1) begin
