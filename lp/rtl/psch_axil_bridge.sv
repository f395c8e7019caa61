// AXI4-Lite slave bridge

module psch_axil_bridge (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_next,
  input  logic        core_rst,
  input  logic        core_rst_next,
  input  logic        scan_en,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_awaddr,
  input  logic [2:0]  s_axil_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_araddr,
  input  logic [2:0]  s_axil_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic        irq_level,
  output logic        irq,

  output logic        req_toggle,
  output logic        req_write,
  output logic [9:0]  req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        ack_toggle,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata
);

  logic       aw_have;
  logic       w_have;
  logic       ar_have;
  logic       waiting;
  logic       write_spoil;
  logic       read_spoil;
  logic       ack_last;
  logic [9:0] read_addr;

  logic aw_take;
  logic w_take;
  logic ar_take;
  logic aw_in;
  logic w_in;
  logic ar_in;
  logic answer;
  logic b_keep;
  logic r_keep;
  logic channel_free;
  logic write_ready;
  logic read_ready;
  logic write_seen;
  logic read_seen;
  logic write_spoiled;
  logic read_spoiled;
  logic write_go;
  logic read_go;
  logic write_fail;
  logic read_fail;
  logic aw_have_next;
  logic w_have_next;
  logic ar_have_next;
  logic waiting_next;
  logic bvalid_next;
  logic rvalid_next;
  logic open_next;
  logic aw_open;
  logic w_open;
  logic ar_open;
  logic ar_grant;

  logic read_addr_clk;
  logic rdata_clk;

  // collect the handshakes of this edge
  assign aw_take = s_axil_awvalid & s_axil_awready;
  assign w_take = s_axil_wvalid & s_axil_wready;
  assign ar_take = s_axil_arvalid & s_axil_arready;
  assign aw_in = aw_have | aw_take;
  assign w_in = w_have | w_take;
  assign ar_in = ar_have | ar_take;

  // end the access on an acknowledge or on a core reset
  assign answer = waiting & ((ack_toggle ^ ack_last) | core_rst);

  // serve the write first, then a read that waits
  assign b_keep = s_axil_bvalid & !s_axil_bready;
  assign r_keep = s_axil_rvalid & !s_axil_rready;
  assign channel_free = !waiting & !b_keep & !r_keep;
  assign write_ready = channel_free & aw_in & w_in;
  assign read_ready = channel_free & ar_in & !aw_in & !w_in;

  // Fail an access that a core reset meets before it was launched, with its valid up or its
  // channels taken at an edge that saw the reset. It is answered SLVERR here without a
  // request, as an access in flight is, so that no access that overlaps the reset acts on
  // the core after it.
  assign write_seen = aw_in | w_in | s_axil_awvalid | s_axil_wvalid;
  assign read_seen = ar_in | s_axil_arvalid;
  assign write_spoiled = write_spoil | (core_rst & write_seen);
  assign read_spoiled = read_spoil | (core_rst & read_seen);
  assign write_go = write_ready & !write_spoiled;
  assign read_go = read_ready & !read_spoiled;
  assign write_fail = write_ready & write_spoiled;
  assign read_fail = read_ready & read_spoiled;

  // derive the next state of the channels
  assign aw_have_next = aw_in & !write_ready;
  assign w_have_next = w_in & !write_ready;
  assign ar_have_next = ar_in & !read_ready;
  assign waiting_next = (waiting & !answer) | write_go | read_go;
  assign bvalid_next = b_keep | (answer & req_write) | write_fail;
  assign rvalid_next = r_keep | (answer & !req_write) | read_fail;

  // Open the ready outputs only when idle and out of both resets. The core reset pin closes
  // them at the ctrl edge that samples it low, as rst_next does for the ctrl reset.
  assign open_next = !rst_next & !core_rst_next & !core_rst & (rst | (!waiting_next & !bvalid_next & !rvalid_next));
  assign aw_open = rst | (!aw_have_next & (w_have_next | !ar_have_next));
  assign w_open = rst | (!w_have_next & (aw_have_next | !ar_have_next));
  assign ar_open = rst | (!aw_have_next & !w_have_next & !ar_have_next);

  // Open arready only for a read that waits alone, and keep the write channels shut meanwhile,
  // so that a write waiting at the same edge as a read is taken first.
  assign ar_grant = ar_open & s_axil_arvalid & !s_axil_awvalid & !s_axil_wvalid;

  // register the channel state
  always_ff @(posedge clk) begin
    if (rst) begin
      aw_have <= 1'b0;
      w_have <= 1'b0;
      ar_have <= 1'b0;
      waiting <= 1'b0;
      write_spoil <= 1'b0;
      read_spoil <= 1'b0;
    end else begin
      aw_have <= aw_have_next;
      w_have <= w_have_next;
      ar_have <= ar_have_next;
      waiting <= waiting_next;
      write_spoil <= write_spoiled & !write_ready;
      read_spoil <= read_spoiled & !read_ready;
    end
  end

  // register the ready outputs
  always_ff @(posedge clk) begin
    s_axil_awready <= open_next & aw_open & !ar_grant;
    s_axil_wready <= open_next & w_open & !ar_grant;
    s_axil_arready <= open_next & ar_grant;
  end

  // register the response valids and the interrupt, low in every cycle of reset
  always_ff @(posedge clk) begin
    s_axil_bvalid <= !rst & !rst_next & bvalid_next;
    s_axil_rvalid <= !rst & !rst_next & rvalid_next;
    irq <= !rst & !rst_next & irq_level;
  end

  // flip the request toggle at each launch
  always_ff @(posedge clk) begin
    if (rst) begin
      req_toggle <= 1'b0;
      req_write <= 1'b0;
    end else if (write_go | read_go) begin
      req_toggle <= !req_toggle;
      req_write <= write_go;
    end
  end

  // hold the address and data of the access
  psch_clock_gate u_read_addr_gate (
    .clk         (clk),
    .enable      (ar_take),
    .test_enable (scan_en),
    .gated_clk   (read_addr_clk)
  );

  always_ff @(posedge read_addr_clk) begin
    read_addr <= s_axil_araddr[11:2];
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      req_addr <= ar_take ? s_axil_araddr[11:2] : read_addr;
    end else if (aw_take) begin
      req_addr <= s_axil_awaddr[11:2];
    end
    if (w_take) begin
      req_wdata <= s_axil_wdata;
      req_wstrb <= s_axil_wstrb;
    end
  end

  // follow the acknowledge toggle in every cycle, resets included
  always_ff @(posedge clk) begin
    ack_last <= ack_toggle;
  end

  // Copy the response in every cycle of the wait, so that the last copy is taken at the edge
  // that sees the acknowledge. The core holds ack_error and ack_rdata from its acknowledge
  // until the next request, which keeps the crossing paths free of the toggle compare.
  always_ff @(posedge clk) begin
    if (rst) begin
      s_axil_bresp <= 2'b00;
      s_axil_rresp <= 2'b00;
    end else if (write_fail) begin
      s_axil_bresp <= 2'b10;
    end else if (read_fail) begin
      s_axil_rresp <= 2'b10;
    end else if (waiting & req_write) begin
      s_axil_bresp <= {ack_error | core_rst, 1'b0};
    end else if (waiting) begin
      s_axil_rresp <= {ack_error | core_rst, 1'b0};
    end
  end

  psch_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read_fail | (waiting & !req_write)),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (read_fail) begin
      s_axil_rdata <= 32'd0;
    end else begin
      s_axil_rdata <= core_rst ? 32'd0 : ack_rdata;
    end
  end

endmodule
