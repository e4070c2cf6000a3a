diff -ruN a/rtl/sram_256x256.sv b/rtl/sram_256x256.sv
--- a/rtl/sram_256x256.sv	2026-12-24 15:12:00.824660386 +0000
+++ b/rtl/sram_256x256.sv	2026-12-24 15:12:00.827152803 +0000
@@ -12,8 +12,8 @@
 
   logic macro_clk;
 
-  // Clock the macro only in the cycles that access it. The enable comes from registers, so the gate
-  // opens for exactly the edges at which ce_in is high; shift passes every edge.
+  // Clock both halves only in the cycles that access the store. The enable comes from registers, so
+  // the gate opens for exactly the edges at which ce_in is high; shift passes every edge.
   clock_gate u_gate (
     .clk(clk),
     .enable(enable),
@@ -21,13 +21,23 @@
     .gated_clk(macro_clk)
   );
 
-  fakeram7_256x256 u_macro (
+  // Bits 127 to 0 and 255 to 128, each in a macro of its own with the same address and enables
+  fakeram_256x128 u_low_half (
     .clk(macro_clk),
     .ce_in(enable),
     .we_in(write),
     .addr_in(address),
-    .wd_in(write_data),
-    .rd_out(read_data)
+    .wd_in(write_data[127:0]),
+    .rd_out(read_data[127:0])
+  );
+
+  fakeram_256x128 u_high_half (
+    .clk(macro_clk),
+    .ce_in(enable),
+    .we_in(write),
+    .addr_in(address),
+    .wd_in(write_data[255:128]),
+    .rd_out(read_data[255:128])
   );
 
 endmodule
