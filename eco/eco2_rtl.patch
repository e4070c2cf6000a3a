diff -ruN a/rtl/celle_alf.sv b/rtl/celle_alf.sv
--- a/rtl/celle_alf.sv	2026-12-23 09:20:21.602821753 +0000
+++ b/rtl/celle_alf.sv	2026-12-23 09:20:26.523269162 +0000
@@ -67,7 +67,7 @@
   logic [1:0][8:0]  request_owned_last;
   logic [1:0][17:0] request_region_x;
   logic [1:0][20:0] request_region_y;
-  logic [1:0][1:0]  request_control;
+  logic [1:0][2:0]  request_control;
   logic [1:0]       start_ack;
   logic [1:0]       core_busy;
   logic             core_ready;
@@ -85,7 +85,7 @@
   logic [1:0][8:0]  owned_last;
   logic [1:0][17:0] region_x;
   logic [1:0][20:0] region_y;
-  logic [1:0][1:0]  control;
+  logic [1:0][2:0]  control;
   logic [1:0]       picture_busy;
 
   logic [1:0]       coef_request;
@@ -179,6 +179,7 @@
     .start(start),
     .start_parity(parity),
     .start_height(height),
+    .start_whole({control[1][2], control[0][2]}),
     .out_valid({out1_valid, out0_valid}),
     .out_ready({out1_ready, out0_ready}),
     .out_band_end({out1_band_end, out0_band_end}),
diff -ruN a/rtl/csr_port.sv b/rtl/csr_port.sv
--- a/rtl/csr_port.sv	2026-12-23 09:20:21.603273930 +0000
+++ b/rtl/csr_port.sv	2026-12-23 09:20:26.524386387 +0000
@@ -20,7 +20,7 @@
   output logic [1:0][8:0]  owned_last,
   output logic [1:0][17:0] region_x,
   output logic [1:0][20:0] region_y,
-  output logic [1:0][1:0]  control,
+  output logic [1:0][2:0]  control,
   input  logic [1:0]       start_ack,
   input  logic [1:0]       core_busy,
   input  logic             core_ready,
@@ -258,8 +258,8 @@
     assign region_x[s] = region_x_value;
     assign region_y[s] = region_y_value;
 
-    // Hold the filter bypass bits, cleared by a port reset like the geometry
-    logic [1:0] control_value;
+    // Hold the filter bypass and gate rule bits, cleared by a port reset like the geometry
+    logic [2:0] control_value;
     logic       control_load;
 
     assign control_load = writing & is_control & (slot == s) & ~slot_busy[s];
@@ -268,7 +268,7 @@
       if (!rst_n) begin
         control_value <= '0;
       end else if (control_load) begin
-        control_value <= wdata_pin[1:0];
+        control_value <= wdata_pin[2:0];
       end
     end
 
@@ -362,7 +362,7 @@
           read_value[14:8] = region_y[slot][13:7];
           read_value[22:16] = region_y[slot][20:14];
         end
-        3'd6: read_value[1:0] = control[slot];
+        3'd6: read_value[2:0] = control[slot];
         default: read_value = '0;
       endcase
     end else if (is_status) begin
diff -ruN a/rtl/dep_gate.sv b/rtl/dep_gate.sv
--- a/rtl/dep_gate.sv	2026-12-23 09:16:47.458882751 +0000
+++ b/rtl/dep_gate.sv	2026-12-23 09:20:30.240610098 +0000
@@ -15,6 +15,7 @@
   input  logic [1:0]       start,
   input  logic [1:0]       start_parity,
   input  logic [1:0][12:0] start_height,
+  input  logic [1:0]       start_whole,
   input  logic [1:0]       out_valid,
   input  logic [1:0]       out_ready,
   input  logic [1:0]       out_band_end,
@@ -29,12 +30,14 @@
 
   logic [1:0]  started;
   logic [1:0]  picture_parity;
+  logic [1:0]  picture_whole;
   logic        later_slot;
   logic [1:0]       running;
   logic [1:0][12:0] final_rows;
 
   logic [1:0]  started_next;
   logic [1:0]  parity_next;
+  logic [1:0]  whole_next;
   logic        later_next;
   logic        other;
   logic        deciding;
@@ -62,6 +65,7 @@
   for (genvar s = 0; s < 2; s++) begin : g_next
     assign started_next[s] = started[s] | start[s];
     assign parity_next[s] = start[s] ? start_parity[s] : picture_parity[s];
+    assign whole_next[s] = start[s] ? start_whole[s] : picture_whole[s];
   end
 
   assign later_next = start[1] | (~start[0] & later_slot);
@@ -70,10 +74,12 @@
     if (!rst_n) begin
       started <= '0;
       picture_parity <= '0;
+      picture_whole <= '0;
       later_slot <= 1'b0;
     end else begin
       started <= started_next;
       picture_parity <= parity_next;
+      picture_whole <= whole_next;
       later_slot <= later_next;
     end
   end
@@ -116,7 +122,10 @@
   assign other = ~request_slot;
   assign deciding = request & ~wait_low;
   assign parity_met = started_next[request_slot] & (parity_next[request_slot] == request_parity);
-  assign reference_met = (later_next != request_slot) | ~running[other] | (final_rows[other] > request_row);
+  // With the slot's WHOLE copy set, only the end of the other picture satisfies the reference.
+  assign reference_met = (later_next != request_slot)
+                       | ~running[other]
+                       | (~whole_next[request_slot] & (final_rows[other] > request_row));
   assign rule_holds = parity_met & reference_met;
 
   // Grant once and wait for the request to fall
diff -ruN a/rtl/slot_control.sv b/rtl/slot_control.sv
--- a/rtl/slot_control.sv	2026-12-23 09:20:21.603634096 +0000
+++ b/rtl/slot_control.sv	2026-12-23 09:20:26.525058097 +0000
@@ -13,7 +13,7 @@
   input  logic [1:0][8:0]  request_owned_last,
   input  logic [1:0][17:0] request_region_x,
   input  logic [1:0][20:0] request_region_y,
-  input  logic [1:0][1:0]  request_control,
+  input  logic [1:0][2:0]  request_control,
   output logic [1:0]       start_ack,
   output logic [1:0]       core_busy,
   output logic             core_ready,
@@ -27,7 +27,7 @@
   output logic [1:0][8:0]  owned_last,
   output logic [1:0][17:0] region_x,
   output logic [1:0][20:0] region_y,
-  output logic [1:0][1:0]  control
+  output logic [1:0][2:0]  control
 );
 
   localparam int MIN_WIDTH = 16;
@@ -73,7 +73,7 @@
     logic [8:0]  last_copy;
     logic [17:0] region_x_copy;
     logic [20:0] region_y_copy;
-    logic [1:0]  control_copy;
+    logic [2:0]  control_copy;
 
     // Synchronize the start request
     // The synchronizer resets to high, so only a real sample can arm the handshake after a reset.
