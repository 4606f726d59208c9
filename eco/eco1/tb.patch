diff --git a/tb/fulnek_tb.sv b/tb/fulnek_tb.sv
index 8b4dbd8..229325a 100644
--- a/tb/fulnek_tb.sv
+++ b/tb/fulnek_tb.sv
@@ -491,9 +491,10 @@ module fulnek_tb;
     } record_t;
 
     typedef struct {
-        int tag;
-        int status;
-        bit ambiguous;
+        int      tag;
+        int      status;
+        bit      ambiguous;
+        realtime at;
     } report_t;
 
     record_t outstanding [$];
@@ -518,6 +519,8 @@ module fulnek_tb;
     logic [3:0]  irq_enable_shadow = 4'd0;
     int          done_mark         = 0;
     int          error_mark        = 0;
+    int          done_cleared      = 0;
+    int          clear_window      = 0;
     bit          lost_expected     = 1'b0;
     bit          lost_free         = 1'b0;
     bit          refused_expected  = 1'b0;
@@ -737,6 +740,7 @@ module fulnek_tb;
             entry.tag       = tag;
             entry.status    = status;
             entry.ambiguous = 1'b0;
+            entry.at        = $realtime;
             reported.push_back(entry);
         end
         last_done_time   = $realtime;
@@ -793,6 +797,8 @@ module fulnek_tb;
         reported.delete();
         done_mark         = 0;
         error_mark        = 0;
+        done_cleared      = 0;
+        clear_window      = 0;
         lost_expected     = 1'b0;
         lost_free         = 1'b0;
         refused_expected  = 1'b0;
@@ -819,6 +825,19 @@ module fulnek_tb;
     // Register access
     // ==================================================================
 
+    // A write to DONE_COUNT clears it (release 1.3). The first done_cleared
+    // completions of reported were counted before the clear, and the next
+    // clear_window ones, handshaken less than CROSSING_NS before it, may
+    // still have been crossing and count on either side.
+    function automatic void note_clear();
+        done_cleared = reported.size();
+        clear_window = 0;
+        while (done_cleared > 0 && $realtime - reported[done_cleared - 1].at < CROSSING_NS) begin
+            done_cleared--;
+            clear_window++;
+        end
+    endfunction
+
     task automatic reg_write(input logic [11:0] offset, input logic [31:0] data,
                              output bit error, output bit aborted);
         logic [31:0] unused;
@@ -862,6 +881,9 @@ module fulnek_tb;
                     error_mark = reported.size();
                 end
             end
+            REG_DONE_COUNT: begin
+                note_clear();
+            end
             default: begin
             end
         endcase
@@ -1132,7 +1154,7 @@ module fulnek_tb;
             end
         end
         if (ambiguous >= 0) begin
-            if (int'(done_count[15:0]) == ((reported.size() - 1) & 16'hFFFF)) begin
+            if (int'(done_count[15:0]) == ((reported.size() - 1 - done_cleared) & 16'hFFFF)) begin
                 reported.delete(ambiguous);
                 lost_by_crossing = 1'b1;
                 if (ambiguous < done_mark) begin
@@ -1141,12 +1163,27 @@ module fulnek_tb;
                 if (ambiguous < error_mark) begin
                     error_mark--;
                 end
+                if (ambiguous < done_cleared) begin
+                    done_cleared--;
+                end
             end else begin
                 reported[ambiguous].ambiguous = 1'b0;
             end
         end
-        if (int'(done_count[15:0]) != (reported.size() & 16'hFFFF)) begin
-            fail($sformatf("%s: DONE_COUNT %0d, %0d completions expected", where, done_count[15:0], reported.size()));
+
+        // Completions in the window of the last clear count on the side that the read shows
+        if (clear_window != 0) begin
+            for (int counted = done_cleared; counted <= done_cleared + clear_window; counted++) begin
+                if (int'(done_count[15:0]) == ((reported.size() - counted) & 16'hFFFF)) begin
+                    done_cleared = counted;
+                    break;
+                end
+            end
+            clear_window = 0;
+        end
+        if (int'(done_count[15:0]) != ((reported.size() - done_cleared) & 16'hFFFF)) begin
+            fail($sformatf("%s: DONE_COUNT %0d, %0d completions expected (%0d since presetn, %0d of them before the last clear)",
+                           where, done_count[15:0], reported.size() - done_cleared, reported.size(), done_cleared));
         end
         if (reported.size() != 0) begin
             if (done_last[10:0] != {3'(reported[reported.size() - 1].status), 8'(reported[reported.size() - 1].tag)}) begin
