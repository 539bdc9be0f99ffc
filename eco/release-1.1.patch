diff --git a/designs/haro_rast.json b/designs/haro_rast.json
index 9e38659..e693219 100644
--- a/designs/haro_rast.json
+++ b/designs/haro_rast.json
@@ -76,7 +76,8 @@
       "+test=apb_reset",
       "+test=both_reset",
       "+test=apb",
-      "+test=enable"
+      "+test=enable",
+      "+test=enable_reset"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/designs/rast_tile.json b/designs/rast_tile.json
index ba53504..6fafa54 100644
--- a/designs/rast_tile.json
+++ b/designs/rast_tile.json
@@ -66,7 +66,8 @@
       "+test=apb_reset",
       "+test=both_reset",
       "+test=apb",
-      "+test=enable"
+      "+test=enable",
+      "+test=enable_reset"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/rtl/apb_regs.sv b/rtl/apb_regs.sv
index ab84d8c..e319f6a 100644
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -105,7 +105,7 @@ module apb_regs #(
 
     always_ff @(posedge apb_clk) begin
         if (!rst_n) begin
-            enable_q <= 1'b1;
+            enable_q <= 1'b0;
             error_q <= 1'b0;
         end else begin
             if (write_access && select_ctrl_q) begin
diff --git a/tb/haro_rast_tb.sv b/tb/haro_rast_tb.sv
index 09a85db..cf31fb7 100644
--- a/tb/haro_rast_tb.sv
+++ b/tb/haro_rast_tb.sv
@@ -131,6 +131,7 @@ module haro_rast_tb;
     int offer_index;
     int beats_taken;
     int headers_taken;
+    longint header_edge;
     int discarded_beats;
     bit list_open;
     int expected_bins[$];
@@ -147,6 +148,7 @@ module haro_rast_tb;
     logic [127:0] result_held;
     logic result_last_held;
     int apb_transfers;
+    longint apb_transfer_edge;
     logic [31:0] apb_read_data;
     logic apb_read_error;
     int core_resets;
@@ -166,6 +168,7 @@ module haro_rast_tb;
     logic [31:0] gap_random;
     bit poll_stop;
     int senders_active;
+    bit sender_abort;
 
     // Reporting
 
@@ -278,6 +281,7 @@ module haro_rast_tb;
         if (!list_open) begin
             if (word[257]) begin
                 headers_taken = headers_taken + 1;
+                header_edge = core_edge;
                 expected_bins.push_back(beat_bin[offer_index]);
                 list_open = !word[256];
                 if (word[256]) list_edge[beat_bin[offer_index]] = core_edge;
@@ -404,6 +408,7 @@ module haro_rast_tb;
                 if (apb_pready) fail("apb_pready high during or just after an APB reset");
             end else if (apb_psel && apb_penable && apb_pready) begin
                 apb_transfers = apb_transfers + 1;
+                apb_transfer_edge = core_edge;
                 apb_read_data = apb_prdata;
                 apb_read_error = apb_pslverr;
                 if (!apb_pwrite && $isunknown(apb_prdata)) fail("unknown apb_prdata in a read");
@@ -446,6 +451,8 @@ module haro_rast_tb;
             @(negedge core_clk);
             waited = waited + 1;
             if (waited > 200000) fatal($sformatf("beat %0d of bin %0d never taken", index, beat_bin[index]));
+            // drop the beat once a core reset has closed the port, as an upstream sender in reset would
+            if (beats_taken == previous && sender_abort && !core_rst_n && core_fall_edges >= 4) break;
         end while (beats_taken == previous);
         splat_in_valid = 1'b0;
         offer_index = -1;
@@ -454,7 +461,7 @@ module haro_rast_tb;
     task automatic send_bin(input int bin);
         if (bin >= bin_count) fatal($sformatf("bin %0d is not in the case file", bin));
         senders_active = senders_active + 1;
-        for (int i = 0; i < bin_beats[bin]; i++) begin
+        for (int i = 0; i < bin_beats[bin] && !sender_abort; i++) begin
             offer_beat(bin_start[bin] + i);
         end
         senders_active = senders_active - 1;
