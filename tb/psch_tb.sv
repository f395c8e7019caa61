// Pinyon-PSCH testbench

module psch_tb;

  localparam int SLOT = 5120;
  localparam int FIFO_DEPTH = 8;
  localparam int WARM_SAMPLES = 512;
  localparam int FRAME = psch_pkg::FRAME;
  localparam int CASE_WORDS = 1 << 20;
  localparam logic [31:0] CASE_MAGIC = 32'h5053_4331;
  localparam logic [31:0] CASE_END = 32'hFFFF_FFFF;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_CONFIG = 12'h008;
  localparam logic [11:0] ADDR_FA = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h018;
  localparam logic [11:0] ADDR_NOISE_SUM = 12'h01C;
  localparam logic [11:0] ADDR_TABLE = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h5053_4348;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_1001;
  localparam logic [31:0] FA_RESET = 32'h0000_0400;
  localparam logic [31:0] TABLE_RESET = 32'h0000_07FF;
  localparam logic [31:0] CONFIG_MASK = 32'h0000_1F3F;
  localparam logic [31:0] FA_MASK = 32'h0000_FFFF;
  localparam logic [31:0] TABLE_MASK = 32'h0FFF_0FFF;
  localparam logic [31:0] IRQ_MASK = 32'h0000_000F;

  localparam logic [31:0] CMD_START = 32'h1;
  localparam logic [31:0] CMD_ABORT = 32'h2;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // STATUS bits
  localparam logic [31:0] ST_WARM = 32'h01;
  localparam logic [31:0] ST_ARMED = 32'h02;
  localparam logic [31:0] ST_RUNNING = 32'h04;
  localparam logic [31:0] ST_DRAINING = 32'h08;
  localparam logic [31:0] ST_SEARCHING = 32'h10;
  localparam logic [31:0] ST_REPORTING = 32'h20;
  localparam logic [31:0] ST_BUSY = 32'h40;

  // IRQ_STATUS bits
  localparam logic [31:0] IRQ_DONE = 32'h1;
  localparam logic [31:0] IRQ_OVERFLOW = 32'h2;
  localparam logic [31:0] IRQ_REFUSED = 32'h4;
  localparam logic [31:0] IRQ_ABORTED = 32'h8;

  localparam logic [31:0] NO_PEAK = 32'h8000_0000;

  // reset domains for the sweeps
  localparam int DOMAIN_BOTH = 0;
  localparam int DOMAIN_CORE = 1;
  localparam int DOMAIN_CTRL = 2;

  // dwell flows of run_case
  localparam int FLOW_PLAIN = 0;
  localparam int FLOW_RESET_CTRL = 1;
  localparam int FLOW_BACKPRESSURE = 2;

  // run selection
  string test_name = "workload";
  string case_arg = "";
  int unsigned seed = 1;
  real period_ns = 8.51;
  longint unsigned watchdog_cycles = 3_000_000;

  // clocks and pins
  logic core_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic core_drive = 1'b0;
  logic ctrl_drive = 1'b0;
  logic core_rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;

  logic         smp_valid = 1'b0;
  logic [7:0]   smp_i = '0;
  logic [7:0]   smp_q = '0;
  logic [111:0] thru_in = '0;
  wire  [111:0] thru_out;
  wire          pk_valid;
  wire  [31:0]  pk_data;
  logic         pk_ready = 1'b0;

  wire  [11:0]  s_axil_awaddr;
  wire  [2:0]   s_axil_awprot;
  wire          s_axil_awvalid;
  wire          s_axil_awready;
  wire  [31:0]  s_axil_wdata;
  wire  [3:0]   s_axil_wstrb;
  wire          s_axil_wvalid;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  wire          s_axil_bready;
  wire  [11:0]  s_axil_araddr;
  wire  [2:0]   s_axil_arprot;
  wire          s_axil_arvalid;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  wire          s_axil_rready;
  wire          irq;

  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  psch dut (
    .core_clk       (core_clk),
    .ctrl_clk       (ctrl_clk),
    .core_rst_n     (core_rst_n),
    .ctrl_rst_n     (ctrl_rst_n),
    .smp_valid      (smp_valid),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .thru_in        (thru_in),
    .thru_out       (thru_out),
    .pk_valid       (pk_valid),
    .pk_data        (pk_data),
    .pk_ready       (pk_ready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  psch_axil_master axil (
    .clk        (ctrl_drive),
    .sample_clk (core_clk),
    .rst_n      (ctrl_rst_n),
    .awaddr     (s_axil_awaddr),
    .awprot     (s_axil_awprot),
    .awvalid    (s_axil_awvalid),
    .awready    (s_axil_awready),
    .wdata      (s_axil_wdata),
    .wstrb      (s_axil_wstrb),
    .wvalid     (s_axil_wvalid),
    .wready     (s_axil_wready),
    .bresp      (s_axil_bresp),
    .bvalid     (s_axil_bvalid),
    .bready     (s_axil_bready),
    .araddr     (s_axil_araddr),
    .arprot     (s_axil_arprot),
    .arvalid    (s_axil_arvalid),
    .arready    (s_axil_arready),
    .rdata      (s_axil_rdata),
    .rresp      (s_axil_rresp),
    .rvalid     (s_axil_rvalid),
    .rready     (s_axil_rready)
  );

  // ---------------------------------------------------------------------------------------------
  // Clocks, messages and the watchdog

  // The testbench drives its signals at core_drive and ctrl_drive, a tenth of a period after the
  // clock edges. Verilator can let a value written right at a rising edge reach the design's
  // flip-flops at that very edge.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      ctrl_clk = ~ctrl_clk;
      core_clk = 1'b1;
      #(period_ns / 10.0);
      ctrl_drive = ctrl_clk;
      core_drive = 1'b1;
      #(period_ns * 0.4);
      core_clk = 1'b0;
      core_drive = 1'b0;
    end
  end

  longint unsigned cycle = 0;
  always @(posedge core_drive) cycle <= cycle + 1;

  int unsigned errors = 0;
  bit monitors_on = 1'b0;

  function automatic void fail(string what);
    errors++;
    $error("[%0.2f ns] %s", $realtime, what);
  endfunction

  function automatic void note(string what);
    $display("[%0.2f ns] %s", $realtime, what);
  endfunction

  always @(posedge core_drive) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: no verdict after %0d core cycles", cycle));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Sample points

  // Signals are read only at the falling edge of core_clk, where each holds the value that the next
  // rising edge takes. Right at a rising edge Verilator shows a process the values after the
  // design's updates and event-ordered simulators those before them.
  task automatic core_sample();
    @(negedge core_clk);
  endtask

  // The sample point ahead of the next rising edge of ctrl_clk
  task automatic ctrl_sample();
    do @(negedge core_clk); while (ctrl_clk !== 1'b0);
  endtask

  // Reset pins at the last rising edges, newest in bit 0
  logic [3:0] core_pin_hist = 4'hF;
  logic [1:0] ctrl_pin_hist = 2'h3;
  always @(negedge core_clk) begin
    core_pin_hist <= {core_pin_hist[2:0], core_rst_n};
    if (!ctrl_clk) ctrl_pin_hist <= {ctrl_pin_hist[0], ctrl_rst_n};
  end

  // Valid samples since the end of core reset, taken or dropped
  int unsigned smp_sent = 0;
  always @(negedge core_clk) begin
    if (!core_rst_n) smp_sent <= 0;
    else if (smp_valid) smp_sent <= smp_sent + 1;
  end

  // ---------------------------------------------------------------------------------------------
  // Through bus, random in every cycle and checked in and out of either reset

  logic [111:0] thru_seen_1 = '0;
  logic [111:0] thru_seen_2 = '0;
  int thru_edges = 0;

  always @(posedge core_drive) thru_in <= {$urandom, $urandom, $urandom, 16'($urandom)};

  always @(negedge core_clk) begin
    if (thru_edges >= 3 && thru_out !== thru_seen_2)
      fail($sformatf("thru_out is %h, expected %h from two cycles earlier", thru_out, thru_seen_2));
    thru_seen_2 <= thru_seen_1;
    thru_seen_1 <= thru_in;
    if (thru_edges < 3) thru_edges <= thru_edges + 1;
  end

  // ---------------------------------------------------------------------------------------------
  // Report monitor

  int unsigned expected_reports[$];
  bit compare_reports = 1'b1;
  int unsigned dwell_words[$];
  int unsigned last_dwell[$];
  int unsigned dwells_done = 0;
  int unsigned reports_taken = 0;
  int unsigned pk_rises = 0;
  longint unsigned pk_rise_cycle = 0;
  logic pk_valid_before = 1'b0;
  logic pk_waiting = 1'b0;
  logic [31:0] pk_waiting_data = '0;

  // pk_ready: 0 low, 1 high, 2 random
  int pk_ready_mode = 1;
  always @(posedge core_drive) begin
    case (pk_ready_mode)
      0: pk_ready <= 1'b0;
      1: pk_ready <= 1'b1;
      default: pk_ready <= 1'($urandom);
    endcase
  end

  function automatic int cyclic_distance(int a, int b);
    int d;
    d = (a > b) ? a - b : b - a;
    return (d < SLOT - d) ? d : SLOT - d;
  endfunction

  // Check one dwell's reports against the rules that hold for any input
  function automatic void check_dwell_shape(int unsigned words[$]);
    int count;
    count = words.size();
    if (count < 1 || count > 8) fail($sformatf("a dwell sent %0d reports", count));
    for (int n = 0; n < count; n++) begin
      if (words[n][31] != (n == count - 1))
        fail($sformatf("report %0d of %0d (%h) has last = %0d", n, count, words[n], words[n][31]));
    end
    if (count == 1 && words[0] == NO_PEAK) return;
    for (int n = 0; n < count; n++) begin
      if (words[n][15:0] == 0) fail($sformatf("report %h has zero energy", words[n]));
      if (words[n][28:16] >= SLOT) fail($sformatf("report %h has a position beyond the slot", words[n]));
      if (n > 0 && words[n][15:0] > words[n-1][15:0])
        fail($sformatf("reports %h and %h are not in descending energy", words[n-1], words[n]));
      for (int m = 0; m < n; m++) begin
        if (cyclic_distance(int'(words[n][28:16]), int'(words[m][28:16])) < 2)
          fail($sformatf("peaks %h and %h lie closer than 2 positions", words[m], words[n]));
      end
    end
  endfunction

  function automatic void take_report(logic [31:0] word);
    reports_taken++;
    if (compare_reports) begin
      if (expected_reports.size() == 0)
        fail($sformatf("unexpected report %h", word));
      else begin
        if (word !== expected_reports[0])
          fail($sformatf("report %0d of the dwell is %h, expected %h", dwell_words.size(), word,
                         expected_reports[0]));
        void'(expected_reports.pop_front());
      end
    end
    dwell_words.push_back(word);
    if (word[31] || dwell_words.size() >= 8) begin
      check_dwell_shape(dwell_words);
      last_dwell = dwell_words;
      dwell_words.delete();
      dwells_done++;
    end
  endfunction

  always @(negedge core_clk) begin
    if (monitors_on) begin
      if (core_pin_hist[1:0] == 2'b00 && pk_valid !== 1'b0)
        fail("pk_valid is not low during core reset");
      if (core_pin_hist[1:0] == 2'b11) begin
        if ($isunknown(pk_valid) || (pk_valid && $isunknown(pk_data)))
          fail($sformatf("pk_valid or pk_data unknown (%b, %h)", pk_valid, pk_data));
        if (pk_waiting && pk_valid !== 1'b1)
          fail($sformatf("pk_valid fell before pk_ready (data was %h)", pk_waiting_data));
        else if (pk_waiting && pk_data !== pk_waiting_data)
          fail($sformatf("pk_data changed from %h to %h before pk_ready", pk_waiting_data, pk_data));
        if (pk_valid === 1'b1 && !pk_valid_before) begin
          pk_rises++;
          pk_rise_cycle = cycle;
        end
        if (pk_valid === 1'b1 && pk_ready) take_report(pk_data);
      end
    end
    pk_valid_before <= (pk_valid === 1'b1);
    pk_waiting <= monitors_on && core_rst_n && pk_valid === 1'b1 && !pk_ready;
    pk_waiting_data <= pk_data;
  end

  // ---------------------------------------------------------------------------------------------
  // AXI4-Lite monitor

  bit axi_aw_taken = 1'b0;
  bit axi_w_taken = 1'b0;
  bit axi_write_open = 1'b0;
  bit axi_read_open = 1'b0;
  bit axi_b_waiting = 1'b0;
  bit axi_r_waiting = 1'b0;
  logic [1:0] axi_b_waiting_resp = '0;
  logic [1:0] axi_r_waiting_resp = '0;
  logic [31:0] axi_r_waiting_data = '0;

  always @(negedge core_clk) if (!ctrl_clk) begin
    if (monitors_on) begin
      if (ctrl_pin_hist == 2'b00 &&
          {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq} !== 6'b0)
        fail($sformatf("ready, bvalid, rvalid or irq not low during ctrl reset (%b)",
                       {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq}));
      if (core_pin_hist == 4'h0 && {s_axil_awready, s_axil_wready, s_axil_arready} !== 3'b0)
        fail("ready outputs not low during core reset");
      if (ctrl_pin_hist == 2'b11) begin
        if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq}))
          fail("an AXI output or irq is unknown");
        if (s_axil_bvalid === 1'b1 && !axi_write_open) fail("write response without a write");
        if (s_axil_rvalid === 1'b1 && !axi_read_open) fail("read response without a read");
        if (axi_b_waiting && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== axi_b_waiting_resp))
          fail("bvalid or bresp changed before bready");
        if (axi_r_waiting && (s_axil_rvalid !== 1'b1 || s_axil_rresp !== axi_r_waiting_resp ||
                              s_axil_rdata !== axi_r_waiting_data))
          fail("rvalid, rresp or rdata changed before rready");
        if ((axi_write_open || axi_read_open) &&
            (s_axil_awready === 1'b1 || s_axil_wready === 1'b1 || s_axil_arready === 1'b1))
          fail($sformatf("a ready output is high while a %0s is in progress (awready %b, wready %b, arready %b)",
                         axi_write_open ? "write" : "read", s_axil_awready, s_axil_wready, s_axil_arready));
        if (s_axil_arvalid && s_axil_arready &&
            (s_axil_awvalid || axi_aw_taken) && (s_axil_wvalid || axi_w_taken))
          fail("a read was taken ahead of a waiting write");
      end

      // follow the accesses
      if (!ctrl_rst_n) begin
        axi_aw_taken = 1'b0;
        axi_w_taken = 1'b0;
        axi_write_open = 1'b0;
        axi_read_open = 1'b0;
      end else begin
        if (s_axil_bvalid && s_axil_bready) axi_write_open = 1'b0;
        if (s_axil_rvalid && s_axil_rready) axi_read_open = 1'b0;
        if (s_axil_awvalid && s_axil_awready) axi_aw_taken = 1'b1;
        if (s_axil_wvalid && s_axil_wready) axi_w_taken = 1'b1;
        if (axi_aw_taken && axi_w_taken) begin
          if (axi_write_open || axi_read_open) fail("a write started while another access is in progress");
          axi_write_open = 1'b1;
          axi_aw_taken = 1'b0;
          axi_w_taken = 1'b0;
        end
        if (s_axil_arvalid && s_axil_arready) begin
          if (axi_write_open || axi_read_open) fail("a read started while another access is in progress");
          axi_read_open = 1'b1;
        end
      end
    end
    axi_b_waiting = ctrl_rst_n && s_axil_bvalid === 1'b1 && !s_axil_bready;
    axi_b_waiting_resp = s_axil_bresp;
    axi_r_waiting = ctrl_rst_n && s_axil_rvalid === 1'b1 && !s_axil_rready;
    axi_r_waiting_resp = s_axil_rresp;
    axi_r_waiting_data = s_axil_rdata;
  end

  // ---------------------------------------------------------------------------------------------
  // Register access

  bit axi_lock = 1'b0;
  int unsigned accesses_since_ctrl_reset = 0;

  task automatic axi_acquire();
    while (axi_lock) @(posedge ctrl_drive);
    axi_lock = 1'b1;
    accesses_since_ctrl_reset++;
  endtask

  // Write and check the response
  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data,
                           input logic [1:0] expect_resp = OKAY, input logic [3:0] strb = 4'hF,
                           input string what = "");
    logic [1:0] resp;
    bit done;
    axi_acquire();
    axil.write(addr, data, strb, resp, done);
    axi_lock = 1'b0;
    if (!done)
      fail($sformatf("write of %h to %h (%s) got no response", data, addr, what));
    else if (resp !== expect_resp)
      fail($sformatf("write of %h to %h (%s) answered %b, expected %b", data, addr, what, resp, expect_resp));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data,
                          input logic [1:0] expect_resp = OKAY, input string what = "");
    logic [1:0] resp;
    bit done;
    axi_acquire();
    axil.read(addr, data, resp, done);
    axi_lock = 1'b0;
    if (!done)
      fail($sformatf("read of %h (%s) got no response", addr, what));
    else if (resp !== expect_resp)
      fail($sformatf("read of %h (%s) answered %b, expected %b", addr, what, resp, expect_resp));
    else if (resp == SLVERR && data !== 32'h0)
      fail($sformatf("read of %h (%s) answered SLVERR with data %h, expected 0", addr, what, data));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what = "",
                            input logic [31:0] mask = 32'hFFFF_FFFF, input logic [1:0] expect_resp = OKAY);
    logic [31:0] data;
    reg_read(addr, data, expect_resp, what);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s (%h) reads %h, expected %h", what, addr, data & mask, expected & mask));
  endtask

  function automatic string cmd_name(logic [31:0] cmd);
    case (cmd[1:0])
      2'b01: return "START";
      2'b10: return "ABORT";
      2'b11: return "START+ABORT";
      default: return "no command";
    endcase
  endfunction

  // Issue a command and return its response
  task automatic command(input logic [31:0] cmd, output logic [1:0] resp, input logic [3:0] strb = 4'hF);
    bit done;
    axi_acquire();
    axil.write(ADDR_CTRL, cmd, strb, resp, done);
    axi_lock = 1'b0;
    if (!done) begin
      fail($sformatf("%s got no response", cmd_name(cmd)));
      resp = 2'bxx;
    end
  endtask

  task automatic command_expect(input logic [31:0] cmd, input logic [1:0] expect_resp, input string what,
                                input logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    command(cmd, resp, strb);
    if (resp !== expect_resp)
      fail($sformatf("%s (%s) answered %b, expected %b", cmd_name(cmd), what, resp, expect_resp));
  endtask

  // Wait until irq reaches level within three ctrl cycles, then see it hold
  task automatic expect_irq(input bit level, input string what);
    for (int n = 0; n < 4; n++) begin
      ctrl_sample();
      if (irq === level) break;
    end
    if (irq !== level) begin
      fail($sformatf("irq is %b three ctrl cycles after %s, expected %b", irq, what, level));
      return;
    end
    repeat (3) begin
      ctrl_sample();
      if (irq !== level) fail($sformatf("irq did not hold at %b after %s", level, what));
    end
  endtask

  // Check IRQ_STATUS and the irq level, then clear what was set. Bits in optional may read either
  // way.
  logic [31:0] events_seen = '0;

  task automatic expect_events(input logic [31:0] expected, input string what, input bit clear = 1'b1,
                               input logic [31:0] optional = 0);
    logic [31:0] status;
    logic [31:0] enable;
    reg_read(ADDR_IRQ_STATUS, status, OKAY, what);
    reg_read(ADDR_IRQ_ENABLE, enable, OKAY, what);
    events_seen = status;
    if ((status & ~optional) !== (expected & ~optional))
      fail($sformatf("IRQ_STATUS after %s is %h, expected %h", what, status, expected));
    expect_irq(|(status & enable & IRQ_MASK), what);
    if (clear && status != 0) begin
      reg_write(ADDR_IRQ_STATUS, status, OKAY, 4'hF, "clear");
      expect_irq(1'b0, $sformatf("clearing IRQ_STATUS after %s", what));
    end
  endtask

  task automatic expect_status(input logic [31:0] expected, input string what);
    reg_expect(ADDR_STATUS, expected, $sformatf("STATUS %s", what));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Resets

  task automatic flush_reports();
    expected_reports.delete();
    dwell_words.delete();
  endtask

  // Both resets from time 0, released together at a ctrl edge
  task automatic initial_reset(int ctrl_cycles = 6);
    core_rst_n <= 1'b0;
    ctrl_rst_n <= 1'b0;
    repeat (ctrl_cycles) @(posedge ctrl_drive);
    core_rst_n <= 1'b1;
    ctrl_rst_n <= 1'b1;
    flush_reports();
    accesses_since_ctrl_reset = 0;
    monitors_on = 1'b1;
  endtask

  // Pulse the chosen resets at their minimum lengths, starting right after the current core edge
  task automatic pulse_resets(int domain, int core_cycles = 4, int ctrl_cycles = 2);
    if (domain != DOMAIN_CTRL) begin
      core_rst_n <= 1'b0;
      flush_reports();
    end
    if (domain != DOMAIN_CORE) begin
      ctrl_rst_n <= 1'b0;
      accesses_since_ctrl_reset = 0;
    end
    fork
      if (domain != DOMAIN_CTRL) begin
        repeat (core_cycles) @(posedge core_drive);
        core_rst_n <= 1'b1;
      end
      if (domain != DOMAIN_CORE) begin
        repeat (ctrl_cycles) @(posedge ctrl_drive);
        ctrl_rst_n <= 1'b1;
      end
    join
  endtask

  // ---------------------------------------------------------------------------------------------
  // Sample driver

  int smp_case_index = -1;
  longint unsigned smp_first_cycle = 0;
  longint unsigned smp_last_cycle = 0;
  bit smp_stop = 1'b0;
  bit filler_on = 1'b0;
  bit driver_busy = 1'b0;

  // Present one sample at the next core edge
  task automatic present(input logic [7:0] i, input logic [7:0] q);
    smp_valid <= 1'b1;
    smp_i <= i;
    smp_q <= q;
    @(posedge core_drive);
    smp_valid <= 1'b0;
    smp_i <= 8'($urandom);
    smp_q <= 8'($urandom);
  endtask

  task automatic idle(int cycles);
    for (int n = 0; n < cycles && !smp_stop; n++) @(posedge core_drive);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_drive);
  endtask

  task automatic wait_ctrl(int cycles);
    repeat (cycles) @(posedge ctrl_drive);
  endtask

  task automatic random_samples(int count, int gap = FRAME - 1);
    for (int n = 0; n < count; n++) begin
      repeat (gap) @(posedge core_drive);
      present(8'($urandom), 8'($urandom));
    end
  endtask

  // Samples on consecutive core cycles, the first at the next edge
  task automatic burst(int count);
    for (int n = 0; n < count; n++) present(8'($urandom), 8'($urandom));
  endtask

  // Random samples at the full rate until smp_stop
  task automatic filler();
    driver_busy = 1'b1;
    while (!smp_stop) begin
      idle(FRAME - 1);
      if (!smp_stop) present(8'($urandom), 8'($urandom));
    end
    driver_busy = 1'b0;
  endtask

  task automatic start_filler();
    smp_stop = 1'b0;
    fork
      filler();
    join_none
  endtask

  task automatic stop_samples();
    smp_stop = 1'b1;
    while (driver_busy) @(posedge core_drive);
    smp_stop = 1'b0;
  endtask

  // Longest burst on consecutive cycles that the contract allows into an empty FIFO
  function automatic int burst_limit();
    for (int n = 1; n < 64; n++) begin
      if (n > FIFO_DEPTH + (n + FRAME - 1) / FRAME) return n - 1;
    end
    return 63;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Case files

  logic [31:0] case_mem [CASE_WORDS];
  string case_name = "";
  bit case_ok = 1'b0;
  int case_nw = 0;
  int case_write_at = 0;
  int case_nd = 0;
  int case_dwell_start[$];
  int case_dwell_count[$];
  int case_dwell_at[$];
  logic [31:0] case_dwell_noise[$];
  int case_ns = 0;
  int case_smp_at = 0;
  int case_dwell_len = 1;
  logic [31:0] case_config = CONFIG_RESET;
  logic [31:0] case_fa = FA_RESET;
  bit case_dropped = 1'b0;

  function automatic logic [31:0] case_word(int at);
    if (at < 0 || at >= CASE_WORDS) return 32'hx;
    return case_mem[at];
  endfunction

  task automatic load_case(input string name);
    string path;
    int fd;
    int at;
    logic [31:0] word;

    case_ok = 1'b0;
    case_name = name;
    path = {"tests/cases/", name, ".hex"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s is missing", path));
      return;
    end
    $fclose(fd);
    case_mem[0] = 32'hx;
    $readmemh(path, case_mem);

    at = 0;
    if (case_word(at) !== CASE_MAGIC) begin
      fail($sformatf("%s does not begin with the magic word (%h)", path, case_word(at)));
      return;
    end
    at++;
    if (case_word(at) !== psch_pkg::LANES) begin
      fail($sformatf("%s was made for %0d lanes, the design has %0d", path, case_word(at), psch_pkg::LANES));
      return;
    end
    if (FRAME != (32 + psch_pkg::LANES - 1) / psch_pkg::LANES)
      fail($sformatf("FRAME is %0d, expected ceil(32 / %0d)", FRAME, psch_pkg::LANES));
    at++;

    // read the register writes
    case_nw = int'(case_word(at));
    at++;
    case_write_at = at;
    case_config = CONFIG_RESET;
    case_fa = FA_RESET;
    if (case_nw < 0 || case_nw > 4096) begin
      fail($sformatf("%s has %0d writes", path, case_nw));
      return;
    end
    for (int n = 0; n < case_nw; n++) begin
      if (case_word(at) == {20'h0, ADDR_CONFIG}) case_config = case_word(at + 1) & CONFIG_MASK;
      if (case_word(at) == {20'h0, ADDR_FA}) case_fa = case_word(at + 1) & FA_MASK;
      at += 2;
    end
    case_dwell_len = int'(case_config[5:0]);

    // read the dwells
    case_nd = int'(case_word(at));
    at++;
    case_dwell_start.delete();
    case_dwell_count.delete();
    case_dwell_at.delete();
    case_dwell_noise.delete();
    if (case_nd < 1 || case_nd > 64) begin
      fail($sformatf("%s has %0d dwells", path, case_nd));
      return;
    end
    for (int d = 0; d < case_nd; d++) begin
      case_dwell_start.push_back(int'(case_word(at)));
      case_dwell_count.push_back(int'(case_word(at + 1)));
      case_dwell_at.push_back(at + 2);
      if (case_dwell_count[d] < 1 || case_dwell_count[d] > 8) begin
        fail($sformatf("%s dwell %0d has %0d reports", path, d, case_dwell_count[d]));
        return;
      end
      at += 2 + case_dwell_count[d];
      case_dwell_noise.push_back(case_word(at));
      at++;
    end

    // read the samples
    case_ns = int'(case_word(at));
    at++;
    case_smp_at = at;
    if (case_ns < 1 || case_smp_at + case_ns >= CASE_WORDS) begin
      fail($sformatf("%s has %0d samples", path, case_ns));
      return;
    end
    at += case_ns;
    if (case_word(at) !== CASE_END) begin
      fail($sformatf("%s has no end marker after its samples (%h)", path, case_word(at)));
      return;
    end
    for (int n = 0; n < case_ns; n++) begin
      if ($isunknown(case_word(case_smp_at + n))) begin
        fail($sformatf("%s sample %0d is unreadable", path, n));
        return;
      end
    end
    case_ok = 1'b1;
    note($sformatf("case %s: %0d writes, %0d dwells of %0d slots, %0d samples", name, case_nw, case_nd,
                   case_dwell_len, case_ns));
  endtask

  task automatic apply_case_writes();
    for (int n = 0; n < case_nw; n++)
      reg_write(12'(case_mem[case_write_at + 2 * n]), case_mem[case_write_at + 2 * n + 1], OKAY, 4'hF,
                $sformatf("case %s write %0d", case_name, n));
  endtask

  // Case samples from index first on, with their gaps, then random samples while filler_on
  task automatic drive_case(int first = 0);
    logic [31:0] word;
    driver_busy = 1'b1;
    for (int n = first; n < case_ns && !smp_stop; n++) begin
      word = case_mem[case_smp_at + n];
      idle(int'(word[31:16]));
      if (smp_stop) break;
      present(word[15:8], word[7:0]);
      smp_case_index = n;
      if (n == 0) smp_first_cycle = cycle;
      smp_last_cycle = cycle;
    end
    while (filler_on && !smp_stop) begin
      idle(FRAME - 1);
      if (!smp_stop) present(8'($urandom), 8'($urandom));
    end
    driver_busy = 1'b0;
  endtask

  // First and last sample index of a dwell started after sample start
  function automatic int dwell_first_sample(int start);
    return (start / SLOT + 1) * SLOT;
  endfunction

  function automatic int dwell_last_sample(int start);
    return dwell_first_sample(start) + case_dwell_len * SLOT - 1;
  endfunction

  task automatic wait_case_index(int index);
    while (smp_case_index < index && driver_busy) @(posedge core_drive);
    if (smp_case_index < index) fail($sformatf("the case stream ended before sample %0d", index));
  endtask

  // Wait until dwells_done reaches target
  task automatic wait_dwells(int unsigned target, longint unsigned limit, input string what);
    longint unsigned deadline;
    deadline = cycle + limit;
    while (dwells_done < target && cycle < deadline) @(posedge core_drive);
    if (dwells_done < target) fail($sformatf("%s: no last report after %0d core cycles", what, limit));
  endtask

  function automatic longint unsigned dwell_limit();
    return longint'(case_dwell_len + 2) * SLOT * 16 + 8 * SLOT + 20000;
  endfunction

  // Each peak of the last dwell must clear the threshold against the noise sum
  function automatic void check_threshold(logic [31:0] noise, logic [31:0] fa);
    longint unsigned left;
    longint unsigned right;
    if (last_dwell.size() == 1 && last_dwell[0] == NO_PEAK) return;
    foreach (last_dwell[n]) begin
      left = longint'(last_dwell[n][15:0]) * 64'd5242880;
      right = longint'(noise[30:0]) * longint'(fa[15:0]);
      if (!(left > right))
        fail($sformatf("peak %h does not clear the threshold (noise sum %0d, FA %h)", last_dwell[n], noise, fa));
    end
  endfunction

  // Check NOISE_SUM, DONE and the threshold after the last report of a dwell
  task automatic finish_dwell(int d, input bit compare_noise, input logic [31:0] other_events = 0);
    logic [31:0] noise;
    reg_read(ADDR_NOISE_SUM, noise, OKAY, "NOISE_SUM");
    if (compare_noise && noise !== case_dwell_noise[d])
      fail($sformatf("case %s dwell %0d: NOISE_SUM is %h, expected %h", case_name, d, noise, case_dwell_noise[d]));
    if (noise[31]) fail($sformatf("NOISE_SUM bit 31 is set (%h)", noise));
    check_threshold(noise, case_fa);
    expect_events(IRQ_DONE | other_events, $sformatf("the last report of dwell %0d", d), 1'b1,
                  case_name == "drop" ? IRQ_OVERFLOW : 0);
    if (events_seen[1]) case_dropped = 1'b1;
  endtask

  // Run a case file's dwells against the running sample stream
  task automatic run_dwells(int flow);
    int start;
    int last;
    int unsigned done_before;
    logic [31:0] status;
    logic [1:0] resp;
    longint unsigned hold_until;

    for (int d = 0; d < case_nd; d++) begin
      start = case_dwell_start[d];
      last = dwell_last_sample(start);
      wait_case_index(start);
      if (smp_case_index > start + 16)
        fail($sformatf("case %s dwell %0d: START came %0d samples late", case_name, d, smp_case_index - start));
      if (dwell_words.size() != 0 || expected_reports.size() != 0)
        fail($sformatf("case %s dwell %0d: the previous dwell is still reporting at its START", case_name, d));
      done_before = dwells_done;

      // R1: the last dwell of a reset_ctrl run starts with START as an odd access since the ctrl reset
      if (flow == FLOW_RESET_CTRL && d == case_nd - 1 && accesses_since_ctrl_reset % 2 == 1)
        reg_expect(ADDR_ID, ID_VALUE, "ID");

      if (flow == FLOW_BACKPRESSURE && d == 0) pk_ready_mode = 0;
      for (int n = 0; n < case_dwell_count[d]; n++) expected_reports.push_back(case_mem[case_dwell_at[d] + n]);
      command(CMD_START, resp);
      if (resp !== OKAY) begin
        fail($sformatf("case %s dwell %0d: START answered %b", case_name, d, resp));
        flush_reports();
        continue;
      end
      note($sformatf("case %s dwell %0d started after sample %0d", case_name, d, smp_case_index));

      // R2: a ctrl reset alone in the middle of a running dwell leaves it running to its reports
      if (flow == FLOW_RESET_CTRL && d == 0) begin
        wait_case_index(dwell_first_sample(start) + (case_dwell_len * SLOT) / 3);
        @(posedge ctrl_drive);
        note("ctrl reset during the running dwell");
        pulse_resets(DOMAIN_CTRL, 4, 2 + int'($urandom_range(0, 4)));
        if (d != case_nd - 1) expect_status(ST_WARM | ST_RUNNING | ST_BUSY, "after a ctrl reset in a running dwell");
      end

      // Hold pk_ready low across the dwell end and well past the search
      if (flow == FLOW_BACKPRESSURE && d == 0) begin
        wait_case_index(last);
        while (pk_valid !== 1'b1) core_sample();
        note("reports held back with pk_ready low");
        hold_until = cycle + 4 * SLOT;
        status = ST_SEARCHING;
        for (int poll = 0; poll < 80 && (status & ST_SEARCHING) != 0; poll++) begin
          wait_core(1000);
          reg_read(ADDR_STATUS, status, OKAY, "STATUS while reports wait");
        end
        if (status !== (ST_WARM | ST_REPORTING | ST_BUSY))
          fail($sformatf("STATUS while reports wait is %h, expected %h", status, ST_WARM | ST_REPORTING | ST_BUSY));
        command_expect(CMD_START, SLVERR, "reports pending");
        reg_write(ADDR_CONFIG, 32'h0000_0102, SLVERR, 4'hF, "CONFIG while reports wait");
        reg_expect(ADDR_CONFIG, case_config, "CONFIG after a refused write");
        expect_events(IRQ_REFUSED, "START with reports pending");
        expect_status(ST_WARM | ST_REPORTING | ST_BUSY, "after START refused with reports pending");
        while (cycle < hold_until) @(posedge core_drive);
        if (reports_taken != 0 || pk_valid !== 1'b1) fail("reports left while pk_ready was low");
        note("pk_ready released");
        pk_ready_mode = 2;
      end

      wait_dwells(done_before + 1, dwell_limit(), $sformatf("case %s dwell %0d", case_name, d));
      if (expected_reports.size() != 0) begin
        fail($sformatf("case %s dwell %0d: %0d expected reports never came", case_name, d, expected_reports.size()));
        flush_reports();
      end

      // R1: one START, then a ctrl reset alone with the dwell over must not start another
      if (flow == FLOW_RESET_CTRL && d == case_nd - 1) begin
        @(posedge ctrl_drive);
        note("ctrl reset after the last report");
        pulse_resets(DOMAIN_CTRL, 4, 2);
        expect_status(ST_WARM, "in the first cycle after a ctrl reset with the dwell over");
      end

      finish_dwell(d, 1'b1);
      if (flow == FLOW_BACKPRESSURE) pk_ready_mode = 1;
    end
  endtask

  // One case from the current state: writes, samples and dwells, then the final checks. With a
  // flow other than FLOW_PLAIN random samples follow the case's, and keep running for the caller.
  task automatic run_case(input string name, input int flow = FLOW_PLAIN, input bit after_core_reset = 1'b0);
    logic [31:0] events;
    load_case(name);
    if (!case_ok) return;
    compare_reports = 1'b1;
    case_dropped = 1'b0;
    smp_case_index = -1;
    smp_stop = 1'b0;
    filler_on = (flow != FLOW_PLAIN);
    if (!after_core_reset) apply_case_writes();
    driver_busy = 1'b1;
    fork
      drive_case(0);
    join_none
    if (after_core_reset) begin
      check_in_flight();
      reg_expect(ADDR_CONFIG, CONFIG_RESET, "CONFIG in the first cycle after a core reset");
      apply_case_writes();
    end
    run_dwells(flow);
    if (!filler_on) while (driver_busy) @(posedge core_drive);
    if (expected_reports.size() != 0 || dwell_words.size() != 0)
      fail($sformatf("case %s ended with reports outstanding", name));
    reg_read(ADDR_IRQ_STATUS, events, OKAY, "IRQ_STATUS after the case");
    if (name == "drop") begin
      // R6: the drop case drops samples, and its reports keep the input stream's positions
      if (!events[1] && !case_dropped) fail("case drop: OVERFLOW is not set, so the case dropped no sample");
    end else if (events[1])
      fail($sformatf("case %s: OVERFLOW is set", name));
    note($sformatf("case %s done: %0d reports", name, reports_taken));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Runs

  task automatic test_workload();
    real interval;
    initial_reset();
    run_case(case_arg != "" ? case_arg : "workload");
    if (!case_ok) return;
    interval = real'(smp_last_cycle - smp_first_cycle) / real'(case_ns - 1);
    note($sformatf("%0d samples in %0d core cycles", case_ns, smp_last_cycle - smp_first_cycle));
    if (interval > FRAME + 0.01)
      fail($sformatf("the workload ran at %0.2f core cycles a sample, not the engine's full rate of %0d", interval,
                     FRAME));
    if (errors == 0) $display("FIGURE cycles_per_sample %0.3f", interval);
  endtask

  task automatic test_peaks();
    string names[$];
    bit found;
    if (case_arg != "") names.push_back(case_arg);
    // the loud case's noise sum reaches bit 29 of NOISE_SUM
    else names = '{"wrap", "slope", "threshold_none", "table_clamp", "loud"};
    foreach (names[n]) begin
      initial_reset();
      reports_taken = 0;
      run_case(names[n]);
      if (!case_ok) continue;

      // R4, R5: the wrap case has a peak in the last four positions of the slot
      if (names[n] == "wrap") begin
        found = 1'b0;
        for (int d = 0; d < case_nd; d++)
          for (int r = 0; r < case_dwell_count[d]; r++)
            if (case_mem[case_dwell_at[d] + r][28:16] >= SLOT - 4) found = 1'b1;
        if (!found) fail("case wrap has no peak at positions 5116 to 5119");
      end

      if (names[n] == "threshold_none") begin
        for (int d = 0; d < case_nd; d++)
          if (case_dwell_count[d] != 1 || case_mem[case_dwell_at[d]] != NO_PEAK)
            fail("case threshold_none expects a peak");
      end

      // R3: the clamp case programs a table entry of 2047, the clamped 1.0, where 0x800 would read -1.0
      if (names[n] == "table_clamp") begin
        found = 1'b0;
        for (int w = 0; w < case_nw; w++)
          if (case_mem[case_write_at + 2 * w][11:0] >= ADDR_TABLE &&
              (case_mem[case_write_at + 2 * w + 1][11:0] == 12'h7FF ||
               case_mem[case_write_at + 2 * w + 1][27:16] == 12'h7FF))
            found = 1'b1;
        if (!found) fail("case table_clamp writes no table entry of 2047");
      end
    end
  endtask

  task automatic test_regmap();
    logic [31:0] value;
    logic [31:0] table_values[32];
    logic [31:0] expected;
    logic [31:0] ones;
    logic [11:0] addr;
    logic [31:0] data;
    logic [1:0] wresp;
    logic [1:0] rresp;
    bit wdone;
    bit rdone;
    logic [11:0] unmapped[$];

    initial_reset();

    note("reset values");
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_CTRL, 0, "CTRL");
    reg_expect(ADDR_CONFIG, CONFIG_RESET, "CONFIG");
    reg_expect(ADDR_FA, FA_RESET, "FA");
    reg_expect(ADDR_STATUS, 0, "STATUS");
    reg_expect(ADDR_IRQ_ENABLE, 0, "IRQ_ENABLE");
    reg_expect(ADDR_IRQ_STATUS, 0, "IRQ_STATUS");
    reg_expect(ADDR_NOISE_SUM, 0, "NOISE_SUM");
    // R3: every table entry resets to c = 2047, d = 0, the clamped 1.0
    for (int j = 0; j < 32; j++) reg_expect(ADDR_TABLE + 12'(4 * j), TABLE_RESET, $sformatf("TABLE[%0d]", j));

    note("read and write");
    for (int pass = 0; pass < 3; pass++) begin
      ones = (pass == 0) ? 32'hFFFF_FFFF : (pass == 1) ? 32'h0 : $urandom;
      reg_write(ADDR_CONFIG, ones);
      reg_expect(ADDR_CONFIG, ones & CONFIG_MASK, "CONFIG");
      reg_write(ADDR_FA, ~ones);
      reg_expect(ADDR_FA, ~ones & FA_MASK, "FA");
      reg_write(ADDR_IRQ_ENABLE, ones);
      reg_expect(ADDR_IRQ_ENABLE, ones & IRQ_MASK, "IRQ_ENABLE");
      expect_irq(1'b0, "IRQ_ENABLE with no event");
    end
    reg_write(ADDR_IRQ_ENABLE, 0);
    for (int j = 0; j < 32; j++) begin
      table_values[j] = $urandom;
      if (j == 3) table_values[j] = 32'h0800_0800;
      if (j == 4) table_values[j] = 32'h07FF_07FF;
      reg_write(ADDR_TABLE + 12'(4 * j), table_values[j]);
    end
    for (int j = 0; j < 32; j++)
      reg_expect(ADDR_TABLE + 12'(4 * j), table_values[j] & TABLE_MASK, $sformatf("TABLE[%0d]", j));

    note("byte strobes");
    for (int lane = 0; lane < 4; lane++) begin
      reg_write(ADDR_CONFIG, 0);
      reg_write(ADDR_CONFIG, 32'hFFFF_FFFF, OKAY, 4'(1 << lane));
      reg_expect(ADDR_CONFIG, (32'hFF << (8 * lane)) & CONFIG_MASK, $sformatf("CONFIG after strobe %0d", lane));
      reg_write(ADDR_FA, 32'hFFFF_FFFF);
      reg_write(ADDR_FA, 32'h0, OKAY, 4'(1 << lane));
      reg_expect(ADDR_FA, ~(32'hFF << (8 * lane)) & FA_MASK, $sformatf("FA after strobe %0d", lane));
      reg_write(ADDR_TABLE + 12'h40, 32'h0);
      reg_write(ADDR_TABLE + 12'h40, 32'hFFFF_FFFF, OKAY, 4'(1 << lane));
      reg_expect(ADDR_TABLE + 12'h40, (32'hFF << (8 * lane)) & TABLE_MASK, $sformatf("TABLE[16] after strobe %0d", lane));
      reg_write(ADDR_IRQ_ENABLE, 0);
      reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, OKAY, 4'(1 << lane));
      reg_expect(ADDR_IRQ_ENABLE, lane == 0 ? IRQ_MASK : 0, $sformatf("IRQ_ENABLE after strobe %0d", lane));
    end
    reg_write(ADDR_CONFIG, 32'hFFFF_FFFF, OKAY, 4'b0101);
    reg_expect(ADDR_CONFIG, 32'h0000_003F, "CONFIG after strobes 0 and 2");
    reg_write(ADDR_CONFIG, 32'h0000_1234, OKAY, 4'b0000);
    reg_expect(ADDR_CONFIG, 32'h0000_003F, "CONFIG after a write with no strobe");
    reg_write(ADDR_CONFIG, CONFIG_RESET);
    reg_write(ADDR_FA, FA_RESET);
    reg_write(ADDR_TABLE + 12'h40, table_values[16]);

    note("address bits 1:0 and AW/W order");
    reg_expect(ADDR_CONFIG | 12'h3, CONFIG_RESET, "CONFIG at offset 3");
    reg_write(ADDR_FA | 12'h2, 32'h0000_4321);
    reg_expect(ADDR_FA, 32'h0000_4321, "FA written at offset 2");
    axil.aw_delay = 0;
    axil.w_delay = 3;
    reg_write(ADDR_FA, 32'h0000_1357);
    axil.aw_delay = 4;
    axil.w_delay = 0;
    axil.resp_delay = 2;
    reg_expect(ADDR_FA, 32'h0000_1357, "FA written with W after AW");
    reg_write(ADDR_FA, 32'h0000_2468);
    axil.aw_delay = 0;
    axil.w_delay = 0;
    axil.resp_delay = 0;
    reg_expect(ADDR_FA, 32'h0000_2468, "FA written with AW after W");

    note("read-only registers");
    reg_write(ADDR_ID, 32'h0, SLVERR, 4'hF, "ID");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF, SLVERR, 4'hF, "STATUS");
    reg_write(ADDR_NOISE_SUM, 32'hFFFF_FFFF, SLVERR, 4'hF, "NOISE_SUM");
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_expect(ADDR_STATUS, 0, "STATUS after a write");
    reg_expect(ADDR_NOISE_SUM, 0, "NOISE_SUM after a write");

    note("CTRL");
    command_expect(32'h0, OKAY, "neither bit");
    command_expect(32'hFFFF_FFFC, OKAY, "neither bit, other bits set");
    command_expect(CMD_START, OKAY, "START with byte 0 strobe low", 4'b1110);
    reg_expect(ADDR_CTRL, 0, "CTRL");
    expect_events(0, "CTRL writes that carry no command");
    command_expect(CMD_START, SLVERR, "not warm", 4'b0001);
    reg_expect(ADDR_CTRL, 0, "CTRL after a START");

    note("IRQ_STATUS write-1-to-clear and irq");
    reg_expect(ADDR_IRQ_STATUS, IRQ_REFUSED, "IRQ_STATUS after a refused START");
    expect_irq(1'b0, "an event with IRQ_ENABLE 0");
    reg_write(ADDR_IRQ_ENABLE, IRQ_MASK & ~IRQ_REFUSED);
    expect_irq(1'b0, "enabling the other events");
    reg_write(ADDR_IRQ_ENABLE, IRQ_REFUSED);
    expect_irq(1'b1, "enabling REFUSED");
    reg_write(ADDR_IRQ_STATUS, 32'h0);
    reg_write(ADDR_IRQ_STATUS, ~IRQ_REFUSED);
    reg_expect(ADDR_IRQ_STATUS, IRQ_REFUSED, "IRQ_STATUS after writing 0 to REFUSED");
    expect_irq(1'b1, "writing 0 to REFUSED");
    reg_write(ADDR_IRQ_STATUS, IRQ_REFUSED, OKAY, 4'b1110);
    reg_expect(ADDR_IRQ_STATUS, IRQ_REFUSED, "IRQ_STATUS after a clear with byte 0 strobe low");
    reg_write(ADDR_IRQ_ENABLE, 0);
    expect_irq(1'b0, "disabling REFUSED");
    reg_write(ADDR_IRQ_ENABLE, IRQ_REFUSED);
    expect_irq(1'b1, "enabling REFUSED again");
    reg_write(ADDR_IRQ_STATUS, IRQ_REFUSED);
    expect_irq(1'b0, "clearing REFUSED");
    reg_expect(ADDR_IRQ_STATUS, 0, "IRQ_STATUS after clearing REFUSED");

    // set each event alone
    reg_write(ADDR_IRQ_ENABLE, IRQ_OVERFLOW);
    wait_core(4 * FRAME);
    burst(burst_limit() + 1);
    wait_core(4 * FRAME);
    expect_events(IRQ_OVERFLOW, "a burst one over the limit");
    command_expect(CMD_ABORT, SLVERR, "idle");
    reg_write(ADDR_IRQ_ENABLE, IRQ_ABORTED);
    expect_events(IRQ_REFUSED, "ABORT in idle");
    random_samples(WARM_SAMPLES + 8);
    wait_core(4 * FRAME);
    expect_status(ST_WARM, "after warm-up");
    command_expect(CMD_START, OKAY, "warm and idle");
    expect_status(ST_WARM | ST_ARMED | ST_BUSY, "after START");
    command_expect(CMD_ABORT, OKAY, "armed");
    expect_events(IRQ_ABORTED, "ABORT while armed");
    reg_write(ADDR_IRQ_ENABLE, 0);

    note("unmapped addresses");
    unmapped = '{12'h020, 12'h024, 12'h03C, 12'h080, 12'h0FC, 12'h180, 12'h184, 12'h200, 12'h400, 12'h7FC,
                 12'h800, 12'hFFC};
    repeat (8) begin
      addr = 12'($urandom) & 12'hFFC;
      if (addr >= 12'h020 && !(addr >= ADDR_TABLE && addr < 12'h180)) unmapped.push_back(addr);
    end
    foreach (unmapped[n]) begin
      reg_expect(unmapped[n], 0, $sformatf("unmapped %h", unmapped[n]), 32'hFFFF_FFFF, SLVERR);
      reg_write(unmapped[n], 32'hFFFF_FFFF, SLVERR, 4'hF, $sformatf("unmapped %h", unmapped[n]));
    end
    reg_expect(ADDR_CONFIG, CONFIG_RESET, "CONFIG after unmapped writes");
    reg_expect(ADDR_FA, 32'h0000_2468, "FA after unmapped writes");
    reg_expect(ADDR_IRQ_ENABLE, 0, "IRQ_ENABLE after unmapped writes");
    reg_expect(ADDR_IRQ_STATUS, 0, "IRQ_STATUS after unmapped writes");
    for (int j = 0; j < 32; j++)
      reg_expect(ADDR_TABLE + 12'(4 * j), table_values[j] & TABLE_MASK, $sformatf("TABLE[%0d] after unmapped writes", j));

    note("a read and a write waiting at the same edge");
    for (int n = 0; n < 4; n++) begin
      data = $urandom & CONFIG_MASK;
      @(posedge ctrl_drive);
      axi_acquire();
      fork
        axil.write(ADDR_CONFIG, data, 4'hF, wresp, wdone);
        axil.read(ADDR_CONFIG, value, rresp, rdone);
      join
      axi_lock = 1'b0;
      if (!wdone || !rdone || wresp !== OKAY || rresp !== OKAY)
        fail("a read and a write at the same edge did not both answer OKAY");
      else if (value !== data)
        fail($sformatf("a read waiting with a write returned %h, expected the written %h", value, data));
    end
    reg_write(ADDR_CONFIG, CONFIG_RESET);
  endtask

  task automatic test_commands();
    logic [1:0] resp;
    logic [31:0] status;
    int start;
    int last;
    int unsigned done_before;
    int bad_lengths[4];

    bad_lengths = '{0, 61, 62, 63};
    initial_reset();
    compare_reports = 1'b1;
    reg_write(ADDR_IRQ_ENABLE, IRQ_MASK);

    note("commands before warm-up");
    command_expect(CMD_START, SLVERR, "not warm");
    expect_events(IRQ_REFUSED, "START before warm-up");
    command_expect(CMD_ABORT, SLVERR, "idle");
    expect_events(IRQ_REFUSED, "ABORT in idle");
    command_expect(CMD_START | CMD_ABORT, SLVERR, "not warm");
    expect_events(IRQ_REFUSED, "START+ABORT");

    note("warm-up count");
    random_samples(WARM_SAMPLES - 1);
    wait_core(8 * FRAME);
    expect_status(0, "after 511 samples");
    command_expect(CMD_START, SLVERR, "511 samples taken");
    expect_events(IRQ_REFUSED, "START after 511 samples");
    random_samples(1);
    wait_core(8 * FRAME);
    expect_status(ST_WARM, "after 512 samples");
    start_filler();

    note("DWELL_LEN limits");
    foreach (bad_lengths[n]) begin
      reg_write(ADDR_CONFIG, 32'h0000_1000 | 32'(bad_lengths[n]));
      command_expect(CMD_START, SLVERR, $sformatf("DWELL_LEN %0d", bad_lengths[n]));
      expect_events(IRQ_REFUSED, "START with DWELL_LEN out of range");
      expect_status(ST_WARM, "after a refused START");
    end

    note("commands that do nothing");
    command_expect(CMD_START | CMD_ABORT, SLVERR, "idle and warm");
    expect_events(IRQ_REFUSED, "START+ABORT in idle");
    expect_status(ST_WARM, "after START+ABORT");
    command_expect(32'h0, OKAY, "neither bit");
    command_expect(CMD_START, OKAY, "START with byte 0 strobe low", 4'b0010);
    expect_events(0, "CTRL writes without a command");
    expect_status(ST_WARM, "after CTRL writes without a command");

    note("armed: ABORT accepted, START and settings refused");
    reg_write(ADDR_CONFIG, 32'h0000_103C);
    while (smp_sent % SLOT > SLOT - 1500) @(posedge core_drive);
    command_expect(CMD_START, OKAY, "DWELL_LEN 60, idle and warm");
    expect_status(ST_WARM | ST_ARMED | ST_BUSY, "after START");
    command_expect(CMD_START, SLVERR, "armed");
    command_expect(CMD_START | CMD_ABORT, SLVERR, "armed");
    expect_status(ST_WARM | ST_ARMED | ST_BUSY, "after START+ABORT while armed");
    reg_write(ADDR_CONFIG, 32'h0000_0101, SLVERR, 4'hF, "CONFIG while armed");
    reg_write(ADDR_FA, 32'h0000_0001, SLVERR, 4'hF, "FA while armed");
    reg_write(ADDR_TABLE + 12'h7C, 32'h0000_0000, SLVERR, 4'hF, "TABLE[31] while armed");
    reg_write(ADDR_IRQ_ENABLE, IRQ_MASK, OKAY, 4'hF, "IRQ_ENABLE while armed");
    reg_expect(ADDR_CONFIG, 32'h0000_103C, "CONFIG after a refused write");
    reg_expect(ADDR_FA, FA_RESET, "FA after a refused write");
    reg_expect(ADDR_TABLE + 12'h7C, TABLE_RESET, "TABLE[31] after a refused write");
    expect_events(IRQ_REFUSED, "commands while armed", 1'b1);
    expect_status(ST_WARM | ST_ARMED | ST_BUSY, "before ABORT");
    command_expect(CMD_ABORT, OKAY, "armed");
    expect_events(IRQ_ABORTED, "ABORT while armed");
    expect_status(ST_WARM, "after ABORT while armed");

    note("running: ABORT accepted");
    reg_write(ADDR_CONFIG, 32'h0000_1001);
    while (smp_sent % SLOT > SLOT - 1500) @(posedge core_drive);
    start = int'(smp_sent);
    command_expect(CMD_START, OKAY, "DWELL_LEN 1");
    while (smp_sent < dwell_first_sample(start) + 200) @(posedge core_drive);
    expect_status(ST_WARM | ST_RUNNING | ST_BUSY, "while running");
    command_expect(CMD_START, SLVERR, "running");
    command_expect(CMD_START | CMD_ABORT, SLVERR, "running");
    reg_write(ADDR_CONFIG, 32'h0000_1002, SLVERR, 4'hF, "CONFIG while running");
    expect_events(IRQ_REFUSED, "commands while running");
    expect_status(ST_WARM | ST_RUNNING | ST_BUSY, "after refused commands while running");
    command_expect(CMD_ABORT, OKAY, "running");
    expect_events(IRQ_ABORTED, "ABORT while running");
    expect_status(ST_WARM, "after ABORT while running");
    wait_core(2 * SLOT);
    if (reports_taken != 0 || pk_rises != 0) fail("an aborted dwell sent reports");

    // ABORT at the dwell end: accepted while running or draining, refused once searching
    note("ABORT at the end of a dwell");
    while (smp_sent % SLOT > SLOT - 1500) @(posedge core_drive);
    start = int'(smp_sent);
    last = dwell_first_sample(start) + SLOT - 1;
    command_expect(CMD_START, OKAY, "dwell for ABORT at its end");
    compare_reports = 1'b0;
    done_before = dwells_done;
    while (smp_sent < last + 1) @(posedge core_drive);
    command(CMD_ABORT, resp);
    if (resp === OKAY) begin
      note("ABORT at the dwell end was accepted");
      expect_events(IRQ_ABORTED, "ABORT accepted at the dwell end");
      expect_status(ST_WARM, "after ABORT accepted at the dwell end");
      wait_core(2 * SLOT);
      if (pk_rises != 0) fail("a dwell aborted at its end sent reports");
    end else if (resp === SLVERR) begin
      note("ABORT at the dwell end was refused");
      wait_dwells(done_before + 1, 9 * SLOT + 1000, "dwell with ABORT refused at its end");
      finish_dwell(0, 1'b0, IRQ_REFUSED);
    end else
      fail($sformatf("ABORT at the dwell end answered %b", resp));

    note("searching and reporting: ABORT refused");
    while (smp_sent % SLOT > SLOT - 1500) @(posedge core_drive);
    start = int'(smp_sent);
    last = dwell_first_sample(start) + SLOT - 1;
    done_before = dwells_done;
    pk_ready_mode = 0;
    command_expect(CMD_START, OKAY, "dwell for ABORT while searching");
    while (smp_sent < last + 1) @(posedge core_drive);
    wait_core(1500);
    expect_status(ST_WARM | ST_SEARCHING | ST_BUSY, "while searching");
    command_expect(CMD_ABORT, SLVERR, "searching");
    reg_write(ADDR_FA, 32'h0000_0100, SLVERR, 4'hF, "FA while searching");
    expect_events(IRQ_REFUSED, "ABORT while searching");

    // R8: an ABORT right after pk_valid rose is refused, and pk_valid holds until pk_ready
    while (pk_valid !== 1'b1) core_sample();
    command_expect(CMD_ABORT, SLVERR, "just after pk_valid rose");
    reg_read(ADDR_STATUS, status, OKAY, "STATUS with a report waiting");
    if ((status & (ST_BUSY | ST_WARM)) !== (ST_BUSY | ST_WARM) || (status & (ST_SEARCHING | ST_REPORTING)) == 0)
      fail($sformatf("STATUS with a report waiting is %h", status));
    expect_events(IRQ_REFUSED, "ABORT just after pk_valid rose");
    wait_core(300);
    if (reports_taken != 0 || pk_valid !== 1'b1) fail("the report did not wait for pk_ready");
    pk_ready_mode = 2;
    wait_dwells(done_before + 1, 9 * SLOT + 1000, "dwell with ABORT refused while reporting");
    pk_ready_mode = 1;
    finish_dwell(0, 1'b0);
    expect_status(ST_WARM, "after the last report");

    stop_samples();
  endtask

  task automatic test_overflow();
    int limit;
    logic [1:0] resp;
    logic [31:0] events;
    logic [31:0] status;
    bit seen_okay;
    bit seen_refused;
    bit drop_at_ctrl;
    int lead;

    initial_reset();
    limit = burst_limit();
    note($sformatf("burst limit %0d samples on consecutive cycles", limit));
    reg_write(ADDR_IRQ_ENABLE, IRQ_MASK);
    random_samples(WARM_SAMPLES + 88);
    wait_core(4 * FRAME);
    expect_status(ST_WARM, "after warm-up");

    note("a burst at the limit is taken");
    wait_core(4 * FRAME);
    burst(limit);
    wait_core(4 * FRAME);
    expect_events(0, "a burst at the contract's limit");
    expect_status(ST_WARM, "after a burst at the limit");

    note("a burst one over the limit cancels an armed dwell");
    reg_write(ADDR_CONFIG, 32'h0000_1001);
    command_expect(CMD_START, OKAY, "warm and idle");
    expect_status(ST_WARM | ST_ARMED | ST_BUSY, "after START");
    wait_core(4 * FRAME);
    burst(limit + 1);
    for (int n = 0; n < 24 && irq !== 1'b1; n++) core_sample();
    if (irq !== 1'b1) fail("irq did not rise after a drop");
    expect_events(IRQ_OVERFLOW | IRQ_ABORTED, "a drop while armed");
    expect_status(0, "after a drop while armed");
    wait_core(2 * SLOT);
    if (pk_rises != 0) fail("a dwell cancelled by a drop sent reports");

    note("warm-up restarts after a drop");
    random_samples(WARM_SAMPLES - 1);
    wait_core(8 * FRAME);
    expect_status(0, "511 samples after a drop");
    random_samples(1);
    wait_core(8 * FRAME);
    expect_status(ST_WARM, "512 samples after a drop");

    // R7: two drops on consecutive core cycles, the first at a ctrl edge and then between, raise
    // OVERFLOW and irq
    for (int align = 0; align < 2; align++) begin
      wait_core(4 * FRAME);
      @(posedge core_drive);
      // align the first dropped sample, taken at edge now + limit + 1
      drop_at_ctrl = ctrl_clk ^ ((limit + 1) % 2 == 1);
      if (drop_at_ctrl != (align == 0)) @(posedge core_drive);
      burst(limit + 2);
      for (int n = 0; n < 24 && irq !== 1'b1; n++) core_sample();
      if (irq !== 1'b1)
        fail($sformatf("irq did not rise after two quick drops (first %s a ctrl edge)", align == 0 ? "at" : "off"));
      expect_events(IRQ_OVERFLOW, "two drops on consecutive cycles");
      random_samples(WARM_SAMPLES + 8);
    end

    // R8: a START in the cycle of a drop is refused, since WARM falls in that cycle. The START
    // leaves at a fixed ctrl edge and the drop moves one core cycle a step across its arrival; each
    // outcome must be one of the two, and both must occur.
    note("START against a drop");
    seen_okay = 1'b0;
    seen_refused = 1'b0;
    lead = limit + 10;
    for (int offset = lead - 16; offset <= lead + 6; offset++) begin
      wait_core(4 * FRAME);
      expect_status(ST_WARM, "before START against a drop");
      @(posedge ctrl_drive);
      fork
        begin
          wait_core(offset);
          burst(limit + 1);
        end
        begin
          wait_core(lead);
          command(CMD_START, resp);
        end
      join
      wait_core(4 * FRAME);
      reg_read(ADDR_IRQ_STATUS, events, OKAY, "IRQ_STATUS after START against a drop");
      reg_read(ADDR_STATUS, status, OKAY, "STATUS after START against a drop");
      if (status !== 0) fail($sformatf("STATUS after START against a drop (offset %0d) is %h", offset, status));
      if (resp === OKAY) begin
        seen_okay = 1'b1;
        if (events !== (IRQ_OVERFLOW | IRQ_ABORTED))
          fail($sformatf("START accepted against a drop (offset %0d): IRQ_STATUS %h, expected %h", offset, events,
                         IRQ_OVERFLOW | IRQ_ABORTED));
      end else if (resp === SLVERR) begin
        seen_refused = 1'b1;
        if (events !== (IRQ_OVERFLOW | IRQ_REFUSED))
          fail($sformatf("START refused against a drop (offset %0d): IRQ_STATUS %h, expected %h", offset, events,
                         IRQ_OVERFLOW | IRQ_REFUSED));
      end else
        fail($sformatf("START against a drop answered %b", resp));
      reg_write(ADDR_IRQ_STATUS, IRQ_MASK);
      random_samples(WARM_SAMPLES + 8);
    end
    if (!seen_okay || !seen_refused) fail("the START sweep did not cross the drop");
    wait_core(2 * SLOT);
    if (pk_rises != 0) fail("a START against a drop led to reports");

    note("drop case");
    initial_reset();
    run_case(case_arg != "" ? case_arg : "drop");
  endtask

  task automatic test_backpressure();
    initial_reset();
    run_case(case_arg != "" ? case_arg : "table_clamp", FLOW_BACKPRESSURE);
    if (!case_ok) return;
    note("START after the last report");
    while (smp_sent % SLOT > SLOT - 1500) @(posedge core_drive);
    command_expect(CMD_START, OKAY, "after the last report");
    command_expect(CMD_ABORT, OKAY, "armed");
    expect_events(IRQ_ABORTED, "ABORT after the backpressure dwell");
    stop_samples();
  endtask

  // Access in flight at a core reset
  bit inflight_finished = 1'b0;
  bit inflight_read = 1'b0;
  bit inflight_done = 1'b0;
  logic [1:0] inflight_resp = '0;
  logic [31:0] inflight_data = '0;

  // Start a write of FA or a read of ID and a core reset sampled first at its address handshake;
  // stop the sample stream at the reset and present samples in every cycle of it. Returns as the
  // reset pin is released, with the access possibly still open.
  task automatic core_reset_in_flight(input bit is_read, input int length);
    @(posedge ctrl_drive);
    axi_acquire();
    // the access starts at the next ctrl edge and meets the ready outputs at the one after
    inflight_finished = 1'b0;
    inflight_read = is_read;
    fork
      begin
        if (inflight_read) axil.read(ADDR_ID, inflight_data, inflight_resp, inflight_done);
        else axil.write(ADDR_FA, 32'h0000_5A5A, 4'hF, inflight_resp, inflight_done);
        axi_lock = 1'b0;
        inflight_finished = 1'b1;
      end
    join_none
    @(posedge ctrl_drive);
    @(posedge core_drive);
    if (is_read) note($sformatf("core reset of %0d cycles with a read in flight", length));
    else note($sformatf("core reset of %0d cycles with a write in flight", length));
    smp_stop = 1'b1;
    core_rst_n <= 1'b0;
    flush_reports();
    for (int n = 0; n < length; n++) begin
      smp_valid <= 1'b1;
      smp_i <= 8'($urandom);
      smp_q <= 8'($urandom);
      @(posedge core_drive);
    end
    smp_valid <= 1'b0;
    core_rst_n <= 1'b1;
    if (driver_busy) fail("the sample driver did not stop at the core reset");
    smp_stop = 1'b0;
  endtask

  task automatic check_in_flight();
    while (!inflight_finished) @(posedge ctrl_drive);
    if (!inflight_done) fail("the access in flight at a core reset got no response");
    else if (inflight_resp !== SLVERR) fail($sformatf("the access in flight at a core reset answered %b", inflight_resp));
    else if (inflight_read && inflight_data !== 0)
      fail($sformatf("the read in flight at a core reset returned %h", inflight_data));
  endtask

  task automatic test_reset_core();
    string name;
    int start;
    name = case_arg != "" ? case_arg : "wrap";

    initial_reset();
    load_case(name);
    if (!case_ok) return;

    note("core reset in the middle of a running dwell");
    apply_case_writes();
    reg_write(ADDR_IRQ_ENABLE, IRQ_MASK);
    smp_stop = 1'b0;
    filler_on = 1'b1;
    smp_case_index = -1;
    driver_busy = 1'b1;
    fork
      drive_case(0);
    join_none
    start = case_dwell_start[0];
    wait_case_index(start);
    command_expect(CMD_START, OKAY, "case dwell");
    wait_case_index(dwell_first_sample(start) + 700);
    expect_status(ST_WARM | ST_RUNNING | ST_BUSY, "before the core reset");
    core_sample();
    if (irq !== 1'b0) fail("irq is high before the core reset");
    core_reset_in_flight(1'b0, 4 + int'($urandom_range(0, 8)));
    start_filler();
    check_in_flight();

    // R1: no false request or acknowledge after a core reset alone
    reg_expect(ADDR_FA, FA_RESET, "FA after a core reset");
    reg_expect(ADDR_CONFIG, CONFIG_RESET, "CONFIG after a core reset");
    reg_expect(ADDR_IRQ_ENABLE, 0, "IRQ_ENABLE after a core reset");
    reg_expect(ADDR_IRQ_STATUS, 0, "IRQ_STATUS after a core reset");
    reg_expect(ADDR_TABLE, TABLE_RESET, "TABLE[0] after a core reset");
    expect_status(0, "after a core reset");
    expect_irq(1'b0, "a core reset");
    wait_core(2 * SLOT);
    if (pk_rises != 0) fail("reports came after a core reset in a running dwell");

    // reset the core with a report waiting
    note("core reset with a report waiting");
    while (smp_sent < WARM_SAMPLES + 16 || smp_sent % SLOT > SLOT - 1500) @(posedge core_drive);
    compare_reports = 1'b0;
    pk_ready_mode = 0;
    command_expect(CMD_START, OKAY, "dwell to be reset while reporting");
    while (pk_valid !== 1'b1) core_sample();
    wait_core(int'($urandom_range(0, 2 * SLOT)));
    pulse_resets(DOMAIN_CORE, 4 + int'($urandom_range(0, 8)));
    pk_ready_mode = 1;
    compare_reports = 1'b1;
    reg_expect(ADDR_IRQ_STATUS, 0, "IRQ_STATUS after a core reset with a report waiting");
    expect_status(0, "after a core reset with a report waiting");
    wait_core(2 * SLOT);

    // the case's first sample comes at the first edge after the reset, so its reports show that
    // no sample was taken during the reset
    note("core reset with a read in flight, then the case from the start");
    core_reset_in_flight(1'b1, 5 + 2 * int'($urandom_range(0, 3)));
    run_case(name, FLOW_PLAIN, 1'b1);
  endtask

  task automatic test_reset_ctrl();
    string name;
    logic [31:0] status;
    name = case_arg != "" ? case_arg : "wrap";
    initial_reset();
    run_case(name, FLOW_RESET_CTRL);
    if (!case_ok) return;

    // R1: START as the last access before a ctrl reset, at both toggle parities, is not repeated
    for (int parity = 0; parity < 2; parity++) begin
      note($sformatf("ctrl reset right after START, parity %0d", parity));
      while (smp_sent % SLOT > SLOT - 1500) @(posedge core_drive);
      if (accesses_since_ctrl_reset % 2 != parity) reg_expect(ADDR_ID, ID_VALUE, "ID");
      command_expect(CMD_START, OKAY, "idle and warm");
      @(posedge ctrl_drive);
      pulse_resets(DOMAIN_CTRL, 4, 2 + parity);
      expect_status(ST_WARM | ST_ARMED | ST_BUSY, "in the first cycle after a ctrl reset while armed");
      expect_events(0, "a ctrl reset after START");
      command_expect(CMD_ABORT, OKAY, "armed");
      expect_events(IRQ_ABORTED, "ABORT after the ctrl reset");
    end

    // check that a ctrl reset keeps the settings and the irq level
    reg_write(ADDR_IRQ_ENABLE, IRQ_REFUSED);
    command_expect(CMD_ABORT, SLVERR, "idle");
    expect_irq(1'b1, "a refused ABORT");
    @(posedge ctrl_drive);
    pulse_resets(DOMAIN_CTRL, 4, 3);
    reg_expect(ADDR_CONFIG, case_config, "CONFIG in the first cycle after a ctrl reset");
    expect_irq(1'b1, "a ctrl reset with REFUSED set and enabled");
    expect_events(IRQ_REFUSED, "a ctrl reset with REFUSED set");
    stop_samples();
  endtask

  // One access with both, the core or the ctrl reset starting offset core cycles after it
  task automatic reset_during_access(int domain, int offset);
    int kind;
    logic [31:0] config_value;
    logic [31:0] fa_before;
    logic [31:0] fa_written;
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    logic [31:0] events;
    logic [31:0] fa_now;

    kind = offset % 3;
    config_value = 32'h0000_0A00 | 32'(offset % 60 + 1);
    fa_before = 32'h0000_1100 + 32'(offset);
    fa_written = 32'h0000_E000 + 32'(offset);
    reg_write(ADDR_CONFIG, config_value);
    reg_write(ADDR_FA, fa_before);
    reg_write(ADDR_IRQ_ENABLE, IRQ_MASK);
    reg_write(ADDR_IRQ_STATUS, IRQ_MASK);

    @(posedge ctrl_drive);
    axi_acquire();
    fork
      begin
        case (kind)
          0: axil.write(ADDR_FA, fa_written, 4'hF, resp, done);
          1: axil.write(ADDR_CTRL, CMD_START, 4'hF, resp, done);
          default: axil.read(ADDR_CONFIG, data, resp, done);
        endcase
      end
      begin
        wait_core(offset);
        pulse_resets(domain);
      end
    join
    axi_lock = 1'b0;
    if (domain == DOMAIN_CTRL) accesses_since_ctrl_reset = 0;

    // check a response that came before the reset
    if (done && domain == DOMAIN_CTRL) begin
      if (resp !== (kind == 1 ? SLVERR : OKAY))
        fail($sformatf("access %0d before a ctrl reset answered %b", kind, resp));
      if (kind == 2 && data !== config_value)
        fail($sformatf("read before a ctrl reset returned %h", data));
    end else if (done) begin
      if (resp === OKAY && kind == 2 && data !== config_value)
        fail($sformatf("read before a reset returned %h", data));
      if (resp === OKAY && kind == 1) fail("START before a reset was accepted while not warm");
      if (resp !== OKAY && resp !== SLVERR) fail($sformatf("access before a reset answered %b", resp));
    end

    // R1: the first access after the reset gets its own answer, and nothing was repeated
    if (domain == DOMAIN_CTRL) begin
      reg_expect(ADDR_CONFIG, config_value, "CONFIG in the first cycle after a ctrl reset");
      reg_read(ADDR_FA, fa_now, OKAY, "FA after a ctrl reset");
      if (fa_now !== fa_before && !(kind == 0 && fa_now === fa_written))
        fail($sformatf("FA after a ctrl reset during access %0d is %h", kind, fa_now));
      reg_expect(ADDR_IRQ_ENABLE, IRQ_MASK, "IRQ_ENABLE after a ctrl reset");
      reg_read(ADDR_IRQ_STATUS, events, OKAY, "IRQ_STATUS after a ctrl reset");
      if (events !== 0 && !(kind == 1 && events === IRQ_REFUSED))
        fail($sformatf("IRQ_STATUS after a ctrl reset during access %0d is %h", kind, events));
      expect_irq(events != 0, "a ctrl reset");
    end else begin
      reg_expect(ADDR_CONFIG, CONFIG_RESET, "CONFIG in the first cycle after a reset");
      reg_expect(ADDR_FA, FA_RESET, "FA after a reset");
      reg_expect(ADDR_IRQ_ENABLE, 0, "IRQ_ENABLE after a reset");
      reg_expect(ADDR_IRQ_STATUS, 0, "IRQ_STATUS after a reset");
      expect_irq(1'b0, "a reset");
    end
    expect_status(0, "after a reset during an access");
  endtask

  task automatic test_reset_both();
    longint unsigned started;
    int length;
    string name;
    name = case_arg != "" ? case_arg : "threshold_none";

    // leave the design in its start state, then pulse both resets at their minimum lengths
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    wait_ctrl(4);
    note("both resets at their minimum lengths");
    @(posedge ctrl_drive);
    pulse_resets(DOMAIN_BOTH, 4, 2);
    monitors_on = 1'b1;
    reg_expect(ADDR_CONFIG, CONFIG_RESET, "CONFIG in the first cycle after reset");
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_FA, FA_RESET, "FA");
    reg_expect(ADDR_IRQ_ENABLE, 0, "IRQ_ENABLE");
    reg_expect(ADDR_IRQ_STATUS, 0, "IRQ_STATUS");
    reg_expect(ADDR_NOISE_SUM, 0, "NOISE_SUM");
    reg_expect(ADDR_TABLE, TABLE_RESET, "TABLE[0]");
    reg_expect(ADDR_TABLE + 12'h7C, TABLE_RESET, "TABLE[31]");
    expect_status(0, "after reset");
    expect_irq(1'b0, "reset");

    // measure one write in core cycles
    @(posedge ctrl_drive);
    started = cycle;
    reg_write(ADDR_FA, 32'h0000_0F0F);
    length = int'(cycle - started);
    note($sformatf("a write takes %0d core cycles", length));

    for (int domain = DOMAIN_BOTH; domain <= DOMAIN_CTRL; domain++) begin
      case (domain)
        DOMAIN_BOTH: note("both resets swept over an access");
        DOMAIN_CORE: note("core reset swept over an access");
        default: note("ctrl reset swept over an access");
      endcase
      for (int offset = 0; offset <= length + 4; offset++) reset_during_access(domain, offset);
    end

    note("a case after minimum-length resets");
    @(posedge ctrl_drive);
    pulse_resets(DOMAIN_BOTH, 4, 2);
    run_case(name);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run control

  // Each run has its own process. Verilator inlines every task into the process that calls it,
  // and one process holding all runs made a single C++ function that took over ten minutes to compile.
  bit run_go = 1'b0;
  bit run_done = 1'b0;

  initial begin
    wait (run_go);
    if (test_name == "workload") begin
      test_workload();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "reset_core") begin
      test_reset_core();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "reset_ctrl") begin
      test_reset_ctrl();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "reset_both") begin
      test_reset_both();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "overflow") begin
      test_overflow();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "backpressure") begin
      test_backpressure();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "commands") begin
      test_commands();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "regmap") begin
      test_regmap();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "peaks") begin
      test_peaks();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (!(test_name == "workload" ||
          test_name == "reset_core" ||
          test_name == "reset_ctrl" ||
          test_name == "reset_both" ||
          test_name == "overflow" ||
          test_name == "backpressure" ||
          test_name == "commands" ||
          test_name == "regmap" ||
          test_name == "peaks")) begin
      fail($sformatf("unknown test %s", test_name));
      run_done = 1'b1;
    end
  end


  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_arg));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    note($sformatf("run %s, case %s, seed %0d, core_clk %0.3f ns, %0d lanes, frame %0d", test_name,
                   case_arg == "" ? "default" : case_arg, seed, period_ns, psch_pkg::LANES, FRAME));
    run_go = 1'b1;
    wait (run_done);
    wait_core(64);
    if (expected_reports.size() != 0) fail($sformatf("%0d expected reports never came", expected_reports.size()));
    if (axil.timeouts != 0) fail($sformatf("%0d AXI accesses timed out", axil.timeouts));
    note($sformatf("%0d core cycles, %0d reports, %0d dwells", cycle, reports_taken, dwells_done));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