@@ -1694,13 +1731,16 @@ module fulnek_tb;
         // Read-only registers ignore writes
         write_ok(REG_ID, 32'h0);
         write_ok(REG_STATUS, 32'hFFFF_FFFF);
-        write_ok(REG_DONE_COUNT, 32'hFFFF_FFFF);
         write_ok(REG_DONE_LAST, 32'hFFFF_FFFF);
         expect_read(REG_ID,         32'hFFFF_FFFF, ID_VALUE, "ID after write");
         expect_read(REG_STATUS,     32'hF,         32'h1,    "STATUS after write");
-        expect_read(REG_DONE_COUNT, 32'hFFFF,      32'h0,    "DONE_COUNT after write");
         expect_read(REG_DONE_LAST,  32'h7FF,       32'h0,    "DONE_LAST after write");
 
+        // Clear before any completion, DONE_LAST kept at its reset value
+        write_ok(REG_DONE_COUNT, 32'hFFFF_FFFF);
+        expect_read(REG_DONE_COUNT, 32'hFFFF,      32'h0,    "DONE_COUNT after a clear before any completion");
+        expect_read(REG_DONE_LAST,  32'h7FF,       32'h0,    "DONE_LAST after a clear before any completion");
+
         // Address bits 1:0 are ignored
         expect_read(12'h003, 32'hFFFF_FFFF, ID_VALUE, "ID at offset 0x003");
         write_ok(12'h016, 32'hCAFE_BAB8);
@@ -1815,9 +1855,166 @@ module fulnek_tb;
         expect_read(REG_IRQ_STATUS, 32'hF, 32'h5, "IRQ_STATUS after W1C of ERROR and REFUSED");
         check_irq_masks(4'h5, "DONE and LOST");
         write_ok(REG_IRQ_ENABLE, 32'h0);
+        done_count_clears(bad);
         check_pclk_state("apb end");
     endtask
 
+    // ------------------------------------------------------------------
+    // apb, continued: DONE_COUNT clears (release 1.3)
+    // ------------------------------------------------------------------
+
+    realtime irq_rose = -1.0;
+
+    always @(posedge irq) begin
+        irq_rose = $realtime;
+    end
+
+    // Sweep of the clear's write against a completion, in ns from the
+    // handshake's ready to the write's request
+    localparam realtime COLLISION_FIRST = -20.0;
+    localparam realtime COLLISION_LAST  = 95.0;
+    localparam realtime COLLISION_STEP  = 4.9;
+
+    // One completion of picture pic against a clear requested lead ns after
+    // pic_done_ready rises. The completion is counted on the pclk edge that
+    // raises IRQ_STATUS.DONE, seen on irq with only DONE enabled, and the
+    // clear acts on the edge that completes its write. The offset between
+    // them, in pclk cycles, is returned.
+    task automatic clear_collision(input int pic, input realtime lead, output int offset);
+        bit          error;
+        bit          aborted;
+        int          tag;
+        logic [31:0] expected;
+        write_ok(REG_IRQ_STATUS, 32'hF);
+        ready_mode     = 2;
+        pic_done_ready = 1'b0;
+        tag = next_tag();
+        push_must(pic, tag, 32'h0, 0);
+        for (int i = 0; i < 4000 && !pic_done_valid; i++) begin
+            @(posedge clk);
+        end
+        if (!pic_done_valid) begin
+            fail("clear collision: picture never offered on pic_done");
+        end
+        @(posedge clk);
+        #0.5;
+        irq_rose = -1.0;
+        fork
+            begin
+                #(lead < 0.0 ? -lead : 0.0);
+                @(posedge clk);
+                #0.5;
+                pic_done_ready = 1'b1;
+                @(posedge clk);
+                #0.5;
+                pic_done_ready = 1'b0;
+            end
+            begin
+                #(lead > 0.0 ? lead : 0.0);
+                reg_write(REG_DONE_COUNT, 32'hFFFF_FFFF, error, aborted);
+                if (error || aborted) begin
+                    fail($sformatf("clear collision: DONE_COUNT write gave pslverr %0b, aborted %0b", error, aborted));
+                end
+            end
+        join
+        for (int i = 0; i < 40 && irq_rose < 0.0; i++) begin
+            @(posedge pclk);
+        end
+        if (irq_rose < 0.0) begin
+            fail("clear collision: the completion never raised IRQ_STATUS.DONE");
+            offset = 99;
+            return;
+        end
+        offset = int'($floor((irq_rose - u_apb.completed_at) / pclk_period + 0.5));
+
+        // The clear counts first when both fall on one edge
+        expected = (offset >= 0) ? 32'h1 : 32'h0;
+        expect_read(REG_DONE_COUNT, 32'hFFFF, expected,
+                    $sformatf("DONE_COUNT with the completion counted %0d pclk cycles after the clear", offset));
+        expect_read(REG_DONE_LAST, 32'h7FF, {21'd0, 3'(pic_status[pic]), 8'(tag)},
+                    $sformatf("DONE_LAST with the completion counted %0d pclk cycles after the clear", offset));
+        expect_read(REG_IRQ_STATUS, 32'hF, 32'h3,
+                    $sformatf("IRQ_STATUS with the completion counted %0d pclk cycles after the clear", offset));
+        done_cleared = reported.size() - int'(expected);
+        clear_window = 0;
+    endtask
+
+    task automatic done_count_clears(input int pic);
+        logic [31:0] last;
+        logic [31:0] events;
+        bit          error;
+        bit          aborted;
+        int          hits [5];
+        int          offset;
+
+        // Clear alone: DONE_LAST, IRQ_STATUS and a queued picture stay
+        write_ok(REG_CTRL, 32'h0);
+        push_must(pic, next_tag(), 32'h0, 0);
+        expect_read(REG_STATUS, 32'hF, 32'hB, "STATUS before the clear alone");
+        reg_read(REG_DONE_LAST, last, error);
+        reg_read(REG_IRQ_STATUS, events, error);
+        write_ok(REG_DONE_COUNT, 32'h0000_BEEF);
+        expect_read(REG_DONE_COUNT, 32'hFFFF, 32'h0,  "DONE_COUNT after the clear alone");
+        expect_read(REG_DONE_LAST,  32'h7FF,  last,   "DONE_LAST after the clear alone");
+        expect_read(REG_IRQ_STATUS, 32'hF,    events, "IRQ_STATUS after the clear alone");
+        expect_read(REG_STATUS,     32'hF,    32'hB,  "STATUS after the clear alone");
+        write_ok(REG_CTRL, 32'h1);
+        wait_all_done(200_000.0);
+        wait_done_count(1, 200);
+
+        // rst_n alone, then the clear in the first pclk cycle after its release
+        reg_read(REG_DONE_LAST, last, error);
+        reg_read(REG_IRQ_STATUS, events, error);
+        #(OFF_GRID_NS);
+        rst_n = 1'b0;
+        #120.0;
+        rst_n = 1'b1;
+        reg_write(REG_DONE_COUNT, 32'hFFFF_FFFF, error, aborted);
+        if (error || aborted) begin
+            fail($sformatf("DONE_COUNT clear right after rst_n: pslverr %0b, aborted %0b", error, aborted));
+        end
+        expect_read(REG_DONE_COUNT, 32'hFFFF, 32'h0,  "DONE_COUNT after rst_n and a clear");
+        expect_read(REG_DONE_LAST,  32'h7FF,  last,   "DONE_LAST after rst_n and a clear");
+        expect_read(REG_IRQ_STATUS, 32'hF,    events, "IRQ_STATUS after rst_n and a clear");
+        wait_core_ready(200);
+
+        // Clear and completion on the same pclk edge and up to two edges apart
+        foreach (hits[i]) begin
+            hits[i] = 0;
+        end
+        write_ok(REG_IRQ_ENABLE, 32'h1);
+        for (realtime lead = COLLISION_FIRST; lead <= COLLISION_LAST; lead += COLLISION_STEP) begin
+            clear_collision(pic, lead, offset);
+            $display("clear collision: write requested %0.1f ns after ready, count edge %0d pclk cycles after the clear",
+                     lead, offset);
+            if (offset >= -2 && offset <= 2) begin
+                hits[offset + 2]++;
+            end
+        end
+        foreach (hits[i]) begin
+            if (hits[i] == 0) begin
+                fail($sformatf("clear collision: no completion counted %0d pclk cycles after the clear", i - 2));
+            end
+        end
+        ready_mode = 0;
+        write_ok(REG_IRQ_ENABLE, 32'h0);
+        check_pclk_state("apb after the clear collisions");
+
+        // presetn alone, then the clear in the first pclk cycle after its
+        // release, which leaves DONE_LAST at its reset value
+        #(OFF_GRID_NS);
+        presetn = 1'b0;
+        #120.0;
+        presetn = 1'b1;
+        reg_write(REG_DONE_COUNT, 32'hFFFF_FFFF, error, aborted);
+        if (error || aborted) begin
+            fail($sformatf("DONE_COUNT clear right after presetn: pslverr %0b, aborted %0b", error, aborted));
+        end
+        expect_read(REG_DONE_COUNT, 32'hFFFF, 32'h0, "DONE_COUNT after presetn and a clear");
+        expect_read(REG_DONE_LAST,  32'h7FF,  32'h0, "DONE_LAST after presetn and a clear");
+        wait_core_ready(200);
+    endtask
+
     // ------------------------------------------------------------------
     // core_reset: rst_n alone in mid-traffic
     // ------------------------------------------------------------------
@@ -1969,6 +2166,18 @@ module fulnek_tb;
             push_must(0, tag, spare_output(0, copy), 0);
             tags.push_back(tag);
         end
+
+        // DONE_COUNT cleared at a random time after the first new
+        // completion, with the second picture still in flight
+        for (int i = 0; i < 2_000_000 && reported.size() == 0; i++) begin
+            @(posedge clk);
+        end
+        #(real'(pick(0, 400_000)) / 1000.0);
+        if (outstanding.size() == 0 || !outstanding[0].started) begin
+            fail("apb_reset: no picture in flight at the DONE_COUNT clear");
+        end
+        $display("apb_reset: DONE_COUNT cleared %0.2f ns after the first completion", $realtime - reported[0].at);
+        write_ok(REG_DONE_COUNT, 32'(pick(0, 65535)));
         wait_all_done(watchdog_ns);
         check_done_order(tags, "apb_reset");
         wait_pclk(20);
