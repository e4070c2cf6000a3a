diff -ru a/rtl/celle_alf.sv b/rtl/celle_alf.sv
--- a/rtl/celle_alf.sv	2026-12-23 01:04:03.179387472 +0000
+++ b/rtl/celle_alf.sv	2026-12-23 01:04:03.305392067 +0000
@@ -67,6 +67,7 @@
   logic [1:0][8:0]  request_owned_last;
   logic [1:0][17:0] request_region_x;
   logic [1:0][20:0] request_region_y;
+  logic [1:0][1:0]  request_control;
   logic [1:0]       start_ack;
   logic [1:0]       core_busy;
   logic             core_ready;
@@ -84,6 +85,7 @@
   logic [1:0][8:0]  owned_last;
   logic [1:0][17:0] region_x;
   logic [1:0][20:0] region_y;
+  logic [1:0][1:0]  control;
   logic [1:0]       picture_busy;
 
   logic [1:0]       coef_request;
@@ -124,6 +126,7 @@
     .owned_last(request_owned_last),
     .region_x(request_region_x),
     .region_y(request_region_y),
+    .control(request_control),
     .start_ack(start_ack),
     .core_busy(core_busy),
     .core_ready(core_ready),
@@ -146,6 +149,7 @@
     .request_owned_last(request_owned_last),
     .request_region_x(request_region_x),
     .request_region_y(request_region_y),
+    .request_control(request_control),
     .start_ack(start_ack),
     .core_busy(core_busy),
     .core_ready(core_ready),
@@ -157,7 +161,8 @@
     .owned_first(owned_first),
     .owned_last(owned_last),
     .region_x(region_x),
-    .region_y(region_y)
+    .region_y(region_y),
+    .control(control)
   );
 
   // Decide the gate requests
@@ -208,6 +213,8 @@
     .owned_last(owned_last[0]),
     .region_x(region_x[0]),
     .region_y(region_y[0]),
+    .sao_off(control[0][0]),
+    .alf_off(control[0][1]),
     .busy(picture_busy[0]),
     .final_rows(),
     .in_valid(in0_valid),
@@ -242,6 +249,8 @@
     .owned_last(owned_last[1]),
     .region_x(region_x[1]),
     .region_y(region_y[1]),
+    .sao_off(control[1][0]),
+    .alf_off(control[1][1]),
     .busy(picture_busy[1]),
     .final_rows(),
     .in_valid(in1_valid),
diff -ru a/rtl/coef_loader.sv b/rtl/coef_loader.sv
--- a/rtl/coef_loader.sv	2026-12-23 01:04:03.179450390 +0000
+++ b/rtl/coef_loader.sv	2026-12-23 01:04:05.875497014 +0000
@@ -15,6 +15,8 @@
   input  logic [12:0]          height,
   input  logic [17:0]          region_x,
   input  logic [20:0]          region_y,
+  input  logic                 sao_off,
+  input  logic                 alf_off,
   output logic                 ready,
 
   // Slot at the head of the scan
@@ -287,7 +289,9 @@
   end
 
   // Fill the CTU records: the own row from the input, the upper row from the hold
-  assign captured = {in_alf_on, in_sao_offset, in_sao_band, in_sao_mode};
+  // The picture's bypass bits clear the mode and ALF enable here, so the carried rows' records in the
+  // row store are bypassed too.
+  assign captured = {in_alf_on & ~alf_off, in_sao_offset, in_sao_band, in_sao_mode & {3{~sao_off}}};
 
   // Pick the upper record from the hold, with one copy of the CTU's low bit for every 17 bits
   always_comb begin
diff -ru a/rtl/csr_port.sv b/rtl/csr_port.sv
--- a/rtl/csr_port.sv	2026-12-23 01:04:03.179518047 +0000
+++ b/rtl/csr_port.sv	2026-12-23 01:04:03.302748971 +0000
@@ -20,6 +20,7 @@
   output logic [1:0][8:0]  owned_last,
   output logic [1:0][17:0] region_x,
   output logic [1:0][20:0] region_y,
+  output logic [1:0][1:0]  control,
   input  logic [1:0]       start_ack,
   input  logic [1:0]       core_busy,
   input  logic             core_ready,
@@ -36,6 +37,7 @@
   localparam logic [9:0] STATUS_ADDRESS = 10'h110;
   localparam int REGISTERS = 5;
   localparam int START_INDEX = 5;
