// Known control outputs after reset

module psch_reset_known_tb;

  localparam int CORE_RESET_CYCLES = 4;
  localparam int CTRL_RESET_CYCLES = 2;

  real period_ns = 8.51;
  int unsigned check_cycles = 400;

  // clocks and pins
  logic core_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic core_drive = 1'b0;
  logic core_rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;

  logic         smp_valid = 1'b0;
  logic [7:0]   smp_i = '0;
  logic [7:0]   smp_q = '0;
  logic [111:0] thru_in = '0;
  wire  [111:0] thru_out;
  wire          pk_valid;
  wire  [31:0]  pk_data;
  logic         pk_ready = 1'b1;

  logic [11:0]  s_axil_awaddr = '0;
  logic [2:0]   s_axil_awprot = '0;
  logic         s_axil_awvalid = 1'b0;
  wire          s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  logic         s_axil_bready = 1'b1;
  logic [11:0]  s_axil_araddr = '0;
  logic [2:0]   s_axil_arprot = '0;
  logic         s_axil_arvalid = 1'b0;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  logic         s_axil_rready = 1'b1;

  wire          irq;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  psch dut (.*);

  // Both clocks rise together, ctrl_clk at every other core_clk edge; pins change a tenth of a
  // period after the edge
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cycles=%d", check_cycles));
    forever begin
      #(period_ns / 2.0);
      ctrl_clk = ~ctrl_clk;
      core_clk = 1'b1;
      #(period_ns / 10.0);
      core_drive = 1'b1;
      #(period_ns * 0.4);
      core_clk = 1'b0;
      core_drive = 1'b0;
    end
  end

  // Compare one output with 0 and 1, at the falling edge
  int unsigned unknown_count = 0;

  task automatic expect_known(string name, logic [7:0] value, int unsigned cycle);
    if ($isunknown(value)) begin
      unknown_count++;
      $error("cycle %0d after reset: %s is %b", cycle, name, value);
    end
  endtask

  int unsigned core_edges = 0;
  int unsigned ctrl_edges = 0;

  initial begin
    // A known pk_valid before the first edge means two-state simulation, where this check is void
    #1;
    if (!$isunknown(pk_valid)) $error("pk_valid is %b before the first clock edge, not x", pk_valid);
    else $display("start: pk_valid is x before the first clock edge");

    // hold each reset for its minimum length, then release at the drive point
    $display("reset: core_rst_n for %0d core cycles, ctrl_rst_n for %0d ctrl cycles, %.2f ns",
             CORE_RESET_CYCLES, CTRL_RESET_CYCLES, period_ns);
    while (core_edges < CORE_RESET_CYCLES || ctrl_edges < CTRL_RESET_CYCLES) begin
      @(posedge core_drive);
      core_edges++;
      if (ctrl_clk) ctrl_edges++;
      if (core_edges == CORE_RESET_CYCLES) core_rst_n = 1'b1;
      if (ctrl_clk && ctrl_edges == CTRL_RESET_CYCLES) ctrl_rst_n = 1'b1;
    end
    if (core_edges != CORE_RESET_CYCLES || ctrl_edges != CTRL_RESET_CYCLES)
      $error("resets held %0d core and %0d ctrl cycles", core_edges, ctrl_edges);

    // check every control output in every core cycle with the inputs idle
    $display("check: %0d core cycles with idle inputs", check_cycles);
    for (int unsigned cycle = 1; cycle <= check_cycles; cycle++) begin
      @(negedge core_clk);
      expect_known("s_axil_awready", s_axil_awready, cycle);
      expect_known("s_axil_wready", s_axil_wready, cycle);
      expect_known("s_axil_arready", s_axil_arready, cycle);
      expect_known("s_axil_bvalid", s_axil_bvalid, cycle);
      expect_known("s_axil_rvalid", s_axil_rvalid, cycle);
      expect_known("pk_valid", pk_valid, cycle);
      expect_known("irq", irq, cycle);
      expect_known("scan_out", scan_out, cycle);
      if (cycle % 100 == 0) $display("cycle %0d: %0d unknown values so far", cycle, unknown_count);
    end

    if (unknown_count == 0) $display("four-state reset PASS: 8 outputs known for %0d cycles", check_cycles);
    else $error("four-state reset FAIL: %0d unknown values", unknown_count);
    $finish;
  end

endmodule
