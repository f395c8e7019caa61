--- a/rtl/psch.sv
+++ b/rtl/psch.sv
@@ -59,6 +59,7 @@
   logic [12:0]       frame_pos;
   logic              frame_warm;
   logic              warm;
+  logic              warm_rise;
   logic              drop;
 
   // dwell control
@@ -141,6 +142,7 @@
     .frame_pos   (frame_pos),
     .frame_warm  (frame_warm),
     .warm        (warm),
+    .warm_rise   (warm_rise),
     .drop        (drop)
   );
 
@@ -261,6 +263,7 @@
     .start_ok        (start_ok),
     .abort_ok        (abort_ok),
     .warm            (warm),
+    .warm_rise       (warm_rise),
     .state_armed     (state_armed),
     .state_running   (state_running),
     .state_draining  (state_draining),
--- a/rtl/psch_registers.sv
+++ b/rtl/psch_registers.sv
@@ -22,6 +22,7 @@
   input  logic               abort_ok,
 
   input  logic               warm,
+  input  logic               warm_rise,
   input  logic               state_armed,
   input  logic               state_running,
   input  logic               state_draining,
@@ -63,8 +64,8 @@
   /* verilator lint_on UNUSEDSIGNAL */
   logic [3:0]  req_wstrb_q;
 
-  logic [3:0]  irq_enable;
-  logic [3:0]  irq_status;
+  logic [4:0]  irq_enable;
+  logic [4:0]  irq_status;
   logic [30:0] noise_sum_q;
 
   logic        pending;
@@ -86,8 +87,8 @@
   logic        refused;
   logic        settings_write;
   logic        error;
-  logic [3:0]  irq_set;
-  logic [3:0]  irq_clear;
+  logic [4:0]  irq_set;
+  logic [4:0]  irq_clear;
   logic [31:0] read_data;
 
   // capture the request straight from the control clock
@@ -156,10 +157,10 @@
       read_data = {25'd0, busy, state_reporting, state_searching, state_draining, state_running, state_armed, warm};
     end
     if (sel_irq_enable) begin
-      read_data = {28'd0, irq_enable};
+      read_data = {27'd0, irq_enable};
     end
     if (sel_irq_status) begin
-      read_data = {28'd0, irq_status};
+      read_data = {27'd0, irq_status};
     end
     if (sel_noise_sum) begin
       read_data = {1'b0, noise_sum_q};
@@ -231,17 +232,17 @@
   end
 
   // set the interrupt sources, a set winning over a clear in the same cycle
-  assign irq_set = {aborted, refused, drop, report_done};
-  assign irq_clear = (write_hit & sel_irq_status & req_wstrb_q[0]) ? req_wdata_q[3:0] : 4'd0;
+  assign irq_set = {warm_rise, aborted, refused, drop, report_done};
+  assign irq_clear = (write_hit & sel_irq_status & req_wstrb_q[0]) ? req_wdata_q[4:0] : 5'd0;
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      irq_enable <= 4'd0;
-      irq_status <= 4'd0;
+      irq_enable <= 5'd0;
+      irq_status <= 5'd0;
       irq_level <= 1'b0;
     end else begin
       if (write_hit & sel_irq_enable & req_wstrb_q[0]) begin
-        irq_enable <= req_wdata_q[3:0];
+        irq_enable <= req_wdata_q[4:0];
       end
       irq_status <= (irq_status & ~irq_clear) | irq_set;
       irq_level <= |(irq_status & irq_enable);
--- a/rtl/psch_sample_input.sv
+++ b/rtl/psch_sample_input.sv
@@ -14,6 +14,7 @@
   output logic [12:0]       frame_pos,
   output logic              frame_warm,
   output logic              warm,
+  output logic              warm_rise,
   output logic              drop
 );
 
@@ -120,6 +121,9 @@
     end
   end
 
+  // flag the edge at which warm rises
+  assign warm_rise = !rst & push & !warm & (warm_count == 9'(WARM_SAMPLES - 1));
+
   // count the warm-up, restarted by a drop
   always_ff @(posedge clk) begin
     if (rst) begin
