--- a/design.json
+++ b/design.json
@@ -67,7 +67,8 @@
       "+test=drain",
       "+test=power",
       "+test=sequencer",
-      "+test=resets"
+      "+test=resets",
+      "+test=bist_fail"
     ]
   },
   "spec": "doc/specification.rst",
--- a/designs/swc_slice.json
+++ b/designs/swc_slice.json
@@ -56,7 +56,8 @@
       "+test=drain",
       "+test=power",
       "+test=sequencer",
-      "+test=resets"
+      "+test=resets",
+      "+test=bist_fail"
     ]
   },
   "spec": "doc/specification.rst",
--- a/model/swc_model_pkg.sv
+++ b/model/swc_model_pkg.sv
@@ -304,4 +304,20 @@
         endfunction
     endclass
 
+    // top register identifier and ERROR bits
+    localparam bit [31:0] IDENTIFIER = 32'h53574302;
+    localparam bit [4:0]  ERROR_PWR_LOST = 5'h04;
+    localparam bit [4:0]  ERROR_BIST_ABORT = 5'h08;
+    localparam bit [4:0]  ERROR_BIST_FAIL = 5'h10;
+
+    // ERROR after one edge: an event sets its bit, a write of 1 clears it, and the event wins
+    function automatic bit [4:0] error_next(bit [4:0] error, bit [4:0] events, bit [4:0] clear);
+        return events | (error & ~clear);
+    endfunction
+
+    // BIST_FAIL's event, at the edge after which DONE first reads 1
+    function automatic bit bist_fail_event(bit [3:0] slice_fail, bit hist_fail);
+        return (slice_fail != 4'h0) || hist_fail;
+    endfunction
+
 endpackage
--- a/tb/swc_bench_pkg.sv
+++ b/tb/swc_bench_pkg.sv
@@ -37,7 +37,7 @@
     localparam int OFFSET_DRIFT = 'h818;
     localparam int OFFSET_INTEG_LO = 'h820;
     localparam int OFFSET_INTEG_HI = 'h828;
-    localparam bit [31:0] ID_VALUE = 32'h53574301;
+    localparam bit [31:0] ID_VALUE = IDENTIFIER;
     localparam int AXI_TIMEOUT = 4000;
     localparam int VEC_IDLE = 0;
     localparam int VEC_TRACK = 1;
@@ -213,6 +213,7 @@
         int      monitor_hold;
         bit      test_mode_seen;
         int      power_on_count;
+        bit      bist_fail_flag;
         longint  pwr_req_rise_edge;
         longint  pwr_req_fall_edge;
         longint  first_code_edge;
@@ -1404,8 +1405,14 @@
                 fail($sformatf("BIST_STATUS %h at the end of a BIST of slices %b and histograms %b, expected %h",
                                data, slices, hist, {25'h0, hist_failing, slices_failing, 2'b10}));
             read_expect(REG_BIST_CTRL, {27'h0, hist, slices}, "BIST_CTRL after BIST");
-            if (slices_failing != 0 || hist_failing)
-                read_expect(REG_ERROR, 32'h0, "ERROR after a BIST that found a memory fault (no BIST_ABORT)");
+            if (bist_fail_event(slices_failing, hist_failing)) begin
+                bist_fail_flag = 1'b1;
+                read_expect(REG_ERROR, {27'h0, ERROR_BIST_FAIL},
+                            "ERROR after a BIST that found a memory fault (BIST_FAIL, no BIST_ABORT)");
+            end else begin
+                read_expect(REG_ERROR, {27'h0, bist_fail_flag, 4'h0},
+                            "ERROR after a passing BIST (BIST_FAIL as it was)");
+            end
             read_status(own, power);
             if (own == OWN_FREE)
                 checks++;
@@ -1506,6 +1513,7 @@
             last_count_edge = -1;
             pwr_req_seen = 1'b0;
             codes_zero_prev = 1'b1;
+            bist_fail_flag = 1'b0;
             monitor_hold = 0;
             test_mode_seen = 1'b0;
             pwr_req_rise_edge = -1;
@@ -2087,15 +2095,17 @@
             else
                 fail($sformatf("BIST_STATUS %h after power loss during the slice BIST", data));
             read_reg(REG_ERROR, data, RESP_OKAY, "ERROR");
-            if (data == 32'hC)
+            if (data == 32'h1C)
                 checks++;
             else
-                fail($sformatf("ERROR %h after power loss during BIST (BIST_ABORT and PWR_LOST)", data));
+                fail($sformatf("ERROR %h after power loss during BIST (BIST_FAIL, BIST_ABORT and PWR_LOST)", data));
             write_reg(REG_ERROR, 32'h4, RESP_OKAY, "ERROR clear of PWR_LOST alone");
-            read_expect(REG_ERROR, 32'h8, "ERROR keeps BIST_ABORT when PWR_LOST is cleared");
+            read_expect(REG_ERROR, 32'h18, "ERROR keeps BIST_FAIL and BIST_ABORT when PWR_LOST is cleared");
             write_reg(REG_ERROR, 32'h7, RESP_OKAY, "ERROR clear of the other bits");
-            read_expect(REG_ERROR, 32'h8, "ERROR keeps BIST_ABORT");
-            write_reg(REG_ERROR, 32'hF, RESP_OKAY, "ERROR clear");
+            read_expect(REG_ERROR, 32'h18, "ERROR keeps BIST_FAIL and BIST_ABORT");
+            write_reg(REG_ERROR, 32'hF, RESP_OKAY, "ERROR clear of all bits but BIST_FAIL");
+            read_expect(REG_ERROR, 32'h10, "ERROR keeps BIST_FAIL with bit 4 written 0");
+            write_reg(REG_ERROR, 32'h1F, RESP_OKAY, "ERROR clear");
             read_expect(REG_ERROR, 32'h0, "ERROR after clear");
             histogram.clear();
             check_hist_sets('{0, 3, 128, 255}, "histograms after the histogram BIST");
@@ -2111,8 +2121,8 @@
             release_old_codes();
             slices_off_model();
             read_expect(REG_BIST_STATUS, 32'h1A, "BIST_STATUS after power loss during the BIST of slices 1 and 2");
-            read_expect(REG_ERROR, 32'hC, "ERROR after power loss during BIST");
-            write_reg(REG_ERROR, 32'hC, RESP_OKAY, "ERROR clear");
+            read_expect(REG_ERROR, 32'h1C, "ERROR after power loss during BIST");
+            write_reg(REG_ERROR, 32'h1C, RESP_OKAY, "ERROR clear");
             power_on();
 
             // engines of a subset of slices, then one slice with the histograms
@@ -2892,6 +2902,7 @@
             -> drive_changed;
             core_reset_active = 1'b1;
             acceptance_belief = ACC_NO;
+            bist_fail_flag = 1'b0;
             for (int i = 0; i < 16; i++)
                 if (pipe[i].edge_s4 > edge_count - 9)
                     pipe[i].reset_cut = 1'b1;
@@ -3245,6 +3256,414 @@
         endtask
 
 
+        // ------------------------------------------------------------------
+        // BIST_FAIL, its race with a clear, and the first accesses after each reset
+        // ------------------------------------------------------------------
+        task expect_error(input bit [4:0] bits, input string what);
+            read_expect(REG_ERROR, {27'h0, bits}, what);
+        endtask
+
+        // a memory test of the four slices that a power loss ends after the given number of edges
+        task aborted_bist(input int edges);
+            write_reg(REG_BIST_CTRL, 32'h10F, RESP_OKAY, "BIST start of the four slices");
+            idle_cycles(edges);
+            slices_lost();
+            card_fault_low = 1'b1;
+            wait_status(OWN_FREE, PWR_OFF, 20000, "ownership after power loss in BIST");
+            idle_cycles(8);
+            release_old_codes();
+            slices_off_model();
+        endtask
+
+        // one access that starts with a control cycle, raced against a power loss in a slice BIST
+        // The loss comes the given number of edges after the access starts. A read and a write started on the
+        // same control edge execute on the same core edge, so the read shows DONE as it was just before the
+        // edge at which the write acts.
+        task bist_race_trial(input int offset, input bit write, output bit [31:0] data);
+            int response;
+            write_reg(REG_BIST_CTRL, 32'h10F, RESP_OKAY, "BIST start of the four slices");
+            idle_cycles(200);
+            wait_phase_a();
+            fork
+                if (write)
+                    axi_write(REG_ERROR, {27'h0, ERROR_BIST_FAIL}, 4'hF, response);
+                else
+                    axi_read(REG_BIST_STATUS, data, response);
+                begin
+                    idle_cycles(offset);
+                    slices_lost();
+                    card_fault_low = 1'b1;
+                end
+            join
+            expect_true(response == RESP_OKAY, $sformatf("access raced against the end of a BIST answered %s",
+                                                         response_name(response)));
+            wait_status(OWN_FREE, PWR_OFF, 20000, "ownership after power loss in BIST");
+            idle_cycles(8);
+            release_old_codes();
+            slices_off_model();
+            if (write)
+                read_reg(REG_ERROR, data, RESP_OKAY, "ERROR after the race");
+            write_reg(REG_ERROR, 32'h1F, RESP_OKAY, "ERROR clear");
+            expect_error(5'h00, "ERROR after clear");
+            power_on();
+        endtask
+
+        // a clear of BIST_FAIL on the edge that sets it leaves it set
+        // The loss is moved an edge at a time. The first offset at which a read still finds DONE at 0 puts
+        // the write on DONE's edge, one offset earlier the write comes after it and one later before it.
+        task bist_fail_race();
+            localparam int OFFSETS = 24;
+            bit [31:0] data;
+            bit [4:0]  expected;
+            int        race_offset;
+            $display("[%0t] bist_fail: clear of BIST_FAIL swept across the edge that sets DONE", $realtime);
+            race_offset = -1;
+            for (int offset = 0; offset < OFFSETS && race_offset < 0; offset++) begin
+                bist_race_trial(offset, 1'b0, data);
+                $display("[%0t] bist_fail: loss %0d edges after the read started, DONE read %0d", $realtime, offset,
+                         data[1]);
+                if (!data[1])
+                    race_offset = offset;
+            end
+            expect_true(race_offset > 0, (race_offset < 0)
+                        ? $sformatf("bench: DONE read 1 at every offset up to %0d, so no write met its edge", OFFSETS - 1)
+                        : "bench: DONE read 0 at offset 0, so the sweep started after its edge");
+            $display("[%0t] bist_fail: write on the DONE edge with the loss %0d edges after it started", $realtime,
+                     race_offset);
+            for (int offset = race_offset - 1; offset <= race_offset + 1 && race_offset > 0; offset++) begin
+                bist_race_trial(offset, 1'b1, data);
+
+                // clear after the edge, on it, before it
+                if (offset < race_offset)
+                    expected = error_next(ERROR_PWR_LOST | ERROR_BIST_ABORT | ERROR_BIST_FAIL, 5'h00, ERROR_BIST_FAIL);
+                else if (offset == race_offset)
+                    expected = error_next(ERROR_PWR_LOST | ERROR_BIST_ABORT, ERROR_BIST_FAIL, ERROR_BIST_FAIL);
+                else
+                    expected = error_next(error_next(5'h00, 5'h00, ERROR_BIST_FAIL),
+                                          ERROR_PWR_LOST | ERROR_BIST_ABORT | ERROR_BIST_FAIL, 5'h00);
+                $display("[%0t] bist_fail: clear %0s the DONE edge, ERROR %h", $realtime,
+                         (offset < race_offset) ? "after" : (offset == race_offset) ? "on" : "before", data);
+                if (data == {27'h0, expected})
+                    checks++;
+                else
+                    fail($sformatf("ERROR %h after a clear of BIST_FAIL %0s the DONE edge, expected %h", data,
+                                   (offset < race_offset) ? "after" : (offset == race_offset) ? "on" : "before",
+                                   expected));
+            end
+        endtask
+
+        // a histogram memory test that runs to its end, with one access a set number of edges after its start
+        // The delay counts from the edge at which the start write is taken. Accesses act on every other core edge,
+        // so two delays one apart can give the same access.
+        task bist_end_trial(input int delay, input bit write, input bit failing, output bit [31:0] data);
+            localparam int END_LIMIT = 6000;
+            bit [31:0] status;
+            int        response;
+            longint    taken_edge;
+            clear_faults();
+            if (failing) begin
+                stuck_bit[WINDOW_MEMORIES + 5] = 17;
+                stuck_value[WINDOW_MEMORIES + 5] = 1'b1;
+            end
+            apply_faults();
+            taken_edge = -1;
+            fork
+                write_reg(REG_BIST_CTRL, 32'h110, RESP_OKAY, "BIST start of the histogram engine");
+                begin
+                    @(negedge vif.clk);
+                    while (!write_taken)
+                        @(negedge vif.clk);
+                    taken_edge = edge_count;
+                end
+            join
+            while (edge_count < taken_edge + delay)
+                @(negedge vif.clk);
+            if (write)
+                axi_write(REG_ERROR, {27'h0, ERROR_BIST_FAIL}, 4'hF, response);
+            else
+                axi_read(REG_BIST_STATUS, data, response);
+            expect_true(response == RESP_OKAY, $sformatf("access raced against the end of a histogram test answered %s",
+                                                         response_name(response)));
+
+            // wait for the end, then read the outcome
+            do
+                read_reg(REG_BIST_STATUS, status, RESP_OKAY, "BIST_STATUS");
+            while (!status[1] && edge_count < taken_edge + END_LIMIT);
+            if (status == {25'h0, failing, 6'b000010})
+                checks++;
+            else
+                fail($sformatf("BIST_STATUS %h at the end of a histogram test with%0s a fault", status,
+                               failing ? "" : "out"));
+            if (write)
+                read_reg(REG_ERROR, data, RESP_OKAY, "ERROR after the race");
+            histogram.clear();
+            clear_faults();
+            apply_faults();
+        endtask
+
+        // a clear of BIST_FAIL on the edge at which a completed test sets DONE
+        // The histogram engine alone is used, because its test lasts an even number of core edges from the start
+        // write, so one access acts on the DONE edge. A test of the slice engines lasts one edge more and ends
+        // between two accesses. A read finds the last delay at which DONE still reads 0, by halving the span
+        // between a delay that reads 0 and one that reads 1 in steps of two edges. That read acts on the DONE edge,
+        // and the writes are made there, two edges before and two edges after. A passing test starts with
+        // BIST_FAIL set by a failing one and a failing test with BIST_FAIL cleared.
+        task bist_fail_end_race();
+            localparam int SPAN = 256;
+            bit [31:0] data;
+            bit [4:0]  initial_error;
+            bit [4:0]  expected;
+            bit        fail_event;
+            int        low;
+            int        high;
+            int        middle;
+            longint    start_edge;
+            string     when;
+            $display("[%0t] bist_fail: clear of BIST_FAIL swept across the end of a histogram test", $realtime);
+            write_reg(REG_ERROR, {27'h0, ERROR_BIST_FAIL}, RESP_OKAY, "BIST_FAIL clear");
+            bist_fail_flag = 1'b0;
+            start_edge = edge_count;
+            bist_run(4'h0, 1'b1);
+            high = edge_count - start_edge;
+            low = high - SPAN;
+            bist_end_trial(low, 1'b0, 1'b0, data);
+            expect_true(!data[1], $sformatf("bench: DONE read 1 at delay %0d, so the span starts after its edge", low));
+            bist_end_trial(high, 1'b0, 1'b0, data);
+            expect_true(data[1], $sformatf("bench: DONE read 0 at delay %0d, so the span ends before its edge", high));
+            while (high - low > 2) begin
+                middle = low + 2 * ((high - low) / 4);
+                bist_end_trial(middle, 1'b0, 1'b0, data);
+                $display("[%0t] bist_fail: read %0d edges after the start write was taken, DONE read %0d", $realtime,
+                         middle, data[1]);
+                if (data[1])
+                    high = middle;
+                else
+                    low = middle;
+            end
+            $display("[%0t] bist_fail: write on the DONE edge of a histogram test %0d edges after the start write",
+                     $realtime, low);
+
+            // clear before the DONE edge, on it and after it, at the end of a failing and of a passing test
+            for (int failing = 1; failing >= 0; failing--) begin
+                for (int offset = -2; offset <= 2; offset += 2) begin
+                    if (!failing) begin
+                        bist_end_trial(low, 1'b0, 1'b1, data);
+                        expect_error(ERROR_BIST_FAIL, "ERROR after a failing histogram test");
+                    end
+                    initial_error = failing ? 5'h00 : ERROR_BIST_FAIL;
+                    bist_end_trial(low + offset, 1'b1, failing, data);
+                    fail_event = bist_fail_event(4'h0, failing);
+                    when = (offset < 0) ? "before" : (offset == 0) ? "on" : "after";
+                    if (offset < 0)
+                        expected = error_next(error_next(initial_error, 5'h00, ERROR_BIST_FAIL), {fail_event, 4'h0}, 5'h00);
+                    else if (offset == 0)
+                        expected = error_next(initial_error, {fail_event, 4'h0}, ERROR_BIST_FAIL);
+                    else
+                        expected = error_next(error_next(initial_error, {fail_event, 4'h0}, 5'h00), 5'h00, ERROR_BIST_FAIL);
+                    $display("[%0t] bist_fail: clear %0s the DONE edge of a %0s histogram test, ERROR %h", $realtime,
+                             when, failing ? "failing" : "passing", data);
+                    if (data == {27'h0, expected})
+                        checks++;
+                    else
+                        fail($sformatf("ERROR %h after a clear of BIST_FAIL %0s the DONE edge of a %0s test, expected %h",
+                                       data, when, failing ? "failing" : "passing", expected));
+                    write_reg(REG_ERROR, {27'h0, ERROR_BIST_FAIL}, RESP_OKAY, "BIST_FAIL clear");
+                end
+            end
+            bist_fail_flag = 1'b0;
+        endtask
+
+        // the first access after each reset reads ID or ERROR
+        // The read is offered before the release, so that it is taken in the first cycle that the port allows.
+        // The ready signals stay low for the two synchronizer cycles after the release, so the read must be
+        // taken within four control cycles.
+        localparam int FIRST_ACCESS_EDGES = 8;
+
+        task first_read_after_core_reset(input bit [16:0] address, input bit [31:0] expected, input string what);
+            bit [31:0] data;
+            int response;
+            longint release_edge;
+            fork
+                core_reset_pulse(6);
+                begin
+                    do
+                        @(negedge vif.clk);
+                    while (drive.rst_n);
+                    axi_read(address, data, response);
+                end
+                begin
+                    do
+                        @(negedge vif.clk);
+                    while (drive.rst_n);
+                    while (!drive.rst_n)
+                        @(negedge vif.clk);
+                    release_edge = edge_count;
+                    while (!read_taken)
+                        @(negedge vif.clk);
+                    $display("[%0t] bist_fail: %s taken %0d edges after rst_n rose", $realtime, what,
+                             edge_count - release_edge);
+                    expect_true(edge_count - release_edge <= FIRST_ACCESS_EDGES,
+                                $sformatf("%s taken %0d edges after rst_n rose", what, edge_count - release_edge));
+                end
+            join
+            if (response == RESP_OKAY && data == expected)
+                checks++;
+            else
+                fail($sformatf("%s: first read after rst_n answered %s with %h, expected %h", what,
+                               response_name(response), data, expected));
+            check_reset_values({what, ", after rst_n"});
+            power_on();
+        endtask
+
+        task first_read_after_control_reset(input bit [16:0] address, input bit [31:0] expected, input string what);
+            bit [31:0] data;
+            int response;
+            longint release_edge;
+            control_reset_pulse(4);
+            release_edge = edge_count;
+            fork
+                axi_read(address, data, response);
+                begin
+                    @(negedge vif.clk);
+                    while (!read_taken)
+                        @(negedge vif.clk);
+                    $display("[%0t] bist_fail: %s taken %0d edges after ctl_rst_n rose", $realtime, what,
+                             edge_count - release_edge);
+                    expect_true(edge_count - release_edge <= FIRST_ACCESS_EDGES,
+                                $sformatf("%s taken %0d edges after ctl_rst_n rose", what, edge_count - release_edge));
+                end
+            join
+            if (response == RESP_OKAY && data == expected)
+                checks++;
+            else
+                fail($sformatf("%s: first read after ctl_rst_n answered %s with %h, expected %h", what,
+                               response_name(response), data, expected));
+        endtask
+
+        // a power-on with one read that starts a set number of edges after pwr_req rises
+        // The card's delay moves pwr_good, and with it the slice reset, an edge at a time against the read.
+        // The start counts from the edge of pwr_req, because the write's response can be held past it.
+        task power_on_with_read(input int card_delay, input bit [16:0] address, output bit [31:0] data);
+            localparam int READ_EDGES = 40;
+            longint previous_rise;
+            for (int s = 0; s < SLICES; s++) begin
+                reset_slice_model(s);
+                code_zero[s] = 1'b0;
+                for (int p = 0; p < PINS_PER_SLICE; p++) begin
+                    alt_valid[8 * s + p] = 1'b1;
+                    alt_code[8 * s + p] = 0;
+                end
+            end
+            fill_code_ring();
+            card_up_delay = card_delay;
+            previous_rise = pwr_req_rise_edge;
+            write_reg(REG_POWER, 32'h1, RESP_OKAY, "POWER.ON = 1");
+            while (pwr_req_rise_edge == previous_rise || edge_count < pwr_req_rise_edge + READ_EDGES)
+                @(negedge vif.clk);
+            wait_phase_a();
+            read_reg(address, data, RESP_OKAY, "read during the power-on");
+            wait_status(-1, PWR_ON, 4000, "power-on");
+            idle_cycles(8);
+            release_old_codes();
+            card_up_delay = 12;
+        endtask
+
+        // ID and ERROR read in the cycles around the end of the slice reset
+        // STATUS reads find the longest card delay at which the read still sees the power state ON. ON follows
+        // the release of the slice reset by one edge, so one edge more puts the read in the first cycle after
+        // the release. The reads cover the first ON cycle and the three cycles before it.
+        task reads_around_slice_reset();
+            localparam int FIRST_DELAY = 4;
+            localparam int LAST_DELAY = 40;
+            bit [31:0] data;
+            int        on_delay;
+            string     when;
+            on_delay = -1;
+            for (int delay = FIRST_DELAY; delay <= LAST_DELAY && on_delay < 0; delay++) begin
+                power_off();
+                power_on_with_read(delay, REG_STATUS, data);
+                if (data[5:4] != PWR_ON)
+                    on_delay = delay - 1;
+            end
+            $display("[%0t] bist_fail: the last read that saw the power state ON had a card delay of %0d edges",
+                     $realtime, on_delay);
+            expect_true(on_delay > FIRST_DELAY, "bench: the reads did not start in the power state ON");
+            for (int later = 0; later < 4 && on_delay > FIRST_DELAY; later++) begin
+                case (later)
+                    0:       when = "in the first ON cycle";
+                    1:       when = "in the first cycle after the slice reset";
+                    2:       when = "in the last cycle of the slice reset";
+                    default: when = "in the last cycle but one of the slice reset";
+                endcase
+                power_off();
+                power_on_with_read(on_delay + later, REG_ID, data);
+                if (data == ID_VALUE)
+                    checks++;
+                else
+                    fail($sformatf("ID %h read %s", data, when));
+                power_off();
+                power_on_with_read(on_delay + later, REG_ERROR, data);
+                if (data == {27'h0, ERROR_BIST_FAIL})
+                    checks++;
+                else
+                    fail($sformatf("ERROR %h read %s, expected BIST_FAIL alone", data, when));
+                $display("[%0t] bist_fail: ID and ERROR read %s", $realtime, when);
+            end
+        endtask
+
+        task test_bist_fail();
+            min_checks = 5 * 10 * 256 * (1 + PINS);
+
+            // a failed histogram engine, a write of 0 and a passing test keep BIST_FAIL, a write of 1 clears it
+            $display("[%0t] bist_fail: histogram engine", $realtime);
+            clear_faults();
+            stuck_bit[WINDOW_MEMORIES + 3] = 5;
+            stuck_value[WINDOW_MEMORIES + 3] = 1'b1;
+            apply_faults();
+            bist_run(4'h0, 1'b1, 4'h0, 1'b1);
+            write_reg(REG_ERROR, 32'hFFFF_FFEF, RESP_OKAY, "ERROR written 0 in bit 4");
+            expect_error(ERROR_BIST_FAIL, "BIST_FAIL kept by a write of 0");
+            clear_faults();
+            apply_faults();
+            bist_run(4'hF, 1'b1);
+            write_reg(REG_ERROR, {27'h0, ERROR_BIST_FAIL}, RESP_OKAY, "BIST_FAIL clear");
+            bist_fail_flag = 1'b0;
+            expect_error(5'h00, "BIST_FAIL cleared by a write of 1");
+            bist_run(4'hF, 1'b0);
+
+            // a failed slice engine
+            $display("[%0t] bist_fail: slice engine", $realtime);
+            stuck_bit[2 * 2 + 1] = 40;
+            stuck_value[2 * 2 + 1] = 1'b0;
+            apply_faults();
+            bist_run(4'hF, 1'b0, 4'b0100, 1'b0);
+            clear_faults();
+            apply_faults();
+
+            // the first accesses after the core and control resets
+            $display("[%0t] bist_fail: first reads after rst_n and ctl_rst_n", $realtime);
+            first_read_after_control_reset(REG_ERROR, {27'h0, ERROR_BIST_FAIL}, "ERROR");
+            first_read_after_control_reset(REG_ID, ID_VALUE, "ID");
+            first_read_after_core_reset(REG_ERROR, 32'h0, "ERROR");
+            first_read_after_core_reset(REG_ID, ID_VALUE, "ID");
+
+            // an aborted test, then reads around the end of the slice resets with BIST_FAIL set
+            $display("[%0t] bist_fail: aborted test", $realtime);
+            aborted_bist(300);
+            read_expect(REG_BIST_STATUS, 32'h3E, "BIST_STATUS after power loss during the BIST of the four slices");
+            bist_fail_flag = 1'b1;
+            expect_error(ERROR_PWR_LOST | ERROR_BIST_ABORT | ERROR_BIST_FAIL, "ERROR after an aborted BIST");
+            write_reg(REG_ERROR, {27'h0, ERROR_PWR_LOST | ERROR_BIST_ABORT}, RESP_OKAY, "ERROR clear but BIST_FAIL");
+            expect_error(ERROR_BIST_FAIL, "ERROR after a clear of the power bits");
+            $display("[%0t] bist_fail: reads around the end of the slice reset", $realtime);
+            reads_around_slice_reset();
+            write_reg(REG_ERROR, {27'h0, ERROR_BIST_FAIL}, RESP_OKAY, "BIST_FAIL clear");
+            bist_fail_flag = 1'b0;
+
+            bist_fail_race();
+            bist_fail_end_race();
+        endtask
+
         // main sequence of a run
         task run();
             if (!$value$plusargs("test=%s", test_name))
@@ -3262,6 +3681,7 @@
                 "power":     test_power();
                 "sequencer": test_sequencer();
                 "resets":    test_resets();
+                "bist_fail": test_bist_fail();
                 default:     fail($sformatf("unknown test %s", test_name));
             endcase
             idle_cycles(20);