+  localparam int CONTROL_INDEX = 6;
 
   typedef enum logic [1:0] {
     IDLE,
@@ -65,6 +67,7 @@
   logic        slot;
   logic [2:0]  index;
   logic        is_status;
+  logic        is_control;
   logic        refused_write;
   logic        refused_start;
   logic        core_reset_seen;
@@ -134,13 +137,15 @@
   assign slot = address_pin[3];
   assign index = address_pin[2:0];
   assign is_status = address_pin == STATUS_ADDRESS;
+  assign is_control = is_slot_register & (int'(index) == CONTROL_INDEX);
 
   // Combine the busy view of each slot
   assign slot_busy = start_request | ack_seen | busy_seen;
 
   // Refuse writes and starts to busy slots
   assign refused_write = writing & ((is_coef & slot_busy[coef_slot])
-                                    | (is_slot_register & (int'(index) < REGISTERS) & slot_busy[slot]));
+                                    | (is_slot_register & (int'(index) < REGISTERS) & slot_busy[slot])
+                                    | (is_control & slot_busy[slot]));
   assign refused_start = |(start_written & ~start_accepted);
 
   for (genvar s = 0; s < 2; s++) begin : g_start
@@ -252,6 +257,22 @@
     assign owned_last[s] = last_value;
     assign region_x[s] = region_x_value;
     assign region_y[s] = region_y_value;
+
+    // Hold the filter bypass bits, cleared by a port reset like the geometry
+    logic [1:0] control_value;
+    logic       control_load;
+
+    assign control_load = writing & is_control & (slot == s) & ~slot_busy[s];
+
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        control_value <= '0;
+      end else if (control_load) begin
+        control_value <= wdata_pin[1:0];
+      end
+    end
+
+    assign control[s] = control_value;
   end
 
   // Raise a start request and drop it on the acknowledge
@@ -341,6 +362,7 @@
           read_value[14:8] = region_y[slot][13:7];
           read_value[22:16] = region_y[slot][20:14];
         end
+        3'd6: read_value[1:0] = control[slot];
         default: read_value = '0;
       endcase
     end else if (is_status) begin
diff -ru a/rtl/picture.sv b/rtl/picture.sv
--- a/rtl/picture.sv	2026-12-23 01:04:03.179711509 +0000
+++ b/rtl/picture.sv	2026-12-23 01:04:03.305785795 +0000
@@ -15,6 +15,8 @@
   input  logic [8:0]  owned_last,
   input  logic [17:0] region_x,
   input  logic [20:0] region_y,
+  input  logic        sao_off,
+  input  logic        alf_off,
   output logic        busy,
   output logic [12:0] final_rows,
 
@@ -208,6 +210,8 @@
     .height(height),
     .region_x(region_x),
     .region_y(region_y),
+    .sao_off(sao_off),
+    .alf_off(alf_off),
     .ready(sets_ready),
     .take(take),
     .release_sets(release_sets),
diff -ru a/rtl/slot_control.sv b/rtl/slot_control.sv
--- a/rtl/slot_control.sv	2026-12-23 01:04:03.179817308 +0000
+++ b/rtl/slot_control.sv	2026-12-23 01:04:03.303817024 +0000
@@ -13,6 +13,7 @@
   input  logic [1:0][8:0]  request_owned_last,
   input  logic [1:0][17:0] request_region_x,
   input  logic [1:0][20:0] request_region_y,
+  input  logic [1:0][1:0]  request_control,
   output logic [1:0]       start_ack,
   output logic [1:0]       core_busy,
   output logic             core_ready,
@@ -25,7 +26,8 @@
   output logic [1:0][8:0]  owned_first,
   output logic [1:0][8:0]  owned_last,
   output logic [1:0][17:0] region_x,
-  output logic [1:0][20:0] region_y
+  output logic [1:0][20:0] region_y,
+  output logic [1:0][1:0]  control
 );
 
   localparam int MIN_WIDTH = 16;
@@ -71,6 +73,7 @@
     logic [8:0]  last_copy;
     logic [17:0] region_x_copy;
     logic [20:0] region_y_copy;
+    logic [1:0]  control_copy;
 
     // Synchronize the start request
     // The synchronizer resets to high, so only a real sample can arm the handshake after a reset.
@@ -101,6 +104,7 @@
       last_copy <= request_owned_last[s];
       region_x_copy <= request_region_x[s];
       region_y_copy <= request_region_y[s];
+      control_copy <= request_control[s];
     end
 
     // Accept only geometry inside the specified range
@@ -164,6 +168,7 @@
     assign owned_last[s] = last_copy;
     assign region_x[s] = region_x_copy;
     assign region_y[s] = region_y_copy;
+    assign control[s] = control_copy;
   end
 
 endmodule
