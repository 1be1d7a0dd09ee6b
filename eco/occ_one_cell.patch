diff -Nru a/rtl/nct_clk_select.sv b/rtl/nct_clk_select.sv
--- a/rtl/nct_clk_select.sv
+++ b/rtl/nct_clk_select.sv
@@ -0,0 +1,46 @@
+// Three-way clock select
+
+module nct_clk_select (
+  input  logic fast_clk,
+  input  logic capture_clk,
+  input  logic scan_clk,
+  input  logic test_mode,
+  input  logic scan_en,
+  output logic clk_out
+);
+
+  logic fast_select;
+  logic capture_select;
+  logic scan_select;
+
+  // Build the decode from kit cells so that synthesis keeps the structure
+  // and case analysis on test_mode and scan_en reaches the mux cell.
+  INVx1_ASAP7_75t_L u_fast_select (
+    .A(test_mode),
+    .Y(fast_select)
+  );
+
+  NOR2x1_ASAP7_75t_L u_capture_select (
+    .A(fast_select),
+    .B(scan_en),
+    .Y(capture_select)
+  );
+
+  AND2x2_ASAP7_75t_L u_scan_select (
+    .A(test_mode),
+    .B(scan_en),
+    .Y(scan_select)
+  );
+
+  // Pass the selected clock
+  AO222x2_ASAP7_75t_L u_mux (
+    .A1(fast_clk),
+    .A2(fast_select),
+    .B1(capture_clk),
+    .B2(capture_select),
+    .C1(scan_clk),
+    .C2(scan_select),
+    .Y (clk_out)
+  );
+
+endmodule
diff -Nru a/rtl/nct_occ.sv b/rtl/nct_occ.sv
--- a/rtl/nct_occ.sv
+++ b/rtl/nct_occ.sv
@@ -17,7 +17,6 @@
   logic [2:0] close_count;
   logic       gate_enable;
   logic       capture_clk;
-  logic       test_clk;
 
   // Synchronize scan_en to the raw fast clock
   nct_sync u_scan_en_sync (
@@ -48,22 +47,18 @@
     .clk_out    (capture_clk)
   );
 
-  // Switch only while both inputs are low. The tester moves scan_en while
-  // scan_clk is low, and the gate is closed whenever scan_en is high or has
-  // just fallen, so neither switch can cut a pulse.
-  nct_clk_mux u_test_mux (
-    .clk0   (capture_clk),
-    .clk1   (scan_clk),
-    .select (scan_en),
-    .clk_out(test_clk)
-  );
-
-  // Keep the functional path clear of the gate
-  nct_clk_mux u_mode_mux (
-    .clk0   (fast_clk),
-    .clk1   (test_clk),
-    .select (test_mode),
-    .clk_out(clk_out)
+  // Pick the fast, capture or scan clock in one cell. While test_mode is high,
+  // scan_en moves only the capture and scan selects, and both of those inputs
+  // are low when it does: the tester moves scan_en while scan_clk is low, and
+  // the capture gate is closed whenever scan_en is high or has just fallen, so
+  // no switch can cut a pulse.
+  nct_clk_select u_output_mux (
+    .fast_clk   (fast_clk),
+    .capture_clk(capture_clk),
+    .scan_clk   (scan_clk),
+    .test_mode  (test_mode),
+    .scan_en    (scan_en),
+    .clk_out    (clk_out)
   );
 
 endmodule
