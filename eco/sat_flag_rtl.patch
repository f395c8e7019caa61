diff -ru a/rtl/psch.sv b/rtl/psch.sv
--- a/rtl/psch.sv
+++ b/rtl/psch.sv
@@ -88,6 +88,7 @@
   // bin store and peak search
   logic             bin_clk;
   logic             accum_done;
+  logic             clamp;
   logic             rd_en;
   logic [12:0]      rd_pos;
   logic             rd_valid;
@@ -206,6 +207,7 @@
     .rd_pos       (rd_pos),
     .gclk         (bin_clk),
     .accum_done   (accum_done),
+    .clamp        (clamp),
     .rd_valid     (rd_valid),
     .rd_word      (rd_word)
   );
@@ -270,6 +272,7 @@
     .aborted         (aborted),
     .report_done     (report_done),
     .search_done     (search_done),
+    .clamp           (clamp),
     .noise_sum       (noise_sum),
     .dwell_len       (dwell_len),
     .shift           (shift),
diff -ru a/rtl/psch_bin_store.sv b/rtl/psch_bin_store.sv
--- a/rtl/psch_bin_store.sv
+++ b/rtl/psch_bin_store.sv
@@ -16,6 +16,7 @@
   input  logic [12:0] rd_pos,
   output logic        gclk,
   output logic        accum_done,
+  output logic        clamp,
   output logic        rd_valid,
   output logic [63:0] rd_word
 );
@@ -37,6 +38,7 @@
 
   logic             write_go;
   logic [63:0]      write_word;
+  logic [3:0]       carry;
   logic             write_done;
 
   logic [BANKS-1:0] men_q;
@@ -96,9 +98,18 @@
   for (genvar h = 0; h < 4; h++) begin : g_hyp
     logic [16:0] total;
     assign total = {1'b0, rd_word[16*h +: 16]} + {1'b0, sample_word[16*h +: 16]};
+    assign carry[h] = total[16];
     assign write_word[16*h +: 16] = sample_first ? sample_word[16*h +: 16] : (total[16] ? 16'hffff : total[15:0]);
   end
 
+  // Register a clamped bin write: a write after the dwell's first slot whose sum exceeds 65,535
+  // in any hypothesis. The register runs on the ungated clock, so that it returns to 0 in the
+  // cycle after the write even when the bin clock stops after the dwell's last write, and needs
+  // no reset: the reset's first cycle clears rmw_pipe, so the term is 0 from the second.
+  always_ff @(posedge clk) begin
+    clamp <= write_go & ~sample_first & (|carry);
+  end
+
   // Drive each bank's controls, address and data, and capture its reads
   for (genvar b = 0; b < BANKS; b++) begin : g_bank
     logic read_hit;
diff -ru a/rtl/psch_registers.sv b/rtl/psch_registers.sv
--- a/rtl/psch_registers.sv
+++ b/rtl/psch_registers.sv
@@ -32,6 +32,7 @@
   input  logic               aborted,
   input  logic               report_done,
   input  logic               search_done,
+  input  logic               clamp,
   input  logic [30:0]        noise_sum,
 
   output logic [5:0]         dwell_len,
@@ -67,6 +68,7 @@
   logic [4:0]  irq_enable;
   logic [4:0]  irq_status;
   logic [30:0] noise_sum_q;
+  logic        sat;
 
   logic        pending;
   logic        write_hit;
@@ -154,7 +156,7 @@
       read_data = {16'd0, fa};
     end
     if (sel_status) begin
-      read_data = {25'd0, busy, state_reporting, state_searching, state_draining, state_running, state_armed, warm};
+      read_data = {24'd0, sat, busy, state_reporting, state_searching, state_draining, state_running, state_armed, warm};
     end
     if (sel_irq_enable) begin
       read_data = {27'd0, irq_enable};
@@ -249,6 +251,16 @@
     end
   end
 
+  // STATUS.SAT: set by a clamped bin write, cleared by an accepted START and by core reset; a
+  // clamp registered in the cycle of the START wins, as an IRQ_STATUS set wins over a clear
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      sat <= 1'b0;
+    end else begin
+      sat <= clamp | (sat & !(cmd_start & start_ok));
+    end
+  end
+
   // keep the noise sum of the last search
   always_ff @(posedge clk) begin
     if (rst) begin
