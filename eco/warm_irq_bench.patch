--- a/tb/psch_tb.sv
+++ b/tb/psch_tb.sv
@@ -28,7 +28,7 @@
   localparam logic [31:0] CONFIG_MASK = 32'h0000_1F3F;
   localparam logic [31:0] FA_MASK = 32'h0000_FFFF;
   localparam logic [31:0] TABLE_MASK = 32'h0FFF_0FFF;
-  localparam logic [31:0] IRQ_MASK = 32'h0000_000F;
+  localparam logic [31:0] IRQ_MASK = 32'h0000_001F;
 
   localparam logic [31:0] CMD_START = 32'h1;
   localparam logic [31:0] CMD_ABORT = 32'h2;
@@ -50,6 +50,7 @@
   localparam logic [31:0] IRQ_OVERFLOW = 32'h2;
   localparam logic [31:0] IRQ_REFUSED = 32'h4;
   localparam logic [31:0] IRQ_ABORTED = 32'h8;
+  localparam logic [31:0] IRQ_WARM = 32'h10;
 
   localparam logic [31:0] NO_PEAK = 32'h8000_0000;
 
@@ -250,6 +251,98 @@
   end
 
   // ---------------------------------------------------------------------------------------------
+  // Warm-up model
+
+  // The model follows the sample input from the pins (the FIFO of eight, one take a frame, the
+  // drops and the warm-up count) and gives STATUS.WARM and IRQ_STATUS.WARM for the next edge of
+  // core_clk. model_irq_unsure marks a WARM bit that a clear may have met, until the next clear or
+  // core reset settles it.
+  longint unsigned edges = 0;
+  int ctrl_parity = 1;
+  bit irq_was_high = 1'b0;
+  int unsigned irq_rises = 0;
+  int unsigned irq_falls = 0;
+  longint unsigned irq_rise_edge = 0;
+  longint unsigned irq_fall_edge = 0;
+
+  logic model_valid = 1'b0;
+  logic model_rst_n = 1'b0;
+  int model_fill = 0;
+  int model_gap = 0;
+  int model_count = 0;
+  bit model_warm = 1'b0;
+  bit model_irq_warm = 1'b0;
+  bit model_irq_unsure = 1'b0;
+  int unsigned model_drops = 0;
+  int unsigned warm_rises = 0;
+  int unsigned warm_changes = 0;
+  longint unsigned warm_rise_edge = 0;
+  bit warm_clear_open = 1'b0;
+  bit model_take;
+  bit model_lose;
+  bit model_push;
+
+  always @(negedge core_clk) begin
+    // count the edges and follow irq at the ctrl edges
+    edges++;
+    if (ctrl_clk) begin
+      ctrl_parity = int'(edges % 2);
+      if (irq === 1'b1 && !irq_was_high) begin
+        irq_rises++;
+        irq_rise_edge = edges;
+      end else if (irq !== 1'b1 && irq_was_high) begin
+        irq_falls++;
+        irq_fall_edge = edges;
+      end
+      irq_was_high = irq === 1'b1;
+    end
+
+    // step the model to the next edge on the pins of the last one
+    if (!model_rst_n) begin
+      if (model_warm) warm_changes++;
+      model_fill = 0;
+      model_gap = 0;
+      model_count = 0;
+      model_warm = 1'b0;
+      model_irq_warm = 1'b0;
+      model_irq_unsure = 1'b0;
+    end else begin
+      model_take = model_fill != 0 && model_gap == 0;
+      model_lose = model_valid && model_fill == FIFO_DEPTH && !model_take;
+      model_push = model_valid && !model_lose;
+      model_fill = model_fill + int'(model_push) - int'(model_take);
+      if (model_take) model_gap = FRAME - 1;
+      else if (model_gap != 0) model_gap--;
+      if (model_lose) begin
+        model_drops++;
+        if (model_warm) warm_changes++;
+        model_count = 0;
+        model_warm = 1'b0;
+      end else if (model_push && !model_warm) begin
+        model_count++;
+        if (model_count == WARM_SAMPLES) begin
+          model_warm = 1'b1;
+          warm_rises++;
+          warm_changes++;
+          warm_rise_edge = edges + 1;
+          model_irq_warm = 1'b1;
+          model_irq_unsure = warm_clear_open;
+        end
+      end
+    end
+    model_valid = smp_valid === 1'b1;
+    model_rst_n = core_rst_n === 1'b1;
+  end
+
+  // Rising edges of ctrl_clk in the core edges first + 1 to last
+  function automatic int ctrl_edges_between(longint unsigned first, longint unsigned last);
+    int count;
+    count = 0;
+    for (longint unsigned e = first + 1; e <= last; e++) if (int'(e % 2) == ctrl_parity) count++;
+    return count;
+  endfunction
+
+  // ---------------------------------------------------------------------------------------------
   // Through bus, random in every cycle and checked in and out of either reset
 
   logic [111:0] thru_seen_1 = '0;
@@ -376,6 +469,43 @@
   logic [1:0] axi_r_waiting_resp = '0;
   logic [31:0] axi_r_waiting_data = '0;
 
+  // WARM of the IRQ_STATUS and STATUS reads, against the model
+  logic [11:0] axi_aw_addr = '0;
+  logic [11:0] axi_ar_addr = '0;
+  logic [31:0] axi_w_data = '0;
+  logic [3:0] axi_w_strb = '0;
+  int unsigned warm_clear_rises = 0;
+  int unsigned warm_read_rises = 0;
+  int unsigned warm_read_changes = 0;
+  bit warm_read_unsure = 1'b0;
+  bit warm_read_sure = 1'b0;
+  bit warm_read_value = 1'b0;
+
+  // A clear of WARM that no rise met has cleared it, and one that a rise met may have
+  function automatic void close_warm_clear(bit completed);
+    if (completed && warm_rises == warm_clear_rises) begin
+      model_irq_warm = 1'b0;
+      model_irq_unsure = 1'b0;
+    end else if (model_irq_warm) model_irq_unsure = 1'b1;
+    warm_clear_open = 1'b0;
+  endfunction
+
+  // Check WARM in a finished read of IRQ_STATUS or STATUS
+  function automatic void check_warm_read();
+    if (s_axil_rresp !== OKAY) return;
+    if (axi_ar_addr[11:2] == ADDR_IRQ_STATUS[11:2]) begin
+      warm_read_sure = !warm_read_unsure && !model_irq_unsure && warm_rises == warm_read_rises;
+      warm_read_value = model_irq_warm;
+      if (warm_read_sure && s_axil_rdata[4] !== model_irq_warm)
+        fail($sformatf("IRQ_STATUS reads %h, the warm-up model expects WARM = %b (%0d samples counted)",
+                       s_axil_rdata, model_irq_warm, model_count));
+    end
+    if (axi_ar_addr[11:2] == ADDR_STATUS[11:2] && warm_changes == warm_read_changes &&
+        s_axil_rdata[0] !== model_warm)
+      fail($sformatf("STATUS reads %h, the warm-up model expects WARM = %b (%0d samples counted)",
+                     s_axil_rdata, model_warm, model_count));
+  endfunction
+
   always @(negedge core_clk) if (!ctrl_clk) begin
     if (monitors_on) begin
       if (ctrl_pin_hist == 2'b00 &&
@@ -409,20 +539,40 @@
         axi_w_taken = 1'b0;
         axi_write_open = 1'b0;
         axi_read_open = 1'b0;
+        if (warm_clear_open) close_warm_clear(1'b0);
       end else begin
-        if (s_axil_bvalid && s_axil_bready) axi_write_open = 1'b0;
-        if (s_axil_rvalid && s_axil_rready) axi_read_open = 1'b0;
-        if (s_axil_awvalid && s_axil_awready) axi_aw_taken = 1'b1;
-        if (s_axil_wvalid && s_axil_wready) axi_w_taken = 1'b1;
+        if (s_axil_bvalid && s_axil_bready) begin
+          axi_write_open = 1'b0;
+          if (warm_clear_open) close_warm_clear(1'b1);
+        end
+        if (s_axil_rvalid && s_axil_rready) begin
+          axi_read_open = 1'b0;
+          check_warm_read();
+        end
+        if (s_axil_awvalid && s_axil_awready) begin
+          axi_aw_taken = 1'b1;
+          axi_aw_addr = s_axil_awaddr;
+        end
+        if (s_axil_wvalid && s_axil_wready) begin
+          axi_w_taken = 1'b1;
+          axi_w_data = s_axil_wdata;
+          axi_w_strb = s_axil_wstrb;
+        end
         if (axi_aw_taken && axi_w_taken) begin
           if (axi_write_open || axi_read_open) fail("a write started while another access is in progress");
           axi_write_open = 1'b1;
           axi_aw_taken = 1'b0;
           axi_w_taken = 1'b0;
+          warm_clear_open = axi_aw_addr[11:2] == ADDR_IRQ_STATUS[11:2] && axi_w_strb[0] && axi_w_data[4];
+          warm_clear_rises = warm_rises;
         end
         if (s_axil_arvalid && s_axil_arready) begin
           if (axi_write_open || axi_read_open) fail("a read started while another access is in progress");
           axi_read_open = 1'b1;
+          axi_ar_addr = s_axil_araddr;
+          warm_read_rises = warm_rises;
+          warm_read_changes = warm_changes;
+          warm_read_unsure = model_irq_unsure;
         end
       end
     end
@@ -528,8 +678,14 @@
     end
   endtask
 
+  // IRQ_STATUS as expected at the last read of it: the given events, and WARM as the model has it
+  function automatic logic [31:0] with_warm(logic [31:0] events, logic [31:0] status);
+    if (!warm_read_sure) return (events & ~IRQ_WARM) | (status & IRQ_WARM);
+    return (events & ~IRQ_WARM) | (warm_read_value ? IRQ_WARM : 0);
+  endfunction
+
   // Check IRQ_STATUS and the irq level, then clear what was set. Bits in optional may read either
-  // way.
+  // way, and WARM is expected as the model has it.
   logic [31:0] events_seen = '0;
 
   task automatic expect_events(input logic [31:0] expected, input string what, input bit clear = 1'b1,
@@ -537,6 +693,7 @@
     logic [31:0] status;
     logic [31:0] enable;
     reg_read(ADDR_IRQ_STATUS, status, OKAY, what);
+    expected = with_warm(expected, status);
     reg_read(ADDR_IRQ_ENABLE, enable, OKAY, what);
     events_seen = status;
     if ((status & ~optional) !== (expected & ~optional))
@@ -552,6 +709,43 @@
     reg_expect(ADDR_STATUS, expected, $sformatf("STATUS %s", what));
   endtask
 
+  // Wait for the model's next WARM rise while the caller feeds samples. With WARM enabled, irq
+  // must rise 1 to 3 ctrl cycles after the edge of the rise, and otherwise stay low.
+  task automatic expect_warm_rise(input bit enabled, input string what);
+    int unsigned rises;
+    int unsigned irq_before;
+    int after;
+    rises = warm_rises;
+    for (int n = 0; n < 4 * WARM_SAMPLES * FRAME && warm_rises == rises; n++) core_sample();
+    if (warm_rises == rises) begin
+      fail($sformatf("%s: the model saw no warm-up complete", what));
+      return;
+    end
+    irq_before = irq_rises;
+    if (irq_was_high) fail($sformatf("irq is high before %s", what));
+    repeat (6) ctrl_sample();
+    if (!enabled) begin
+      if (irq_rises != irq_before || irq !== 1'b0) fail($sformatf("irq rose at %s with WARM disabled", what));
+    end else if (irq_rises == irq_before) begin
+      fail($sformatf("irq did not rise at %s with WARM enabled", what));
+    end else begin
+      after = ctrl_edges_between(warm_rise_edge, irq_rise_edge);
+      if (after < 1 || after > 3)
+        fail($sformatf("irq rose %0d ctrl cycles after %s, expected 1 to 3", after, what));
+    end
+  endtask
+
+  // Check irq from the end of a ctrl reset, called ahead of the first edge that takes ctrl_rst_n
+  // high: low after the last edge in reset, and at level 3 ctrl cycles after the first edge out of it
+  task automatic expect_irq_after_ctrl_reset(input bit level, input string what);
+    int n;
+    ctrl_sample();
+    if (irq !== 1'b0) fail($sformatf("irq is high at the last edge of %s", what));
+    ctrl_sample();
+    for (n = 0; n < 3 && irq !== level; n++) ctrl_sample();
+    if (irq !== level) fail($sformatf("irq is not %b 3 ctrl cycles after %s", level, what));
+  endtask
+
   // ---------------------------------------------------------------------------------------------
   // Resets
 
@@ -1189,6 +1383,42 @@
     expect_events(IRQ_ABORTED, "ABORT while armed");
     reg_write(ADDR_IRQ_ENABLE, 0);
 
+    note("WARM with its enable off, then on");
+    wait_core(4 * FRAME);
+    burst(burst_limit() + 1);
+    wait_core(10 * FRAME);
+    expect_events(IRQ_OVERFLOW, "a drop that restarts the warm-up");
+    fork
+      random_samples(WARM_SAMPLES);
+      expect_warm_rise(1'b0, "the warm-up with WARM disabled");
+    join
+    wait_core(4 * FRAME);
+    reg_expect(ADDR_IRQ_STATUS, IRQ_WARM, "IRQ_STATUS after the warm-up");
+    expect_irq(1'b0, "WARM set with its enable off");
+    reg_write(ADDR_IRQ_ENABLE, IRQ_MASK & ~IRQ_WARM);
+    expect_irq(1'b0, "enabling the other events with WARM set");
+    reg_write(ADDR_IRQ_ENABLE, IRQ_WARM);
+    expect_irq(1'b1, "enabling WARM");
+    reg_write(ADDR_IRQ_STATUS, ~IRQ_WARM);
+    reg_write(ADDR_IRQ_STATUS, IRQ_WARM, OKAY, 4'b1110);
+    reg_expect(ADDR_IRQ_STATUS, IRQ_WARM, "IRQ_STATUS after writing 0 to WARM and a clear with byte 0 strobe low");
+    expect_irq(1'b1, "writes that leave WARM set");
+    reg_write(ADDR_IRQ_STATUS, IRQ_WARM);
+    expect_irq(1'b0, "clearing WARM");
+    reg_expect(ADDR_IRQ_STATUS, 0, "IRQ_STATUS after clearing WARM");
+    expect_status(ST_WARM, "after clearing IRQ_STATUS.WARM");
+    wait_core(4 * FRAME);
+    burst(burst_limit() + 1);
+    wait_core(10 * FRAME);
+    reg_expect(ADDR_IRQ_STATUS, IRQ_OVERFLOW, "IRQ_STATUS after a drop with WARM enabled");
+    reg_write(ADDR_IRQ_STATUS, IRQ_OVERFLOW);
+    fork
+      random_samples(WARM_SAMPLES);
+      expect_warm_rise(1'b1, "the warm-up with WARM enabled");
+    join
+    expect_events(0, "the warm-up with WARM enabled");
+    reg_write(ADDR_IRQ_ENABLE, 0);
+
     note("unmapped addresses");
     unmapped = '{12'h020, 12'h024, 12'h03C, 12'h080, 12'h0FC, 12'h180, 12'h184, 12'h200, 12'h400, 12'h7FC,
                  12'h800, 12'hFFC};
@@ -1250,11 +1480,16 @@
     random_samples(WARM_SAMPLES - 1);
     wait_core(8 * FRAME);
     expect_status(0, "after 511 samples");
+    reg_expect(ADDR_IRQ_STATUS, 0, "IRQ_STATUS after 511 samples");
     command_expect(CMD_START, SLVERR, "511 samples taken");
     expect_events(IRQ_REFUSED, "START after 511 samples");
-    random_samples(1);
+    fork
+      random_samples(1);
+      expect_warm_rise(1'b1, "the 512th sample");
+    join
     wait_core(8 * FRAME);
     expect_status(ST_WARM, "after 512 samples");
+    reg_expect(ADDR_IRQ_STATUS, IRQ_WARM, "IRQ_STATUS after 512 samples");
     start_filler();
 
     note("DWELL_LEN limits");
@@ -1368,6 +1603,51 @@
     stop_samples();
   endtask
 
+  // One access against the completion of a warm-up. The warm-up is restarted by a drop and brought
+  // to 511 samples. The access then leaves at the ctrl edge MEET_LEAD core cycles after a first
+  // ctrl edge, and the 512th sample is taken offset + 1 edges after that first edge.
+  localparam int MEET_START = 0;
+  localparam int MEET_CLEAR = 1;
+  localparam int MEET_ENABLE = 2;
+  localparam int MEET_DISABLE = 3;
+  localparam int MEET_STATUS = 4;
+  localparam int MEET_IRQ_STATUS = 5;
+  localparam int MEET_LEAD = 8;
+
+  task automatic warm_meeting(input int kind, input int offset, output logic [1:0] resp,
+                              output logic [31:0] data);
+    wait_core(4 * FRAME);
+    burst(burst_limit() + 1);
+    wait_core(10 * FRAME);
+    random_samples(WARM_SAMPLES - 1);
+    wait_core(4 * FRAME);
+    if (model_warm || model_count != WARM_SAMPLES - 1)
+      fail($sformatf("testbench: %0d samples of the warm-up before the 512th", model_count));
+    reg_write(ADDR_IRQ_STATUS, IRQ_MASK);
+    reg_write(ADDR_IRQ_ENABLE, kind == MEET_DISABLE ? IRQ_WARM : 0);
+    resp = OKAY;
+    data = 0;
+    @(posedge ctrl_drive);
+    fork
+      begin
+        wait_core(MEET_LEAD);
+        case (kind)
+          MEET_START: command(CMD_START, resp);
+          MEET_CLEAR: reg_write(ADDR_IRQ_STATUS, IRQ_WARM);
+          MEET_ENABLE: reg_write(ADDR_IRQ_ENABLE, IRQ_WARM);
+          MEET_DISABLE: reg_write(ADDR_IRQ_ENABLE, 0);
+          MEET_STATUS: reg_read(ADDR_STATUS, data, OKAY, "STATUS against the 512th sample");
+          default: reg_read(ADDR_IRQ_STATUS, data, OKAY, "IRQ_STATUS against the 512th sample");
+        endcase
+      end
+      begin
+        wait_core(offset);
+        present(8'($urandom), 8'($urandom));
+      end
+    join
+    wait_core(4 * FRAME);
+  endtask
+
   task automatic test_overflow();
     int limit;
     logic [1:0] resp;
@@ -1377,6 +1657,15 @@
     bit seen_refused;
     bit drop_at_ctrl;
     int lead;
+    int unsigned drops;
+    int unsigned rises;
+    int unsigned irq_before;
+    int shifts[3];
+    int meet;
+    int seen;
+    int delay;
+    longint unsigned written;
+    string what;
 
     initial_reset();
     limit = burst_limit();
@@ -1410,9 +1699,15 @@
     random_samples(WARM_SAMPLES - 1);
     wait_core(8 * FRAME);
     expect_status(0, "511 samples after a drop");
-    random_samples(1);
+    reg_expect(ADDR_IRQ_STATUS, 0, "IRQ_STATUS 511 samples after a drop");
+    fork
+      random_samples(1);
+      expect_warm_rise(1'b1, "the 512th sample after a drop");
+    join
     wait_core(8 * FRAME);
     expect_status(ST_WARM, "512 samples after a drop");
+    reg_expect(ADDR_IRQ_STATUS, IRQ_WARM, "IRQ_STATUS 512 samples after a drop");
+    expect_events(0, "the warm-up after a drop");
 
     // R7: two drops on consecutive core cycles, the first at a ctrl edge and then between, raise
     // OVERFLOW and irq
@@ -1428,6 +1723,8 @@
         fail($sformatf("irq did not rise after two quick drops (first %s a ctrl edge)", align == 0 ? "at" : "off"));
       expect_events(IRQ_OVERFLOW, "two drops on consecutive cycles");
       random_samples(WARM_SAMPLES + 8);
+      wait_core(4 * FRAME);
+      expect_events(0, "the warm-up after two drops");
     end
 
     // R8: a START in the cycle of a drop is refused, since WARM falls in that cycle. The START
@@ -1457,14 +1754,14 @@
       if (status !== 0) fail($sformatf("STATUS after START against a drop (offset %0d) is %h", offset, status));
       if (resp === OKAY) begin
         seen_okay = 1'b1;
-        if (events !== (IRQ_OVERFLOW | IRQ_ABORTED))
+        if (events !== with_warm(IRQ_OVERFLOW | IRQ_ABORTED, events))
           fail($sformatf("START accepted against a drop (offset %0d): IRQ_STATUS %h, expected %h", offset, events,
-                         IRQ_OVERFLOW | IRQ_ABORTED));
+                         with_warm(IRQ_OVERFLOW | IRQ_ABORTED, events)));
       end else if (resp === SLVERR) begin
         seen_refused = 1'b1;
-        if (events !== (IRQ_OVERFLOW | IRQ_REFUSED))
+        if (events !== with_warm(IRQ_OVERFLOW | IRQ_REFUSED, events))
           fail($sformatf("START refused against a drop (offset %0d): IRQ_STATUS %h, expected %h", offset, events,
-                         IRQ_OVERFLOW | IRQ_REFUSED));
+                         with_warm(IRQ_OVERFLOW | IRQ_REFUSED, events)));
       end else
         fail($sformatf("START against a drop answered %b", resp));
       reg_write(ADDR_IRQ_STATUS, IRQ_MASK);
@@ -1474,6 +1771,167 @@
     wait_core(2 * SLOT);
     if (pk_rises != 0) fail("a START against a drop led to reports");
 
+    // WARM across drops
+    note("a drop in mid-traffic with WARM set");
+    drops = model_drops;
+    rises = warm_rises;
+    fork
+      begin
+        random_samples(64);
+        burst(limit + 1);
+        while (warm_rises == rises) random_samples(1, FRAME);
+        random_samples(8);
+      end
+      begin
+        while (model_drops == drops) core_sample();
+        wait_core(4 * FRAME);
+        expect_status(0, "after a drop in mid-traffic");
+        expect_events(IRQ_OVERFLOW, "a drop in mid-traffic");
+        if (events_seen[4] !== 1'b1) fail("a drop in mid-traffic cleared IRQ_STATUS.WARM");
+        expect_warm_rise(1'b1, "the warm-up after a drop in mid-traffic");
+      end
+    join
+    expect_events(0, "the warm-up after a drop in mid-traffic");
+
+    // Bring the warm-up to 511 - limit + shift samples after a drop, so that a burst of limit + 1
+    // drops sample 512 + shift of the warm-up. Shift 0 ends the loop, for the restart after it.
+    note("a drop of the sample that would complete the warm-up");
+    reg_write(ADDR_IRQ_ENABLE, IRQ_WARM);
+    shifts = '{-1, 1, 0};
+    foreach (shifts[n]) begin
+      wait_core(4 * FRAME);
+      burst(limit + 1);
+      wait_core(10 * FRAME);
+      expect_events(IRQ_OVERFLOW, "a drop that restarts the warm-up");
+      random_samples(WARM_SAMPLES - 1 - limit + shifts[n]);
+      wait_core(4 * FRAME);
+      if (model_warm || model_count != WARM_SAMPLES - 1 - limit + shifts[n])
+        fail($sformatf("testbench: %0d samples of the warm-up before the burst", model_count));
+      drops = model_drops;
+      irq_before = irq_rises;
+      if (shifts[n] > 0) begin
+        fork
+          burst(limit + 1);
+          expect_warm_rise(1'b1, "a warm-up completed one sample ahead of a drop");
+        join
+      end else begin
+        burst(limit + 1);
+        wait_core(10 * FRAME);
+        if (irq_rises != irq_before) fail($sformatf("irq rose at a drop of sample %0d of the warm-up", WARM_SAMPLES + shifts[n]));
+      end
+      if (model_drops != drops + 1 || model_count != 0)
+        fail("testbench: the burst did not drop its last sample alone");
+      expect_status(0, $sformatf("after a drop of sample %0d of the warm-up", WARM_SAMPLES + shifts[n]));
+      expect_events(IRQ_OVERFLOW, $sformatf("a drop of sample %0d of the warm-up", WARM_SAMPLES + shifts[n]));
+      if (events_seen[4] !== (shifts[n] > 0))
+        fail($sformatf("IRQ_STATUS.WARM is %b after a drop of sample %0d of the warm-up", events_seen[4],
+                       WARM_SAMPLES + shifts[n]));
+    end
+    random_samples(WARM_SAMPLES - 1);
+    wait_core(4 * FRAME);
+    expect_status(0, "511 samples after a drop of the 512th");
+    reg_expect(ADDR_IRQ_STATUS, 0, "IRQ_STATUS 511 samples after a drop of the 512th");
+    fork
+      random_samples(1);
+      expect_warm_rise(1'b1, "the 512th sample after a drop of the 512th");
+    join
+    wait_core(4 * FRAME);
+    expect_status(ST_WARM, "512 samples after a drop of the 512th");
+    expect_events(0, "the warm-up after a drop of the 512th");
+
+    // The START sweep finds the offset at which START is first refused. There the access meets
+    // the edge at which WARM rises, so the other sweeps know which offset meets the set exactly.
+    note("START against the 512th sample");
+    reg_write(ADDR_IRQ_ENABLE, 0);
+    meet = -1;
+    for (int offset = 0; offset <= 2 * MEET_LEAD; offset++) begin
+      warm_meeting(MEET_START, offset, resp, events);
+      if (resp === OKAY) begin
+        if (meet >= 0) fail($sformatf("START against the 512th sample accepted at offset %0d, refused at %0d", offset, meet));
+        command_expect(CMD_ABORT, OKAY, "armed against the 512th sample");
+        events = IRQ_WARM | IRQ_ABORTED;
+      end else begin
+        if (resp !== SLVERR) fail($sformatf("START against the 512th sample answered %b", resp));
+        if (meet < 0) meet = offset;
+        events = IRQ_WARM | IRQ_REFUSED;
+      end
+      reg_expect(ADDR_IRQ_STATUS, events, $sformatf("IRQ_STATUS after START against the 512th sample (offset %0d)", offset));
+    end
+    if (meet <= 0) begin
+      fail("the START sweep did not cross the rise of WARM");
+      meet = MEET_LEAD;
+    end
+    note($sformatf("START refused from offset %0d, so an access at that offset meets the set of WARM", meet));
+
+    // Both WARM bits rise at one edge, so reads of STATUS and IRQ_STATUS see them from one offset on
+    note("reads of STATUS and IRQ_STATUS against the 512th sample");
+    seen = -1;
+    for (int offset = 0; offset <= 2 * MEET_LEAD + 4; offset++) begin
+      warm_meeting(MEET_STATUS, offset, resp, status);
+      if (status[0] === 1'b1 && seen >= 0)
+        fail($sformatf("STATUS.WARM reads 1 at offset %0d, 0 at %0d", offset, seen));
+      if (status[0] === 1'b0 && seen < 0) seen = offset;
+    end
+    if (seen <= 0) begin
+      fail("the STATUS sweep did not cross the rise of WARM");
+      seen = MEET_LEAD;
+    end
+    note($sformatf("STATUS.WARM reads 0 from offset %0d on", seen));
+    for (int offset = seen - 3; offset <= seen + 3; offset++) begin
+      if (offset < 0) continue;
+      warm_meeting(MEET_IRQ_STATUS, offset, resp, events);
+      if (events[4] !== (offset < seen))
+        fail($sformatf("IRQ_STATUS.WARM reads %b at offset %0d, and STATUS.WARM reads 0 from offset %0d on",
+                       events[4], offset, seen));
+    end
+
+    note("a clear of WARM against its set");
+    for (int offset = meet - 3; offset <= meet + 3; offset++) begin
+      if (offset < 0) continue;
+      warm_meeting(MEET_CLEAR, offset, resp, events);
+      reg_read(ADDR_IRQ_STATUS, events, OKAY, "IRQ_STATUS after a clear against the set of WARM");
+      if (offset < meet && events !== 0)
+        fail($sformatf("a clear %0d cycles after the set of WARM left IRQ_STATUS %h", meet - offset, events));
+      else if (offset == meet && events !== IRQ_WARM)
+        fail($sformatf("a clear in the cycle of the set of WARM left IRQ_STATUS %h, expected %h", events, IRQ_WARM));
+      else if (offset > meet && events !== IRQ_WARM)
+        fail($sformatf("a clear %0d cycles before the set of WARM left IRQ_STATUS %h", offset - meet, events));
+      if (events[4]) begin
+        reg_write(ADDR_IRQ_STATUS, IRQ_WARM);
+        reg_expect(ADDR_IRQ_STATUS, 0, "IRQ_STATUS after a second clear of WARM");
+      end
+    end
+
+    // irq follows the new enable, 1 to 3 ctrl cycles after the later of the set and the write
+    note("IRQ_ENABLE writes against the set of WARM");
+    for (int kind = MEET_ENABLE; kind <= MEET_DISABLE; kind++) begin
+      for (int offset = meet - 3; offset <= meet + 3; offset++) begin
+        if (offset < 0) continue;
+        irq_before = irq_rises;
+        warm_meeting(kind, offset, resp, events);
+        repeat (4) ctrl_sample();
+        written = warm_rise_edge + longint'(meet - offset);
+        what = $sformatf("IRQ_ENABLE.WARM %0s at offset %0d, %0d from the set", kind == MEET_ENABLE ? "set" : "cleared",
+                         offset, offset - meet);
+        reg_expect(ADDR_IRQ_STATUS, IRQ_WARM, $sformatf("IRQ_STATUS after %s", what));
+        reg_expect(ADDR_IRQ_ENABLE, kind == MEET_ENABLE ? IRQ_WARM : 0, $sformatf("IRQ_ENABLE after %s", what));
+        if (kind == MEET_ENABLE) begin
+          if (irq !== 1'b1 || irq_rises != irq_before + 1) fail($sformatf("irq is not high after %s", what));
+          else begin
+            delay = ctrl_edges_between(offset >= meet ? warm_rise_edge : written, irq_rise_edge);
+            if (delay < 1 || delay > 3) fail($sformatf("irq rose %0d ctrl cycles after %s, expected 1 to 3", delay, what));
+          end
+        end else begin
+          if (irq !== 1'b0) fail($sformatf("irq is high after %s", what));
+          if (offset >= meet && irq_rises != irq_before) fail($sformatf("irq rose after %s", what));
+          if (offset < meet && irq_rises != irq_before) begin
+            delay = ctrl_edges_between(written, irq_fall_edge);
+            if (delay < 1 || delay > 3) fail($sformatf("irq fell %0d ctrl cycles after %s, expected 1 to 3", delay, what));
+          end
+        end
+      end
+    end
+
     note("drop case");
     initial_reset();
     run_case(case_arg != "" ? case_arg : "drop");
@@ -1544,6 +2002,7 @@
 
   task automatic test_reset_core();
     string name;
+    string what;
     int start;
     name = case_arg != "" ? case_arg : "wrap";
 
@@ -1566,8 +2025,9 @@
     command_expect(CMD_START, OKAY, "case dwell");
     wait_case_index(dwell_first_sample(start) + 700);
     expect_status(ST_WARM | ST_RUNNING | ST_BUSY, "before the core reset");
+    expect_events(0, "the warm-up before the core reset", 1'b0);
     core_sample();
-    if (irq !== 1'b0) fail("irq is high before the core reset");
+    if (irq !== 1'b1) fail("irq is low before the core reset with WARM set and enabled");
     core_reset_in_flight(1'b0, 4 + int'($urandom_range(0, 8)));
     start_filler();
     check_in_flight();
@@ -1603,6 +2063,56 @@
     note("core reset with a read in flight, then the case from the start");
     core_reset_in_flight(1'b1, 5 + 2 * int'($urandom_range(0, 3)));
     run_case(name, FLOW_PLAIN, 1'b1);
+
+    note("core reset during the warm-up");
+    @(posedge ctrl_drive);
+    pulse_resets(DOMAIN_CORE);
+    reg_write(ADDR_IRQ_ENABLE, IRQ_WARM, OKAY, 4'hF, "IRQ_ENABLE in the first cycle after a core reset");
+    reg_expect(ADDR_IRQ_ENABLE, IRQ_WARM, "IRQ_ENABLE written in the first cycle after a core reset");
+    random_samples(WARM_SAMPLES / 2 + int'($urandom_range(0, WARM_SAMPLES / 4)));
+    pulse_resets(DOMAIN_CORE, 4 + int'($urandom_range(0, 8)));
+    reg_expect(ADDR_IRQ_STATUS, 0, "IRQ_STATUS in the first cycle after a core reset in the warm-up");
+    reg_expect(ADDR_IRQ_ENABLE, 0, "IRQ_ENABLE after a core reset in the warm-up");
+    expect_status(0, "after a core reset in the warm-up");
+    reg_write(ADDR_IRQ_ENABLE, IRQ_WARM);
+    random_samples(WARM_SAMPLES - 1);
+    wait_core(4 * FRAME);
+    expect_status(0, "511 samples after a core reset");
+    reg_expect(ADDR_IRQ_STATUS, 0, "IRQ_STATUS 511 samples after a core reset");
+    fork
+      random_samples(1);
+      expect_warm_rise(1'b1, "the 512th sample after a core reset");
+    join
+    wait_core(4 * FRAME);
+    expect_status(ST_WARM, "512 samples after a core reset");
+    reg_expect(ADDR_IRQ_STATUS, IRQ_WARM, "IRQ_STATUS 512 samples after a core reset");
+
+    // The reset pin is low first at the edge lead edges after the one that takes the 512th sample
+    note("core reset against the 512th sample");
+    for (int lead = -2; lead <= 3; lead++) begin
+      pulse_resets(DOMAIN_CORE);
+      reg_write(ADDR_IRQ_ENABLE, IRQ_WARM);
+      random_samples(WARM_SAMPLES - 1);
+      wait_core(4 * FRAME);
+      if (model_warm || model_count != WARM_SAMPLES - 1)
+        fail($sformatf("testbench: %0d samples of the warm-up before the 512th", model_count));
+      @(posedge core_drive);
+      fork
+        begin
+          wait_core(4);
+          present(8'($urandom), 8'($urandom));
+        end
+        begin
+          wait_core(4 + lead);
+          pulse_resets(DOMAIN_CORE);
+        end
+      join
+      what = $sformatf("a core reset %0d edges after the 512th sample", lead);
+      reg_expect(ADDR_IRQ_STATUS, 0, $sformatf("IRQ_STATUS in the first cycle after %s", what));
+      reg_expect(ADDR_IRQ_ENABLE, 0, $sformatf("IRQ_ENABLE after %s", what));
+      expect_status(0, $sformatf("after %s", what));
+      expect_irq(1'b0, what);
+    end
   endtask
 
   task automatic test_reset_ctrl();
@@ -1636,7 +2146,33 @@
     reg_expect(ADDR_CONFIG, case_config, "CONFIG in the first cycle after a ctrl reset");
     expect_irq(1'b1, "a ctrl reset with REFUSED set and enabled");
     expect_events(IRQ_REFUSED, "a ctrl reset with REFUSED set");
+
+    note("ctrl reset with WARM set and enabled");
     stop_samples();
+    reg_write(ADDR_IRQ_ENABLE, IRQ_WARM);
+    wait_core(4 * FRAME);
+    burst(burst_limit() + 1);
+    wait_core(10 * FRAME);
+    expect_events(IRQ_OVERFLOW, "a drop that restarts the warm-up");
+    fork
+      random_samples(WARM_SAMPLES);
+      expect_warm_rise(1'b1, "the warm-up before a ctrl reset");
+    join
+    for (int length = 2; length <= 3; length++) begin
+      @(posedge ctrl_drive);
+      pulse_resets(DOMAIN_CTRL, 4, length);
+      fork
+        reg_expect(ADDR_IRQ_STATUS, IRQ_WARM, "IRQ_STATUS in the first cycle after a ctrl reset");
+        expect_irq_after_ctrl_reset(1'b1, "a ctrl reset with WARM set and enabled");
+      join
+      reg_expect(ADDR_IRQ_ENABLE, IRQ_WARM, "IRQ_ENABLE after a ctrl reset");
+    end
+    @(posedge ctrl_drive);
+    pulse_resets(DOMAIN_CTRL, 4, 2);
+    reg_write(ADDR_IRQ_STATUS, IRQ_WARM, OKAY, 4'hF, "WARM cleared in the first cycle after a ctrl reset");
+    expect_irq(1'b0, "clearing WARM after a ctrl reset");
+    reg_expect(ADDR_IRQ_STATUS, 0, "IRQ_STATUS after clearing WARM");
+    expect_status(ST_WARM, "after clearing IRQ_STATUS.WARM");
   endtask
 
   // One access with both, the core or the ctrl reset starting offset core cycles after it
@@ -1753,6 +2289,20 @@
       for (int offset = 0; offset <= length + 4; offset++) reset_during_access(domain, offset);
     end
 
+    note("both resets with WARM set and enabled");
+    reg_write(ADDR_IRQ_STATUS, IRQ_MASK);
+    reg_write(ADDR_IRQ_ENABLE, IRQ_WARM);
+    fork
+      random_samples(WARM_SAMPLES);
+      expect_warm_rise(1'b1, "the warm-up before both resets");
+    join
+    @(posedge ctrl_drive);
+    pulse_resets(DOMAIN_BOTH, 4, 2);
+    reg_expect(ADDR_IRQ_STATUS, 0, "IRQ_STATUS in the first cycle after both resets");
+    reg_expect(ADDR_IRQ_ENABLE, 0, "IRQ_ENABLE after both resets with WARM set");
+    expect_status(0, "after both resets with WARM set");
+    expect_irq(1'b0, "both resets with WARM set");
+
     note("a case after minimum-length resets");
     @(posedge ctrl_drive);
     pulse_resets(DOMAIN_BOTH, 4, 2);
