diff --git a/rtl/top/fulnek_apb_regs.sv b/rtl/top/fulnek_apb_regs.sv
index bad8df8..f3d860c 100644
--- a/rtl/top/fulnek_apb_regs.sv
+++ b/rtl/top/fulnek_apb_regs.sv
@@ -82,6 +82,8 @@ module fulnek_apb_regs (
     logic        header_clk;
     logic        output_clk;
     logic        done_clk;
+    logic        done_clear;
+    logic        done_enable;
 
     assign core_clear = !core_ready;
 
@@ -271,9 +273,15 @@ module fulnek_apb_regs (
     // Completions
     // ==============================================================
 
+    // A write to DONE_COUNT clears it, and a completion in the same
+    // cycle counts after the clear. DONE_LAST loads only on a completion,
+    // since the gate now also opens for the write.
+    assign done_clear  = write_access && (index == DONE_COUNT);
+    assign done_enable = completion_valid || done_clear;
+
     fulnek_clock_gate u_done_gate (
         .clk         (pclk),
-        .enable      (completion_valid),
+        .enable      (done_enable),
         .test_enable (scan_en),
         .gated_clk   (done_clk)
     );
@@ -284,9 +292,15 @@ module fulnek_apb_regs (
             done_tag    <= '0;
             done_status <= '0;
         end else begin
-            done_count  <= done_count + 16'd1;
-            done_tag    <= completion_data[7:0];
-            done_status <= completion_data[10:8];
+            if (done_clear) begin
+                done_count <= 16'(completion_valid);
+            end else begin
+                done_count <= done_count + 16'd1;
+            end
+            if (completion_valid) begin
+                done_tag    <= completion_data[7:0];
+                done_status <= completion_data[10:8];
+            end
         end
     end
 
