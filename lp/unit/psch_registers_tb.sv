// Register block ctrl reset test

module psch_registers_tb;

  import psch_pkg::table_entry_t;

  localparam logic [9:0] ADDR_CONFIG = 10'h002;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_1001;
  localparam int RESET_CYCLES = 4;
  localparam int CTRL_RESET_CYCLES = 4;
  localparam int ACK_LIMIT = 16;
  localparam int WATCHDOG_CYCLES = 2000;
  localparam int MESSAGE_LIMIT = 10;

  real period_ns = 8.51;

  // clocks and resets
  logic core_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic rst = 1'b1;
  logic ctrl_rst = 1'b1;
  logic scan_en = 1'b0;

  // ctrl side of the crossing
  logic        req_toggle = 1'b0;
  logic        req_write = 1'b0;
  logic [9:0]  req_addr = '0;
  logic [31:0] req_wdata = '0;
  logic [3:0]  req_wstrb = '0;
  wire         ack_toggle;
  wire         ack_error;
  wire  [31:0] ack_rdata;

  // engine side, idle
  wire         cmd_start;
  wire         cmd_abort;
  wire  [5:0]  dwell_len;
  wire  [4:0]  shift;
  wire  [15:0] fa;
  table_entry_t [31:0] table_entry;
  wire         irq_level;

  psch_registers dut (
    .clk             (core_clk),
    .rst             (rst),
    .ctrl_rst        (ctrl_rst),
    .scan_en         (scan_en),
    .req_toggle      (req_toggle),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_wstrb       (req_wstrb),
    .ack_toggle      (ack_toggle),
    .ack_error       (ack_error),
    .ack_rdata       (ack_rdata),
    .cmd_start       (cmd_start),
    .cmd_abort       (cmd_abort),
    .start_ok        (1'b0),
    .abort_ok        (1'b0),
    .warm            (1'b0),
    .warm_rise       (1'b0),
    .state_armed     (1'b0),
    .state_running   (1'b0),
    .state_draining  (1'b0),
    .state_searching (1'b0),
    .state_reporting (1'b0),
    .drop            (1'b0),
    .aborted         (1'b0),
    .report_done     (1'b0),
    .search_done     (1'b0),
    .noise_sum       (31'd0),
    .dwell_len       (dwell_len),
    .shift           (shift),
    .fa              (fa),
    .table_entry     (table_entry),
    .irq_level       (irq_level)
  );

  // Both clocks rise together, ctrl_clk at every other core_clk edge
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      ctrl_clk = ~ctrl_clk;
      core_clk = 1'b1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  int unsigned cycle = 0;

  always @(posedge core_clk) cycle++;

  // Stop a run that hangs
  initial begin
    wait (cycle == WATCHDOG_CYCLES);
    $error("watchdog: no end after %0d core cycles", WATCHDOG_CYCLES);
    $display("TEST FAIL");
    $finish;
  end

  int unsigned error_count = 0;

  task automatic fail(string message);
    error_count++;
    if (error_count <= MESSAGE_LIMIT) $error("cycle %0d: %s", cycle, message);
    else if (error_count == MESSAGE_LIMIT + 1) $display("further errors counted, not shown");
  endtask

  // The ctrl side clears its toggle while its registered reset is high
  logic launch = 1'b0;

  always @(posedge ctrl_clk) begin
    if (ctrl_rst) req_toggle <= 1'b0;
    else if (launch) req_toggle <= !req_toggle;
  end

  // Send one request and wait for its acknowledge
  task automatic request(logic write, logic [9:0] addr, logic [31:0] wdata, output logic error,
                         output logic [31:0] rdata);
    logic ack_before;
    int waited;

    @(posedge ctrl_clk);
    req_write <= write;
    req_addr <= addr;
    req_wdata <= wdata;
    req_wstrb <= 4'hf;
    @(posedge ctrl_clk);
    launch <= 1'b1;
    ack_before = ack_toggle;
    @(posedge ctrl_clk);
    launch <= 1'b0;

    waited = 0;
    while (ack_toggle === ack_before && waited < ACK_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (ack_toggle !== !ack_before) begin
      fail($sformatf("no acknowledge %0d core cycles after the request (ack_toggle %b)", waited, ack_toggle));
    end
    @(posedge ctrl_clk);
    error = ack_error;
    rdata = ack_rdata;
  endtask

  task automatic expect_config(string step, logic [5:0] want_len, logic [4:0] want_shift);
    if (dwell_len !== want_len || shift !== want_shift)
      fail($sformatf("%s: dwell_len %0d shift %0d, expected %0d and %0d", step, dwell_len, shift,
                     want_len, want_shift));
  endtask

  task automatic write_config(logic [31:0] value, logic [5:0] want_len, logic [4:0] want_shift);
    logic error;
    logic [31:0] rdata;
    request(1'b1, ADDR_CONFIG, value, error, rdata);
    if (error !== 1'b0) fail($sformatf("CONFIG write %h answered ack_error %b", value, error));
    expect_config($sformatf("CONFIG write %h", value), want_len, want_shift);
    $display("write: CONFIG %h, ack_toggle %b, dwell_len %0d, shift %0d", value, ack_toggle, dwell_len, shift);
  endtask

  task automatic read_config(logic [31:0] want);
    logic error;
    logic [31:0] rdata;
    request(1'b0, ADDR_CONFIG, 32'd0, error, rdata);
    if (error !== 1'b0) fail($sformatf("CONFIG read answered ack_error %b", error));
    if (rdata !== want) fail($sformatf("CONFIG read %h, expected %h", rdata, want));
    $display("read: CONFIG %h, ack_toggle %b", rdata, ack_toggle);
  endtask

  logic ack_held;
  logic [5:0] len_held;
  logic [4:0] shift_held;

  initial begin
    // hold both resets
    $display("reset: both domains for %0d core cycles at %.2f ns", RESET_CYCLES, period_ns);
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(posedge ctrl_clk);
    rst <= 1'b0;
    ctrl_rst <= 1'b0;
    repeat (4) @(posedge ctrl_clk);
    if (ack_toggle !== 1'b0) fail($sformatf("ack_toggle %b after reset", ack_toggle));
    expect_config("reset", CONFIG_RESET[5:0], CONFIG_RESET[12:8]);

    // take one write, toggle 0 to 1, with stray bits outside the fields
    write_config(32'h5a5a_e5cc, 6'd12, 5'd5);
    if (ack_toggle !== 1'b1) fail($sformatf("ack_toggle %b after the first request", ack_toggle));

    // reset the ctrl side alone with another CONFIG write on the request lines
    $display("ctrl reset: %0d ctrl cycles, request toggle back to 0, CONFIG 00000925 on the lines",
             CTRL_RESET_CYCLES);
    ack_held = ack_toggle;
    len_held = dwell_len;
    shift_held = shift;
    @(posedge ctrl_clk);
    ctrl_rst <= 1'b1;
    req_write <= 1'b1;
    req_addr <= ADDR_CONFIG;
    req_wdata <= 32'h0000_0925;
    req_wstrb <= 4'hf;
    fork
      begin
        repeat (CTRL_RESET_CYCLES) @(posedge ctrl_clk);
        if (req_toggle !== 1'b0) fail($sformatf("request toggle %b in the ctrl reset", req_toggle));
        ctrl_rst <= 1'b0;
      end
      begin
        repeat (2 * CTRL_RESET_CYCLES + 16) begin
          @(negedge core_clk);
          if (ack_toggle !== ack_held)
            fail($sformatf("ack_toggle %b after a ctrl reset alone, was %b", ack_toggle, ack_held));
          expect_config("ctrl reset", len_held, shift_held);
        end
      end
    join
    $display("ctrl reset: ack_toggle %b, dwell_len %0d, shift %0d, %0d errors", ack_toggle, dwell_len, shift,
             error_count);

    // take requests again after the reset, the bits not named reading 0
    read_config(32'h0000_050c);
    write_config(32'h0000_0925, 6'd37, 5'd9);
    read_config(32'h0000_0925);

    if (error_count == 0) begin
      $display("TEST PASS");
    end else begin
      $error("psch_registers: %0d errors", error_count);
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