@@ -590,6 +597,50 @@ module haro_rast_tb;
         end while ((data & mask) !== value);
     endtask
 
+    // Start an access at once, with its access phase in the next whole apb_clk cycle, which must
+    // complete it without a wait state
+    task automatic apb_access_now(input logic write, input logic [11:0] address, input logic [31:0] data,
+                                  input string label, output logic [31:0] read_data);
+        int previous;
+        int waited;
+        previous = apb_transfers;
+        apb_psel = 1'b1;
+        apb_penable = 1'b0;
+        apb_pwrite = write;
+        apb_paddr = address;
+        apb_pwdata = data;
+        @(posedge apb_clk);
+        @(negedge apb_clk);
+        apb_penable = 1'b1;
+        @(posedge apb_clk);
+        @(negedge apb_clk);
+        if (apb_transfers == previous) begin
+            fail($sformatf("%s: access to 0x%03h did not complete in its first access phase", label, address));
+        end
+        waited = 0;
+        while (apb_transfers == previous) begin
+            @(negedge apb_clk);
+            waited = waited + 1;
+            if (waited > 20) fatal($sformatf("%s: access to 0x%03h never completed", label, address));
+        end
+        apb_psel = 1'b0;
+        apb_penable = 1'b0;
+        apb_pwrite = 1'b0;
+        read_data = apb_read_data;
+        if (apb_read_error) fail($sformatf("%s: access to 0x%03h gave PSLVERR", label, address));
+        check_count_read(write, address, read_data, apb_read_error);
+    endtask
+
+    // Wait for the APB reset to end and access in the first apb_clk cycle with apb_pready high,
+    // which follows the fourth edge after apb_rst_n rises
+    task automatic apb_first_access(input logic write, input logic [11:0] address, input logic [31:0] data,
+                                    input string label, output logic [31:0] read_data);
+        wait (apb_rst_n);
+        if (apb_rise_edges > 3) fatal($sformatf("%s: the first access after the APB reset started too late", label));
+        while (!(apb_rst_n && apb_rise_edges == 3)) @(negedge apb_clk);
+        apb_access_now(write, address, data, label, read_data);
+    endtask
+
     // BIN_COUNT reads: never a value that the core's count did not hold
     task automatic check_count_read(input logic write, input logic [11:0] address, input logic [31:0] data,
                                     input logic error);
