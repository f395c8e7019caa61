// AXI4-Lite bridge read and write collision test

module psch_axil_bridge_tb;

  localparam int RESET_CYCLES = 2;
  localparam int ACK_DELAY = 3;
  localparam int WATCHDOG_CYCLES = 1000;
  localparam int MESSAGE_LIMIT = 10;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  real period_ns = 17.02;

  // clock and resets
  logic clk = 1'b0;
  logic rst_pin = 1'b1;
  logic rst = 1'b1;
  logic core_rst = 1'b1;
  logic core_rst_pin = 1'b1;
  logic scan_en = 1'b0;

  // AXI4-Lite master
  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  wire         awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  wire         wready;
  wire  [1:0]  bresp;
  wire         bvalid;
  logic        bready = 1'b0;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  wire         arready;
  wire  [31:0] rdata;
  wire  [1:0]  rresp;
  wire         rvalid;
  logic        rready = 1'b0;
  wire         irq;

  // core side of the crossing
  wire         req_toggle;
  wire         req_write;
  wire  [9:0]  req_addr;
  wire  [31:0] req_wdata;
  wire  [3:0]  req_wstrb;
  logic        ack_toggle = 1'b0;
  logic        ack_error = 1'b0;
  logic [31:0] ack_rdata = '0;

  psch_axil_bridge dut (
    .clk            (clk),
    .rst            (rst),
    .rst_next       (rst_pin),
    .core_rst       (core_rst),
    .core_rst_next  (core_rst_pin),
    .scan_en        (scan_en),
    .s_axil_awaddr  (awaddr),
    .s_axil_awprot  (3'd0),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (wstrb),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_bresp   (bresp),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (bready),
    .s_axil_araddr  (araddr),
    .s_axil_arprot  (3'd0),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (rready),
    .irq_level      (1'b0),
    .irq            (irq),
    .req_toggle     (req_toggle),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_wstrb      (req_wstrb),
    .ack_toggle     (ack_toggle),
    .ack_error      (ack_error),
    .ack_rdata      (ack_rdata)
  );

  // Clock and cycle count, the count stepping at the falling edge
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  int unsigned cycle = 0;

  always @(negedge clk) cycle++;

  // Stop a run that hangs
  initial begin
    wait (cycle == WATCHDOG_CYCLES);
    $error("watchdog: no end after %0d cycles", WATCHDOG_CYCLES);
    $display("TEST FAIL");
    $finish;
  end

  int unsigned error_count = 0;

  task automatic fail(string message);
    error_count++;
    if (error_count <= MESSAGE_LIMIT) $error("cycle %0d: %s", cycle, message);
    else if (error_count == MESSAGE_LIMIT + 1) $display("further errors counted, not shown");
  endtask

  // Register the reset pin as the block does
  always @(posedge clk) rst <= rst_pin;

  // Core responder: a register file of word addresses 0 to 127, SLVERR above
  typedef struct {
    logic        write;
    logic [9:0]  addr;
    logic [31:0] wdata;
    logic [3:0]  wstrb;
    int unsigned cycle;
  } request_t;

  logic [31:0] core_regs [128];
  request_t    requests [$];
  logic        toggle_seen = 1'b0;
  int          countdown = 0;
  request_t    current;

  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strobes);
    for (int b = 0; b < 4; b++) if (strobes[b]) old[8*b +: 8] = data[8*b +: 8];
    return old;
  endfunction

  function automatic logic [31:0] initial_word(int addr);
    return 32'h1357_9bdf ^ (32'(addr) * 32'h0101_0101);
  endfunction

  initial for (int a = 0; a < 128; a++) core_regs[a] = initial_word(a);

  always @(posedge clk) begin
    if (core_rst) begin
      toggle_seen <= 1'b0;
      ack_toggle <= 1'b0;
      countdown = 0;
    end else if (countdown > 0) begin
      countdown--;
      if (countdown == 0) begin
        if (current.addr >= 10'd128) begin
          ack_error <= 1'b1;
          ack_rdata <= 32'd0;
        end else if (current.write) begin
          core_regs[current.addr] = merge(core_regs[current.addr], current.wdata, current.wstrb);
          ack_error <= 1'b0;
          ack_rdata <= 32'd0;
        end else begin
          ack_error <= 1'b0;
          ack_rdata <= core_regs[current.addr];
        end
        ack_toggle <= !ack_toggle;
      end
    end else if ($isunknown(req_toggle)) begin
      fail($sformatf("req_toggle is %b", req_toggle));
    end else if (req_toggle != toggle_seen) begin
      toggle_seen <= req_toggle;
      current = '{write: req_write, addr: req_addr, wdata: req_wdata, wstrb: req_wstrb, cycle: cycle};
      requests.push_back(current);
      countdown = ACK_DELAY;
    end
  end

  // Watch the ready outputs at every edge
  logic aw_got = 1'b0;
  logic w_got = 1'b0;
  logic in_access = 1'b0;
  int unsigned read_takes = 0;

  always @(posedge clk) begin
    if (!rst && !rst_pin) begin
      if (arvalid && arready === 1'b1 && (wready !== 1'b0 || awready !== 1'b0))
        fail($sformatf("read taken with awready %b and wready %b", awready, wready));
      if (in_access && (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0))
        fail($sformatf("ready high during an access: awready %b wready %b arready %b", awready, wready, arready));

      if (arvalid && arready) begin
        in_access = 1'b1;
        read_takes++;
      end
      if (awvalid && awready) aw_got = 1'b1;
      if (wvalid && wready) w_got = 1'b1;
      if (aw_got && w_got) begin
        in_access = 1'b1;
        aw_got = 1'b0;
        w_got = 1'b0;
      end
      if ((bvalid && bready) || (rvalid && rready)) in_access = 1'b0;
    end
  end

  // Responses seen by the master
  int unsigned b_cycle;
  int unsigned r_cycle;
  logic [1:0]  b_resp;
  logic [1:0]  r_resp;
  logic [31:0] r_data;

  // Offer AR, AW and W at the same edge, then take both responses
  task automatic collide(logic [11:0] addr, logic [31:0] data, logic [3:0] strobes, int b_wait, int r_wait);
    int unsigned requests_before;
    logic [31:0] want_rdata;
    logic [1:0]  want_resp;
    logic        mapped;

    mapped = addr[11:2] < 10'd128;
    want_resp = mapped ? OKAY : SLVERR;
    want_rdata = mapped ? merge(core_regs[addr[11:2]], data, strobes) : 32'd0;
    requests_before = requests.size();
    $display("collide: address %h, data %h, strobes %b, bready after %0d, rready after %0d",
             addr, data, strobes, b_wait, r_wait);

    @(posedge clk);
    awaddr <= addr;
    awvalid <= 1'b1;
    wdata <= data;
    wstrb <= strobes;
    wvalid <= 1'b1;
    araddr <= addr;
    arvalid <= 1'b1;

    fork
      begin
        do @(posedge clk); while (awready !== 1'b1);
        awvalid <= 1'b0;
      end
      begin
        do @(posedge clk); while (wready !== 1'b1);
        wvalid <= 1'b0;
      end
      begin
        do @(posedge clk); while (arready !== 1'b1);
        arvalid <= 1'b0;
      end
      begin
        logic [1:0] first;
        do @(posedge clk); while (bvalid !== 1'b1);
        first = bresp;
        repeat (b_wait) begin
          @(posedge clk);
          if (bvalid !== 1'b1 || bresp !== first) fail($sformatf("bvalid %b bresp %b before bready", bvalid, bresp));
        end
        bready <= 1'b1;
        do @(posedge clk); while (bvalid !== 1'b1);
        bready <= 1'b0;
        b_cycle = cycle;
        b_resp = bresp;
      end
      begin
        logic [1:0]  first;
        logic [31:0] first_data;
        do @(posedge clk); while (rvalid !== 1'b1);
        first = rresp;
        first_data = rdata;
        repeat (r_wait) begin
          @(posedge clk);
          if (rvalid !== 1'b1 || rresp !== first || rdata !== first_data)
            fail($sformatf("rvalid %b rresp %b rdata %h before rready", rvalid, rresp, rdata));
        end
        rready <= 1'b1;
        do @(posedge clk); while (rvalid !== 1'b1);
        rready <= 1'b0;
        r_cycle = cycle;
        r_resp = rresp;
        r_data = rdata;
      end
    join

    // check the order and the answers
    if (requests.size() != requests_before + 2) begin
      fail($sformatf("%0d requests reached the core, expected 2", requests.size() - requests_before));
    end else begin
      request_t first;
      request_t second;
      first = requests[requests_before];
      second = requests[requests_before + 1];
      if (!first.write || first.addr !== addr[11:2] || first.wdata !== data || first.wstrb !== strobes)
        fail($sformatf("first request write %b addr %h data %h strobes %b, expected the write",
                       first.write, first.addr, first.wdata, first.wstrb));
      if (second.write || second.addr !== addr[11:2])
        fail($sformatf("second request write %b addr %h, expected the read", second.write, second.addr));
    end
    if (!(b_cycle < r_cycle)) fail($sformatf("write answered in cycle %0d, read in cycle %0d", b_cycle, r_cycle));
    if (b_resp !== want_resp) fail($sformatf("bresp %b, expected %b", b_resp, want_resp));
    if (r_resp !== want_resp) fail($sformatf("rresp %b, expected %b", r_resp, want_resp));
    if (r_data !== want_rdata) fail($sformatf("rdata %h, expected %h", r_data, want_rdata));
    $display("collide: bresp %b in cycle %0d, rresp %b rdata %h in cycle %0d, %0d errors",
             b_resp, b_cycle, r_resp, r_data, r_cycle, error_count);
    repeat (2) @(posedge clk);
  endtask

  initial begin
    // hold both resets
    $display("reset: %0d cycles at %.2f ns", RESET_CYCLES, period_ns);
    repeat (RESET_CYCLES) @(posedge clk);
    rst_pin <= 1'b0;
    core_rst_pin <= 1'b0;
    core_rst <= 1'b0;
    repeat (3) @(posedge clk);

    // collide reads and writes, with the responses taken at once and later
    collide(12'h008, 32'hcafe_1234, 4'b1111, 0, 0);
    collide(12'h014, 32'h0bad_f00d, 4'b0101, 2, 3);
    collide(12'h1fc, 32'h7654_3210, 4'b1110, 3, 1);
    collide(12'h400, 32'hdead_beef, 4'b1111, 1, 0);

    if (read_takes != 4) fail($sformatf("%0d reads taken, expected 4", read_takes));
    if (error_count == 0) begin
      $display("psch_axil_bridge: %0d requests answered", requests.size());
      $display("TEST PASS");
    end else begin
      $error("psch_axil_bridge: %0d errors", error_count);
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
