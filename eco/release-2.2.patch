diff --git a/rtl/apb_regs.sv b/rtl/apb_regs.sv
index e319f6a..7394163 100644
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -22,6 +22,7 @@ module apb_regs #(
 );
 
     localparam logic [15:0] IDENTITY = 16'h4852;
+    localparam logic [7:0]  REVISION = 8'h22;
 
     // Synchronized core state
     logic        core_reset_n_sync;
@@ -32,6 +33,7 @@ module apb_regs #(
     // Registers
     logic        enable_q;
     logic        error_q;
+    logic        access_error_q;
     logic        toggle_reference_q;
     logic        core_out_q;
     logic        core_settled_q;
@@ -47,6 +49,7 @@ module apb_regs #(
     logic        invalid_q;
     logic        aligned;
     logic        write_access;
+    logic        error_access;
     logic        core_hold;
     logic [15:0] count_binary;
 
@@ -119,6 +122,20 @@ module apb_regs #(
         end
     end
 
+    // Record an access that ends with PSLVERR
+    // The bit stays on the ungated apb_clk, so an access made while the core is in reset is kept.
+    assign error_access = apb_psel & apb_penable & apb_pready & apb_pslverr;
+
+    always_ff @(posedge apb_clk) begin
+        if (!rst_n) begin
+            access_error_q <= 1'b0;
+        end else if (error_access) begin
+            access_error_q <= 1'b1;
+        end else if (write_access && select_error_q && apb_pwdata[1]) begin
+            access_error_q <= 1'b0;
+        end
+    end
+
     // Follow the overflow toggle
     // The reference has no reset: it loads from the synchronizer in every cycle, also in either reset.
     always_ff @(posedge apb_clk) begin
@@ -150,7 +167,7 @@ module apb_regs #(
     always_comb begin
         apb_prdata = 32'd0;
         if (select_id_q) begin
