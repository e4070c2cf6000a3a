diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -79,7 +79,7 @@
   "spec": "doc/specification.rst",
   "model": "model/celle_alf_model.py",
   "macros": [
-    "fakeram7_256x256",
+    "fakeram_256x128",
     "fakeram7_64x256",
     "fakeregfile_128x64"
   ],
diff -ruN a/tb/macro_clock_checks.sv b/tb/macro_clock_checks.sv
--- a/tb/macro_clock_checks.sv
+++ b/tb/macro_clock_checks.sv
@@ -189,6 +189,13 @@
   .enable(ce_in)
 );
 
+// Check each half of a split row store on its own. A bind whose module the design does not hold adds
+// no check, so the whole-word bind above stays for the designs that keep one macro per store.
+bind fakeram_256x128 gated_clock_check #(.PORT_CLOCK(1'b0), .PORT_NAME("clk")) u_clock_check (
+  .gated_clk(clk),
+  .enable(ce_in)
+);
+
 bind fakeregfile_128x64 gated_clock_check #(.PORT_CLOCK(1'b0), .PORT_NAME("clk")) u_read_clock_check (
   .gated_clk(rclk),
   .enable(ren_in)
diff -ruN a/tb/models/fakeram_256x128.sv b/tb/models/fakeram_256x128.sv
--- a/tb/models/fakeram_256x128.sv
+++ b/tb/models/fakeram_256x128.sv
@@ -0,0 +1,26 @@
+// Single-port 256 x 128 RAM model
+
+module fakeram_256x128 (
+  input  logic         clk,
+  input  logic         ce_in,
+  input  logic         we_in,
+  input  logic [7:0]   addr_in,
+  input  logic [127:0] wd_in,
+  output logic [127:0] rd_out
+);
+
+  logic [127:0] memory [256];
+
+  // Write the whole word and read the old one, as the macro does
+  always_ff @(posedge clk) begin
+    if (ce_in) begin
+      if (we_in) begin
+        memory[addr_in] <= wd_in;
+      end
+      rd_out <= memory[addr_in];
+    end else begin
+      rd_out <= 'x;
+    end
+  end
+
+endmodule