@@ -624,6 +675,46 @@ module haro_rast_tb;
         apb_poll(ADDR_BIN_COUNT, 32'hFFFF_FFFF, value, 12);
     endtask
 
+    // ENABLE and the header at the port
+
+    // Check that the header offered since headers_taken read previous is still waiting
+    task automatic expect_header_held(input int previous, input string label);
+        if (headers_taken != previous) begin
+            fail($sformatf("%s: a header was taken while ENABLE was 0", label));
+        end else if (!(splat_in_valid && splat_in_first) || splat_in_ready) begin
+            fail($sformatf("%s: no header waiting with splat_in_ready low (valid %b first %b ready %b)", label,
+                           splat_in_valid, splat_in_first, splat_in_ready));
+        end
+    endtask
+
+    // Write ENABLE 1 with a header waiting: splat_in_ready rises after the third or fourth core_clk edge
+    // that follows the apb_clk edge completing the write, so the header is taken on the fourth or fifth
+    task automatic expect_header_taken(input int previous, input longint written, input string label);
+        longint taken;
+        while (core_edge < written + 6) @(negedge core_clk);
+        taken = header_edge - written;
+        if (headers_taken == previous) begin
+            fail($sformatf("%s: the waiting header was not taken by the 5th core_clk edge after ENABLE was written 1",
+                           label));
+        end else if (taken < 1) begin
+            fail($sformatf("%s: the waiting header was taken before ENABLE was written 1", label));
+        end else if (taken < 4 || taken > 5) begin
+            fail($sformatf("%s: the waiting header was taken on the %0d%s core_clk edge after ENABLE was written 1, %s",
+                           label, taken, ordinal(int'(taken)), "not the 4th or 5th"));
+        end else begin
+            note($sformatf("%s: header taken on the %0d%s core_clk edge after the write of ENABLE", label, taken,
+                           ordinal(int'(taken))));
+        end
+    endtask
+
+    task automatic enable_with_header(input int previous, input string label);
+        bit early;
+        expect_header_held(previous, label);
+        early = headers_taken != previous;
+        apb_write(ADDR_CTRL, 32'h1);
+        if (!early) expect_header_taken(previous, apb_transfer_edge, label);
+    endtask
+
     // Resets
 
     // Start a core reset: record the count that the APB side may go on showing
@@ -684,8 +775,9 @@ module haro_rast_tb;
                 end else begin
                     wait (apb_rst_n);
                 end
-                apb_expect(ADDR_CTRL, 32'h1);
+                apb_expect(ADDR_CTRL, 32'h0);
                 apb_expect(ADDR_ERROR, 32'h0);
+                apb_write(ADDR_CTRL, 32'h1);
             end
             begin
                 end_core_reset(64);
@@ -990,8 +1082,9 @@ module haro_rast_tb;
                 wait_core(150);
                 apb_reset_pulse(4, 1.3);
                 apb_expect(ADDR_ID, 32'h4852_0000 | num_tiles);
-                apb_expect(ADDR_CTRL, 32'h1);
+                apb_expect(ADDR_CTRL, 32'h0);
                 apb_expect(ADDR_ERROR, 32'h0);
+                apb_write(ADDR_CTRL, 32'h1);
             end
         join
         wait_drained(50000);
@@ -999,7 +1092,7 @@ module haro_rast_tb;
         gap_percent = 0;
         expect_bin_count(6);
 
-        note("APB reset: ENABLE returns to 1 and a held header is taken");
+        note("APB reset: ENABLE stays 0 and a held header waits for a write of 1");
         apb_write(ADDR_CTRL, 32'h0);
         apb_poll(ADDR_STATUS, STATUS_STOPPED, STATUS_STOPPED, 10);
         fork
@@ -1008,7 +1101,10 @@ module haro_rast_tb;
                 wait_core(300);
                 if (headers_taken != 6) fail("a header was taken while ENABLE was 0");
                 apb_reset_pulse(12, 2.1);
-                apb_expect(ADDR_CTRL, 32'h1);
+                apb_expect(ADDR_CTRL, 32'h0);
+                apb_poll(ADDR_STATUS, STATUS_STOPPED, STATUS_STOPPED, 10);
+                wait_core(200);
+                enable_with_header(6, "APB reset with a header held");
             end
             begin
                 // an access phase held across the APB reset must not complete
@@ -1034,6 +1130,8 @@ module haro_rast_tb;
         apb_reset_pulse(4, 0.9);
         apb_expect(ADDR_ERROR, 32'h0);
         for (int i = 0; i < 10; i++) apb_expect(ADDR_ERROR, 32'h0);
+        apb_expect(ADDR_CTRL, 32'h0);
+        apb_write(ADDR_CTRL, 32'h1);
         note("APB reset: a later overflow still sets ERROR");
         send_bin(8);
         apb_poll(ADDR_ERROR, 32'hFFFF_FFFF, 32'h1, 10);
@@ -1042,15 +1140,17 @@ module haro_rast_tb;
         wait_drained(50000);
         expect_bin_count(9);
 
+        // A write of 1 that completes before the reset is lost to it, so ENABLE reads 0 at every offset
         note("APB reset: across a write of ENABLE, at five offsets");
         for (int round = 0; round < 5; round++) begin
+            apb_write(ADDR_CTRL, 32'h0);
             @(negedge apb_clk);
             fork
                 begin
                     logic [31:0] ignored;
                     logic error;
                     bit aborted;
-                    apb_access(1'b1, ADDR_CTRL, 32'h0, ignored, error, aborted);
+                    apb_access(1'b1, ADDR_CTRL, 32'h1, ignored, error, aborted);
                 end
                 begin
                     // fall before the setup phase, inside the access or after it
@@ -1063,7 +1163,8 @@ module haro_rast_tb;
                     apb_rst_n = 1'b1;
                 end
             join
-            apb_expect(ADDR_CTRL, 32'h1);
+            apb_expect(ADDR_CTRL, 32'h0);
+            apb_write(ADDR_CTRL, 32'h1);
             send_bin(9 + round);
             wait_done(9 + round, 20000);
             apb_expect(ADDR_ERROR, 32'h0);
@@ -1098,7 +1199,7 @@ module haro_rast_tb;
                             note($sformatf("both resets: mid-render, %s", release_kind));
                             while (headers_taken == previous || list_open) @(negedge core_clk);
                             if (round == 4) begin
-                                note("both resets: ENABLE cleared before the resets must return to 1");
+                                note("both resets: ENABLE cleared before the resets");
                                 apb_write(ADDR_CTRL, 32'h0);
                             end
                             wait_core(200);
@@ -1122,7 +1223,7 @@ module haro_rast_tb;
         logic [31:0] data;
         logic [11:0] unmapped [6] = '{12'h014, 12'h018, 12'h100, 12'h404, 12'h80C, 12'hFFC};
         logic [11:0] unaligned [6] = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h007, 12'h011};
-        note("APB: reset values");
+        note("APB: reset values, with CTRL after its first write");
         apb_expect(ADDR_ID, 32'h4852_0000 | num_tiles);
         apb_expect(ADDR_CTRL, 32'h1);
         apb_expect(ADDR_STATUS, STATUS_IDLE);
@@ -1258,6 +1359,199 @@ module haro_rast_tb;
         expect_bin_count(26);
     endtask
 
+    // Bins from the case in turn, until a reset stops the sender
+    task automatic send_traffic(inout int next);
+        while (!sender_abort) begin
+            send_bin(next % bin_count);
+            next = next + 1;
+        end
+    endtask
+
+    // BIN_COUNT read until poll_stop, where an APB reset may cut a read
+    task automatic poll_count_cut();
+        logic [31:0] data;
+        logic error;
+        bit aborted;
+        while (!poll_stop) apb_access(1'b0, ADDR_BIN_COUNT, 32'h0, data, error, aborted);
+    endtask
+
+    task automatic run_enable_reset();
+        logic [31:0] data;
+        int previous;
+        int next;
+        longint risen;
+        string label;
+        ready_mode = READY_ALWAYS;
+        gap_percent = 0;
+        next = 0;
+
+        note("enable reset: a core reset alone with ENABLE 1, a header offered as it ends");
+        send_bin(next % bin_count);
+        next = next + 1;
+        wait_drained(20000);
+        label = "core reset, ENABLE 1";
+        core_reset_pulse(64, 0.23);
+        risen = core_edge;
+        previous = headers_taken;
+        fork
+            send_bin(next % bin_count);
+            begin
+                apb_access_now(1'b0, ADDR_CTRL, 32'h0, label, data);
+                if (data !== 32'h1) begin
+                    fail($sformatf("%s: CTRL reads 0x%08h in the first apb_clk cycle, expected 1", label, data));
+                end
+            end
+            begin
+                // ready rises after the fifth edge, so the header offered since the reset ended is taken on the sixth
+                while (core_edge < risen + 7) @(negedge core_clk);
+                if (headers_taken == previous) begin
+                    fail($sformatf("%s: the header offered as the reset ended was not taken by the 6th core_clk edge",
+                                   label));
+                end else if (header_edge - risen != 6) begin
+                    fail($sformatf("%s: the header offered as the reset ended was taken on the %0d%s core_clk edge, %s",
+                                   label, header_edge - risen, ordinal(int'(header_edge - risen)), "not the 6th"));
+                end
+            end
+        join
+        next = next + 1;
+        wait_drained(20000);
+
+        note("enable reset: a core reset alone with ENABLE 0, a header offered as it ends");
+        label = "core reset, ENABLE 0";
+        apb_write(ADDR_CTRL, 32'h0);
+        apb_poll(ADDR_STATUS, 32'hFFFF_FFFF, STATUS_IDLE | STATUS_STOPPED, 10);
+        core_reset_pulse(64, 0.61);
+        previous = headers_taken;
+        fork
+            send_bin(next % bin_count);
+            begin
+                apb_access_now(1'b0, ADDR_CTRL, 32'h0, label, data);
+                if (data !== 32'h0) begin
+                    fail($sformatf("%s: CTRL reads 0x%08h in the first apb_clk cycle, expected 0", label, data));
+                end
+                wait_core(300);
+                enable_with_header(previous, label);
+            end
+        join
+        next = next + 1;
+        wait_drained(20000);
+
+        note("enable reset: an APB reset alone while a bin is rendered, a header offered as it ends");
+        label = "APB reset";
+        send_bin(next % bin_count);
+        next = next + 1;
+        apb_reset_pulse(4, 2.9);
+        previous = headers_taken;
+        fork
+            begin
+                // the APB domain has left reset once the first access phase starts
+                apb_first_access(1'b0, ADDR_CTRL, 32'h0, label, data);
+                if (data !== 32'h0) begin
+                    fail($sformatf("%s: CTRL reads 0x%08h in the first apb_clk cycle, expected 0", label, data));
+                end
+            end
+            begin
+                wait (apb_rst_n && apb_rise_edges == 4);
+                send_bin(next % bin_count);
+            end
+            begin
+                wait (apb_rst_n && apb_rise_edges == 4);
+                wait_core(300);
+                expect_header_held(previous, label);
+                apb_expect(ADDR_ERROR, 32'h0);
+                enable_with_header(previous, label);
+            end
+        join
+        next = next + 1;
+        wait_drained(20000);
+        expect_bin_count(bins_since_reset);
+
+        // Both resets fall together at a point of the traffic that the seed picks, and each is held for
+        // exactly its minimum. The APB domain leaves reset last, so the first access after both is its own.
+        // Offsets end in 1 ps so that no pin changes on a clock edge.
+        for (int round = 0; round < 6; round++) begin
+            int delay;
+            int phase;
+            int extra;
+            realtime offset;
+            bit write_first;
+            string first_access;
+            gap_random = step_random(gap_random);
+            delay = 40 + int'(gap_random[10:0]);
+            offset = 0.011 + 0.03 * real'(gap_random[16:13]);
+            phase = int'(gap_random[18:17]);
+            extra = int'(gap_random[23:19]);
+            write_first = (round % 2) == 1;
+            label = $sformatf("both resets, round %0d", round);
+            first_access = "CTRL read";
+            if (write_first) first_access = "ENABLE written 1";
+            note($sformatf("enable reset: both resets at their minimum after %0d cycles of traffic, %s first",
+                           delay, first_access));
+            ready_mode = READY_RANDOM;
+            ready_stall_percent = 30;
+            gap_percent = 20;
+            sender_abort = 1'b0;
+            poll_stop = 1'b0;
+            fork
+                send_traffic(next);
+                poll_count_cut();
+                begin
+                    // wait out the delay, then in half of the rounds for an open list or an output beat
+                    wait_core(delay);
+                    if (phase == 0) while (!list_open) @(negedge core_clk);
+                    if (phase == 1) while (!(expected_bins.size() > 0 && pixel > 0)) @(negedge core_clk);
+                    wait_core(extra);
+                    @(negedge core_clk);
+                    #(offset);
+                    note($sformatf("%s: resets fall with %0d bins in the block, list open %b, output at pixel %0d",
+                                   label, expected_bins.size(), list_open, pixel));
+                    start_core_reset();
+                    apb_rst_n = 1'b0;
+                    apb_master_reset();
+                    sender_abort = 1'b1;
+                    poll_stop = 1'b1;
+                end
+            join
+            gap_percent = 0;
+            if (senders_active != 0) fatal($sformatf("%s: the sender is still busy in the reset", label));
+            sender_abort = 1'b0;
+            previous = headers_taken;
+            fork
+                begin
+                    #(core_fall_time + 8.0 * APB_HALF - $realtime);
+                    apb_rst_n = 1'b1;
+                end
+                begin
+                    #(core_fall_time + 64.0 * core_period - $realtime);
+                    core_rst_n = 1'b1;
+                    core_rise_time = $realtime;
+                    send_bin(next % bin_count);
+                end
+                begin
+                    wait (apb_rst_n);
+                    if (write_first) begin
+                        apb_first_access(1'b1, ADDR_CTRL, 32'h1, label, data);
+                        expect_header_taken(previous, apb_transfer_edge, label);
+                        apb_expect(ADDR_CTRL, 32'h1);
+                    end else begin
+                        apb_first_access(1'b0, ADDR_CTRL, 32'h0, label, data);
+                        if (data !== 32'h0) begin
+                            fail($sformatf("%s: CTRL reads 0x%08h in the first apb_clk cycle, expected 0", label,
+                                           data));
+                        end
+                        apb_expect(ADDR_ERROR, 32'h0);
+                        wait_core(200);
+                        enable_with_header(previous, label);
+                    end
+                end
+            join
+            next = next + 1;
+            ready_mode = READY_ALWAYS;
+            wait_drained(40000);
+            expect_bin_count(bins_since_reset);
+        end
+    endtask
+
     // BIN_COUNT read throughout, while its Gray code passes bit 12
     task automatic run_count();
         int total;
@@ -1320,6 +1614,7 @@ module haro_rast_tb;
         offer_index = -1;
         beats_taken = 0;
         headers_taken = 0;
+        header_edge = -1;
         discarded_beats = 0;
         list_open = 1'b0;
         pixel = 0;
@@ -1331,6 +1626,7 @@ module haro_rast_tb;
         result_held = '0;
         result_last_held = 1'b0;
         apb_transfers = 0;
+        apb_transfer_edge = -1;
         apb_read_data = '0;
         apb_read_error = 1'b0;
         core_resets = 0;
@@ -1344,6 +1640,7 @@ module haro_rast_tb;
         gap_percent = 0;
         poll_stop = 1'b0;
         senders_active = 0;
+        sender_abort = 1'b0;
         for (int i = 0; i < MAX_BINS; i++) begin
             bin_done[i] = 1'b0;
             list_edge[i] = -1;
@@ -1393,13 +1690,16 @@ module haro_rast_tb;
             "both_reset": watchdog_ns = 40000.0;
             "apb": watchdog_ns = 30000.0;
             "enable": watchdog_ns = 40000.0;
+            "enable_reset": watchdog_ns = 60000.0;
             "count": watchdog_ns = 1500000.0;
             "xcheck": watchdog_ns = 20000.0;
             default: fatal($sformatf("unknown run %s", test_name));
         endcase
         // fewer tiles take more groups per bin
         watchdog_ns = watchdog_ns * period * real'((64 + num_tiles - 1) / num_tiles) / 8.0;
-        case_name = (test_name == "xcheck") ? "short" : test_name;
+        case_name = test_name;
+        if (test_name == "xcheck") case_name = "short";
+        if (test_name == "enable_reset") case_name = "random";
         load_cases(case_name);
         core_period = period;
 
@@ -1414,6 +1714,10 @@ module haro_rast_tb;
         wait_core(20);
         if (!core_live || !apb_live) fatal("the clocks did not run during the first reset");
 
+        // Let bins in, since ENABLE leaves reset at 0
+        apb_expect(ADDR_CTRL, 32'h0);
+        apb_write(ADDR_CTRL, 32'h1);
+
         case (test_name)
             "workload": run_workload();
             "random": run_random();
@@ -1425,6 +1729,7 @@ module haro_rast_tb;
             "both_reset": run_both_reset();
             "apb": run_apb();
             "enable": run_enable();
+            "enable_reset": run_enable_reset();
             "count": run_count();
             default: run_xcheck();
         endcase
