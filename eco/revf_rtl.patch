diff -ruN a/rtl/sram_256x256.sv b/rtl/sram_256x256.sv
--- a/rtl/sram_256x256.sv	2026-12-24 15:12:00.824660386 +0000
+++ b/rtl/sram_256x256.sv	2026-12-24 15:14:28.245415210 +0000
@@ -10,24 +10,43 @@
   output logic [255:0] read_data
 );
 
-  logic macro_clk;
+  logic low_clk;
+  logic high_clk;
 
-  // Clock the macro only in the cycles that access it. The enable comes from registers, so the gate
-  // opens for exactly the edges at which ce_in is high; shift passes every edge.
-  clock_gate u_gate (
+  // Clock the halves only in the cycles that access the store. The enable comes from registers, so
+  // each gate opens for exactly the edges at which ce_in is high; shift passes every edge. Each half
+  // has a gate of its own, because the largest gate gives two clock pins an edge over 60 ps at TT.
+  clock_gate u_low_gate (
     .clk(clk),
     .enable(enable),
     .test_enable(scan_en),
-    .gated_clk(macro_clk)
+    .gated_clk(low_clk)
   );
 
-  fakeram7_256x256 u_macro (
-    .clk(macro_clk),
+  clock_gate u_high_gate (
+    .clk(clk),
+    .enable(enable),
+    .test_enable(scan_en),
+    .gated_clk(high_clk)
+  );
+
+  // Bits 127 to 0 and 255 to 128, each in a macro of its own with the same address and enables
+  fakeram_256x128 u_low_half (
+    .clk(low_clk),
+    .ce_in(enable),
+    .we_in(write),
+    .addr_in(address),
+    .wd_in(write_data[127:0]),
+    .rd_out(read_data[127:0])
+  );
+
+  fakeram_256x128 u_high_half (
+    .clk(high_clk),
     .ce_in(enable),
     .we_in(write),
     .addr_in(address),
-    .wd_in(write_data),
-    .rd_out(read_data)
+    .wd_in(write_data[255:128]),
+    .rd_out(read_data[255:128])
   );
 
 endmodule