-            apb_prdata = {IDENTITY, 8'd0, 8'(NUM_TILES)};
+            apb_prdata = {IDENTITY, REVISION, 8'(NUM_TILES)};
         end
         if (select_ctrl_q) begin
             apb_prdata = {31'd0, enable_q};
@@ -162,7 +179,7 @@ module apb_regs #(
             apb_prdata = {16'd0, count_held_q};
         end
         if (select_error_q) begin
-            apb_prdata = {31'd0, error_q};
+            apb_prdata = {30'd0, access_error_q, error_q};
         end
     end
 
diff --git a/tb/haro_rast_tb.sv b/tb/haro_rast_tb.sv
index bb058ad..f840ba8 100644
--- a/tb/haro_rast_tb.sv
+++ b/tb/haro_rast_tb.sv
@@ -20,6 +20,11 @@ module haro_rast_tb;
     localparam logic [31:0] STATUS_STOPPED = 32'h02;
     localparam logic [31:0] STATUS_BUFFERS = 32'h3C;
 
+    localparam logic [15:0] ID_IDENTITY = 16'h4852;
+    localparam logic [7:0] ID_REVISION = 8'h22;
+    localparam logic [31:0] ERROR_LIST_OVERFLOW = 32'h1;
+    localparam logic [31:0] ERROR_ACCESS = 32'h2;
+
     // Early termination timing, in grid slots of 4 cycles
     // A group is closed this many slots after the record that stops its last pixel: the 30 cycles that
     // a record may take to reach the accumulators, the feeder ahead of the tiles and the status return.
@@ -594,6 +599,39 @@ module haro_rast_tb;
         if (!write && data !== 32'h0) fail($sformatf("erroneous read of 0x%03h gave 0x%08h, not 0", address, data));
     endtask
 
+    // ID, with REVISION judged on its own
+    function automatic logic [31:0] id_value();
+        return {ID_IDENTITY, ID_REVISION, 8'(num_tiles)};
+    endfunction
+
+    task automatic apb_expect_id(input string label);
+        logic [31:0] data;
+        apb_read(ADDR_ID, data);
+        if (data[15:8] !== ID_REVISION) begin
+            fail($sformatf("%s: ID.REVISION reads 0x%02h, expected 0x%02h", label, data[15:8], ID_REVISION));
+        end
+        if ({data[31:16], data[7:0]} !== {ID_IDENTITY, 8'(num_tiles)}) begin
+            fail($sformatf("%s: ID reads 0x%08h, expected 0x%08h", label, data, id_value()));
+        end
+    endtask
+
+    task automatic expect_error_bits(input logic [31:0] value, input string label);
+        logic [31:0] data;
+        apb_read(ADDR_ERROR, data);
+        if (data !== value) fail($sformatf("%s: ERROR reads 0x%08h, expected 0x%08h", label, data, value));
+    endtask
+
+    // Make an access with PSLVERR and see ACCESS_ERROR set beside the other bit
+    task automatic access_error_set(input logic write, input logic [11:0] address, input logic [31:0] data,
+                                    input logic [31:0] unchanged);
+        string label;
+        if (write) label = $sformatf("write of 0x%03h", address);
+        else label = $sformatf("read of 0x%03h", address);
+        expect_error_bits(unchanged, {"before the ", label});
+        apb_expect_error(write, address, data);
+        expect_error_bits(unchanged | ERROR_ACCESS, {"after the ", label});
+    endtask
+
     // Poll a register until its masked value matches, one read per access
     task automatic apb_poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                             input int limit);
@@ -789,7 +827,7 @@ module haro_rast_tb;
                     wait (apb_rst_n);
                 end
                 apb_expect(ADDR_CTRL, 32'h0);
-                apb_expect(ADDR_ERROR, 32'h0);
+                expect_error_bits(32'h0, "after both resets");
                 apb_write(ADDR_CTRL, 32'h1);
             end
             begin
@@ -1064,6 +1102,32 @@ module haro_rast_tb;
         apb_expect(ADDR_ERROR, 32'h0);
         expect_not_done(7);
 
+        // The bit is kept on the ungated apb_clk, so accesses made while the core is held in reset set and
+        // clear it as at any other time.
+        note("core reset: ACCESS_ERROR kept through a core reset, and set and cleared while the core is held in reset");
+        access_error_set(1'b0, 12'h018, 32'h0, 32'h0);
+        core_reset_pulse(64, 0.17);
+        expect_error_bits(ERROR_ACCESS, "after a core reset alone");
+        @(negedge core_clk);
+        #(0.07);
+        start_core_reset();
+        // wait until the APB side holds the core's state
+        repeat (8) @(posedge apb_clk);
+        expect_error_bits(ERROR_ACCESS, "in a core reset");
+        apb_write(ADDR_ERROR, ERROR_LIST_OVERFLOW);
+        expect_error_bits(ERROR_ACCESS, "after a write of 1 to LIST_OVERFLOW alone in a core reset");
+        apb_write(ADDR_ERROR, ERROR_ACCESS);
+        expect_error_bits(32'h0, "after a write of 1 to ACCESS_ERROR in a core reset");
+        access_error_set(1'b1, 12'h007, 32'hFFFF_FFFF, 32'h0);
+        apb_write(ADDR_ERROR, 32'hFFFF_FFFF);
+        expect_error_bits(32'h0, "after a write of ones to ERROR in a core reset");
+        access_error_set(1'b0, 12'h100, 32'h0, 32'h0);
+        if (core_rst_n !== 1'b0) fatal("the core reset ended before the accesses");
+        end_core_reset(64);
+        for (int i = 0; i < 10; i++) expect_error_bits(ERROR_ACCESS, "after the core reset ends");
+        apb_write(ADDR_ERROR, ERROR_ACCESS);
+        apb_expect(ADDR_ERROR, 32'h0);
+
         note("core reset: in mid-count, with BIN_COUNT read throughout");
         for (int round = 0; round < 4; round++) begin
             int first;
@@ -1114,12 +1178,13 @@ module haro_rast_tb;
         fork
             send_bins(0, 5);
             begin
+                access_error_set(1'b0, 12'h014, 32'h0, 32'h0);
                 wait_done(0, 20000);
                 wait_core(150);
                 apb_reset_pulse(4, 1.3);
-                apb_expect(ADDR_ID, 32'h4852_0000 | num_tiles);
+                apb_expect_id("after an APB reset");
                 apb_expect(ADDR_CTRL, 32'h0);
-                apb_expect(ADDR_ERROR, 32'h0);
+                expect_error_bits(32'h0, "after an APB reset mid-traffic");
                 apb_write(ADDR_CTRL, 32'h1);
             end
         join
@@ -1160,11 +1225,12 @@ module haro_rast_tb;
         join
         wait_done(6, 20000);
 
-        note("APB reset: after one overflowed bin, ERROR clears and stays clear");
+        note("APB reset: after one overflowed bin and an access with PSLVERR, ERROR clears and stays clear");
         send_bin(7);
         apb_poll(ADDR_ERROR, 32'hFFFF_FFFF, 32'h1, 10);
+        access_error_set(1'b1, 12'h80C, 32'hFFFF_FFFF, ERROR_LIST_OVERFLOW);
         apb_reset_pulse(4, 0.9);
-        apb_expect(ADDR_ERROR, 32'h0);
+        expect_error_bits(32'h0, "after an APB reset with both bits set");
         for (int i = 0; i < 10; i++) apb_expect(ADDR_ERROR, 32'h0);
         apb_expect(ADDR_CTRL, 32'h0);
         apb_write(ADDR_CTRL, 32'h1);
@@ -1207,6 +1273,8 @@ module haro_rast_tb;
             expect_bin_count(10 + round);
         end
 
+        access_error_reset();
+
         // A header offered just as an APB reset falls is taken at once, ENABLE being 1 until the reset has
         // crossed, and one offered from the fourth core_clk edge after the fifth apb_clk edge must wait
         note("APB reset: a header offered on each core_clk edge from the 3rd to the 6th after apb_rst_n falls");
@@ -1224,6 +1292,107 @@ module haro_rast_tb;
         expect_bin_count(23);
     endtask
 
+    // APB resets around an access with PSLVERR: ERROR reads 0 after each
+    task automatic access_error_reset();
+        int completed;
+        int cut;
+
+        // The bench's master is reset with the domain and drops an access that has not completed.
+        note("APB reset: around an access with PSLVERR, the master reset with the domain, at five offsets");
+        for (int round = 0; round < 5; round++) begin
+            logic [31:0] data;
+            logic error;
+            bit aborted;
+            string label;
+            label = $sformatf("APB reset %0.1f ns into an access with PSLVERR", 0.2 + 4.1 * round);
+            expect_error_bits(32'h0, {"before the ", label});
+            @(negedge apb_clk);
+            fork
+                begin
+                    apb_access(round % 2, 12'h404, 32'hFFFF_FFFF, data, error, aborted);
+                end
+                begin
+                    // fall before the setup phase's edge, in the access phase or after the access
+                    @(negedge apb_clk);
+                    #(0.2 + 4.1 * round);
+                    apb_rst_n = 1'b0;
+                    apb_master_reset();
+                    repeat (4) @(posedge apb_clk);
+                    #(1.1);
+                    apb_rst_n = 1'b1;
+                end
+            join
+            if (!aborted && error !== 1'b1) fail($sformatf("%s: the access completed without PSLVERR", label));
+            expect_error_bits(32'h0, {"after an ", label});
+            if (aborted) note($sformatf("%s: the access was cut", label));
+            else note($sformatf("%s: the access completed", label));
+        end
+
+        // Here the master holds its access through the fall, so that its access phase ends on the 1st to the
+        // 5th edge after it. An access that ends before apb_pready falls completes and sets the bit.
+        note("APB reset: an access with PSLVERR whose access phase ends on the 1st to the 5th apb_clk edge after the fall");
+        completed = 0;
+        cut = 0;
+        for (int round = 1; round <= 5; round++) begin
+            int previous;
+            logic [31:0] data;
+            string label;
+            label = $sformatf("access with PSLVERR ending on the %0d%s apb_clk edge after apb_rst_n fell", round,
+                              ordinal(round));
+            expect_error_bits(32'h0, {"before the ", label});
+            @(negedge apb_clk);
+            previous = apb_transfers;
+            if (round == 1) begin
+                apb_psel = 1'b1;
+                apb_pwrite = 1'b0;
+                apb_paddr = 12'h00E;
+                @(negedge apb_clk);
+                apb_penable = 1'b1;
+                #(0.3);
+                apb_rst_n = 1'b0;
+            end else begin
+                #(0.3);
+                apb_rst_n = 1'b0;
+                repeat (round - 2) @(negedge apb_clk);
+                apb_psel = 1'b1;
+                apb_pwrite = round % 2;
+                apb_paddr = 12'h00E;
+                apb_pwdata = 32'hFFFF_FFFF;
+                @(negedge apb_clk);
+                apb_penable = 1'b1;
+            end
+            @(negedge apb_clk);
+            if (apb_transfers != previous) begin
+                completed = completed + 1;
+                if (apb_read_error !== 1'b1) fail($sformatf("%s: it completed without PSLVERR", label));
+                if (!apb_pwrite && apb_read_data !== 32'h0) begin
+                    fail($sformatf("%s: it read 0x%08h, not 0", label, apb_read_data));
+                end
+                note($sformatf("%s: completed", label));
+            end else begin
+                cut = cut + 1;
+                note($sformatf("%s: cut, apb_pready low", label));
+            end
+            apb_master_reset();
+            while (apb_fall_edges < 6) @(posedge apb_clk);
+            #(1.1);
+            apb_rst_n = 1'b1;
+
+            // read ERROR in the first cycle after the reset
+            apb_first_access(1'b0, ADDR_ERROR, 32'h0, {"ERROR after the APB reset over an ", label}, data);
+            if (data !== 32'h0) begin
+                fail($sformatf("after the APB reset over an %s: ERROR reads 0x%08h in the first apb_clk cycle, expected 0",
+                               label, data));
+            end
+        end
+        if (completed == 0 || cut == 0) begin
+            fail($sformatf("the accesses across the fall of apb_rst_n did not reach both outcomes: %0d completed, %0d cut",
+                           completed, cut));
+        end
+        apb_expect(ADDR_CTRL, 32'h0);
+        apb_write(ADDR_CTRL, 32'h1);
+    endtask
+
     // Offer a header as an APB reset acts, with ENABLE at 1 and a list buffer free
     // It may be taken up to the third core_clk edge after the fifth apb_clk edge that follows the fall
     // of apb_rst_n, and otherwise waits for ENABLE to be written 1 again. The header is offered on core_clk
@@ -1299,6 +1468,9 @@ module haro_rast_tb;
             apart = (round % 2) == 0;
             release_kind = apart ? "APB released first" : "released together";
             ready_mode = READY_ALWAYS;
+
+            // Leave ACCESS_ERROR set, so that the APB reset must clear it
+            access_error_set(round % 2, 12'hFFC - 12'(4 * round), 32'h0, 32'h0);
             fork
                 send_bin(cut);
                 begin
@@ -1336,11 +1508,11 @@ module haro_rast_tb;
         logic [11:0] unmapped [6] = '{12'h014, 12'h018, 12'h100, 12'h404, 12'h80C, 12'hFFC};
         logic [11:0] unaligned [6] = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h007, 12'h011};
         note("APB: reset values, with CTRL after its first write");
-        apb_expect(ADDR_ID, 32'h4852_0000 | num_tiles);
+        apb_expect_id("reset value");
         apb_expect(ADDR_CTRL, 32'h1);
         apb_expect(ADDR_STATUS, STATUS_IDLE);
         apb_expect(ADDR_BIN_COUNT, 32'h0);
-        apb_expect(ADDR_ERROR, 32'h0);
+        expect_error_bits(32'h0, "reset value, after good reads and writes");
 
         note("APB: CTRL bits");
         apb_write(ADDR_CTRL, 32'hFFFF_FFFE);
@@ -1354,10 +1526,12 @@ module haro_rast_tb;
         apb_write(ADDR_ID, 32'hFFFF_FFFF);
         apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
         apb_write(ADDR_BIN_COUNT, 32'hFFFF_FFFF);
-        apb_expect(ADDR_ID, 32'h4852_0000 | num_tiles);
+        apb_expect_id("after a write of ones");
         apb_expect(ADDR_STATUS, STATUS_IDLE);
         apb_expect(ADDR_BIN_COUNT, 32'h0);
         apb_expect(ADDR_CTRL, 32'h1);
+        apb_write(ADDR_ERROR, 32'hFFFF_FFFF);
+        expect_error_bits(32'h0, "after good accesses to every register");
 
         note("APB: an overflowed bin sets ERROR, which only a write of 1 clears");
         ready_mode = READY_ALWAYS;
@@ -1368,32 +1542,67 @@ module haro_rast_tb;
         apb_write(ADDR_ERROR, 32'hFFFF_FFFE);
         apb_expect(ADDR_ERROR, 32'h1);
 
-        note("APB: unmapped and unaligned addresses");
+        // Each access sets ACCESS_ERROR, and a write of 2 clears it and leaves LIST_OVERFLOW
+        note("APB: unmapped and unaligned addresses, each setting ACCESS_ERROR, cleared alone by a write of 2");
         foreach (unmapped[i]) begin
-            apb_expect_error(1'b0, unmapped[i], 32'h0);
-            apb_expect_error(1'b1, unmapped[i], 32'h0);
+            access_error_set(1'b0, unmapped[i], 32'h0, ERROR_LIST_OVERFLOW);
+            apb_write(ADDR_ERROR, ERROR_ACCESS);
+            access_error_set(1'b1, unmapped[i], 32'h0, ERROR_LIST_OVERFLOW);
+            apb_write(ADDR_ERROR, ERROR_ACCESS);
         end
         foreach (unaligned[i]) begin
-            apb_expect_error(1'b0, unaligned[i], 32'h0);
+            access_error_set(1'b0, unaligned[i], 32'h0, ERROR_LIST_OVERFLOW);
+            apb_write(ADDR_ERROR, ERROR_ACCESS);
         end
-        apb_expect_error(1'b1, 12'h005, 32'h0);
-        apb_expect_error(1'b1, 12'h011, 32'h1);
+        access_error_set(1'b1, 12'h005, 32'h0, ERROR_LIST_OVERFLOW);
+        apb_write(ADDR_ERROR, ERROR_ACCESS);
+        access_error_set(1'b1, 12'h011, 32'h1, ERROR_LIST_OVERFLOW);
+        apb_write(ADDR_ERROR, ERROR_ACCESS);
+        access_error_set(1'b1, 12'h012, 32'hFFFF_FFFF, ERROR_LIST_OVERFLOW);
         apb_expect(ADDR_CTRL, 32'h1);
+        apb_write(ADDR_ERROR, ERROR_ACCESS);
         apb_expect(ADDR_ERROR, 32'h1);
+
+        // Only ERROR shows the bit, and only a write of 1 to ERROR bit 1 clears it
+        note("APB: ACCESS_ERROR against good accesses to every register and against writes of 0");
+        access_error_set(1'b0, 12'h013, 32'h0, ERROR_LIST_OVERFLOW);
+        wait_drained(50000);
+        apb_expect_id("with ACCESS_ERROR set");
+        apb_expect(ADDR_CTRL, 32'h1);
+        apb_poll(ADDR_STATUS, 32'hFFFF_FFFF, STATUS_IDLE, 10);
+        expect_bin_count(1);
+        apb_expect_error(1'b0, 12'h012, 32'h0);
+        apb_expect_error(1'b0, 12'h014, 32'h0);
+        apb_write(ADDR_ID, 32'hFFFF_FFFF);
+        apb_write(ADDR_CTRL, 32'hFFFF_FFFF);
+        apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
+        apb_write(ADDR_BIN_COUNT, 32'hFFFF_FFFF);
+        expect_error_bits(32'h3, "after writes of ones to the other registers");
+        apb_write(ADDR_ERROR, 32'h0);
+        expect_error_bits(32'h3, "after a write of 0");
+        apb_write(ADDR_ERROR, 32'hFFFF_FFFC);
+        expect_error_bits(32'h3, "after a write of 0 to bits 1 and 0");
+        apb_write(ADDR_ERROR, 32'hFFFF_FFFD);
+        expect_error_bits(ERROR_ACCESS, "after a write of 1 to LIST_OVERFLOW alone");
+        apb_expect(ADDR_CTRL, 32'h1);
+
+        note("APB: a second overflowed bin sets LIST_OVERFLOW beside ACCESS_ERROR, and one write clears both");
+        send_bin(0);
+        apb_poll(ADDR_ERROR, 32'hFFFF_FFFF, 32'h3, 10);
         apb_write(ADDR_ERROR, 32'hFFFF_FFFF);
         apb_expect(ADDR_ERROR, 32'h0);
 
         note("APB: BIN_COUNT");
         send_bins(1, 2);
         wait_drained(50000);
-        expect_bin_count(3);
+        expect_bin_count(4);
         apb_expect(ADDR_STATUS, STATUS_IDLE);
         apb_expect(ADDR_ERROR, 32'h0);
 
         // Bit 12 of the Gray count first rises at 4096 bins, and each bin takes at least its 256 result beats.
         note("APB: BIN_COUNT past 4096 bins");
         send_count_bins(2, bin_count - 2, 1, 4100);
-        expect_bin_count(3 + 4100 + 1);
+        expect_bin_count(4 + 4100 + 1);
         apb_poll(ADDR_STATUS, 32'hFFFF_FFFF, STATUS_IDLE, 10);
     endtask
 
@@ -1704,7 +1913,7 @@ module haro_rast_tb;
         ready_mode = READY_ALWAYS;
         send_bins(0, 3);
         wait_drained(20000);
-        apb_expect(ADDR_ID, 32'h4852_0000 | num_tiles);
+        apb_expect(ADDR_ID, id_value());
         apb_expect(ADDR_STATUS, STATUS_IDLE);
         expect_bin_count(4);
     endtask
diff --git a/tb/rate/haro_rast_rate_tb.sv b/tb/rate/haro_rast_rate_tb.sv
index b640c43..af3cfc8 100644
--- a/tb/rate/haro_rast_rate_tb.sv
+++ b/tb/rate/haro_rast_rate_tb.sv
@@ -16,6 +16,7 @@ module haro_rast_rate_tb;
     localparam logic [11:0] ADDR_BIN_COUNT = 12'h00C;
 
     localparam logic [15:0] ID_CODE = 16'h4852;
+    localparam logic [7:0] ID_REVISION = 8'h22;
     localparam logic [31:0] STATUS_IDLE = 32'h01;
 
     // apb_clk of 10 ns, started off the core_clk edges
@@ -418,7 +419,7 @@ module haro_rast_rate_tb;
 
         // Check the block and let headers in, since ENABLE leaves reset at 0
         apb_read(ADDR_ID, id);
-        if (id[31:16] !== ID_CODE || id[15:8] !== 8'h0 || id[7:0] == 8'h0) begin
+        if (id[31:16] !== ID_CODE || id[15:8] !== ID_REVISION || id[7:0] == 8'h0) begin
             fail($sformatf("ID reads 0x%08h", id));
             finish_run();
         end
