diff -ru a/rtl/celle_alf.sv b/rtl/celle_alf.sv
--- a/rtl/celle_alf.sv
+++ b/rtl/celle_alf.sv
@@ -190,6 +190,7 @@
   coef_store u_coef (
     .clk(clk),
     .rst_n(core_rst_n),
+    .scan_en(scan_en),
     .write_clk(pclk),
     .write_enable(coef_write),
     .write_address(coef_write_address),
diff -ru a/rtl/coef_store.sv b/rtl/coef_store.sv
--- a/rtl/coef_store.sv
+++ b/rtl/coef_store.sv
@@ -3,6 +3,7 @@
 module coef_store (
   input  logic            clk,
   input  logic            rst_n,
+  input  logic            scan_en,
 
   input  logic            write_clk,
   input  logic            write_enable,
@@ -53,6 +54,7 @@
 
   // Write on the port clock and read on the core clock
   sram_128x64 u_store (
+    .scan_en(scan_en),
     .write_clk(write_clk),
     .write_enable(write_enable),
     .write_address(write_address),
diff -ru a/rtl/row_store.sv b/rtl/row_store.sv
--- a/rtl/row_store.sv
+++ b/rtl/row_store.sv
@@ -188,6 +188,7 @@
   for (genvar m = 0; m < 3; m++) begin : macros
     sram_256x256 u_sram (
       .clk(clk),
+      .scan_en(scan_en),
       .enable(access_valid & access_macro[m]),
       .write(access_write),
       .address(access_address),
diff -ru a/rtl/sram_128x64.sv b/rtl/sram_128x64.sv
--- a/rtl/sram_128x64.sv
+++ b/rtl/sram_128x64.sv
@@ -1,6 +1,7 @@
 // Coefficient register file
 
 module sram_128x64 (
+  input  logic        scan_en,
   input  logic        write_clk,
   input  logic        write_enable,
   input  logic [6:0]  write_address,
@@ -12,13 +13,31 @@
   output logic [63:0] read_data
 );
 
+  logic macro_write_clk;
+  logic macro_read_clk;
+
+  // Clock each port of the macro only in the cycles that use it
+  clock_gate u_write_gate (
+    .clk(write_clk),
+    .enable(write_enable),
+    .test_enable(scan_en),
+    .gated_clk(macro_write_clk)
+  );
+
+  clock_gate u_read_gate (
+    .clk(read_clk),
+    .enable(read_enable),
+    .test_enable(scan_en),
+    .gated_clk(macro_read_clk)
+  );
+
   fakeregfile_128x64 u_macro (
-    .wclk(write_clk),
+    .wclk(macro_write_clk),
     .wen_in(write_enable),
     .waddr_in(write_address),
     .wdata_in(write_data),
     .wmask_in(write_mask),
-    .rclk(read_clk),
+    .rclk(macro_read_clk),
     .ren_in(read_enable),
     .raddr_in(read_address),
     .rdata_out(read_data)
diff -ru a/rtl/sram_256x256.sv b/rtl/sram_256x256.sv
--- a/rtl/sram_256x256.sv
+++ b/rtl/sram_256x256.sv
@@ -2,6 +2,7 @@
 
 module sram_256x256 (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         enable,
   input  logic         write,
   input  logic [7:0]   address,
@@ -9,8 +10,19 @@
   output logic [255:0] read_data
 );
 
-  fakeram7_256x256 u_macro (
+  logic macro_clk;
+
+  // Clock the macro only in the cycles that access it. The enable comes from registers, so the gate
+  // opens for exactly the edges at which ce_in is high; shift passes every edge.
+  clock_gate u_gate (
     .clk(clk),
+    .enable(enable),
+    .test_enable(scan_en),
+    .gated_clk(macro_clk)
+  );
+
+  fakeram7_256x256 u_macro (
+    .clk(macro_clk),
     .ce_in(enable),
     .we_in(write),
     .addr_in(address),
