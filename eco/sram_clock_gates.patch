diff -Nru a/rtl/nct_ram_256x128.sv b/rtl/nct_ram_256x128.sv
--- a/rtl/nct_ram_256x128.sv	2026-12-22 00:28:49.876450278 +0000
+++ b/rtl/nct_ram_256x128.sv	2026-12-22 00:28:49.882026957 +0000
@@ -9,8 +9,22 @@
   output logic [127:0] rd_data
 );
 
+  logic clk_gated;
+
+  // Gate the clock with the chip enable
+  // The macro charges energy on every clock edge, and acts only on edges at
+  // which its chip enable is high, so idle edges are removed. The test enable
+  // stays low: no scan flop sits behind the gate, and in capture the gate
+  // follows the functional enable.
+  nct_icg u_clk_gate (
+    .clk        (clk),
+    .enable     (enable),
+    .test_enable(1'b0),
+    .clk_out    (clk_gated)
+  );
+
   fakeram_256x128 u_macro (
-    .clk    (clk),
+    .clk    (clk_gated),
     .ce_in  (enable),
     .we_in  (write),
     .addr_in(addr),
diff -Nru a/rtl/nct_ram_64x256.sv b/rtl/nct_ram_64x256.sv
--- a/rtl/nct_ram_64x256.sv	2026-12-22 00:28:49.878797933 +0000
+++ b/rtl/nct_ram_64x256.sv	2026-12-22 00:28:49.883549847 +0000
@@ -9,8 +9,22 @@
   output logic [255:0] rd_data
 );
 
+  logic clk_gated;
+
+  // Gate the clock with the chip enable
+  // The macro charges energy on every clock edge, and acts only on edges at
+  // which its chip enable is high, so idle edges are removed. The test enable
+  // stays low: no scan flop sits behind the gate, and in capture the gate
+  // follows the functional enable.
+  nct_icg u_clk_gate (
+    .clk        (clk),
+    .enable     (enable),
+    .test_enable(1'b0),
+    .clk_out    (clk_gated)
+  );
+
   fakeram7_64x256 u_macro (
-    .clk    (clk),
+    .clk    (clk_gated),
     .ce_in  (enable),
     .we_in  (write),
     .addr_in(addr),
diff -Nru a/rtl/nct_rf_128x64.sv b/rtl/nct_rf_128x64.sv
--- a/rtl/nct_rf_128x64.sv	2026-12-22 00:28:49.873683119 +0000
+++ b/rtl/nct_rf_128x64.sv	2026-12-22 00:28:49.880405101 +0000
@@ -12,13 +12,35 @@
   output logic [63:0] rd_data
 );
 
+  logic wr_clk_gated;
+  logic rd_clk_gated;
+
+  // Gate each port's clock with its own enable
+  // The macro charges energy on every clock edge, and acts only on edges at
+  // which its enable is high, so idle edges are removed. The test enable stays
+  // low: no scan flop sits behind these gates, and in capture the gates follow
+  // the functional enables.
+  nct_icg u_wr_gate (
+    .clk        (wr_clk),
+    .enable     (wr_en),
+    .test_enable(1'b0),
+    .clk_out    (wr_clk_gated)
+  );
+
+  nct_icg u_rd_gate (
+    .clk        (rd_clk),
+    .enable     (rd_en),
+    .test_enable(1'b0),
+    .clk_out    (rd_clk_gated)
+  );
+
   fakeregfile_128x64 u_macro (
-    .wclk     (wr_clk),
+    .wclk     (wr_clk_gated),
     .wen_in   (wr_en),
     .waddr_in (wr_addr),
     .wdata_in (wr_data),
     .wmask_in (wr_mask),
-    .rclk     (rd_clk),
+    .rclk     (rd_clk_gated),
     .ren_in   (rd_en),
     .raddr_in (rd_addr),
     .rdata_out(rd_data)
