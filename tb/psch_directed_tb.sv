// Directed reset, warm-up and search tests

module psch_directed_tb;

  localparam int FRAME = psch_pkg::FRAME;
  localparam int SLOT = 5120;
  localparam int FIFO_DEPTH = 8;
  localparam int WARM_SAMPLES = 512;
  localparam int ACCESS_EDGES = 400;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_CONFIG = 12'h008;
  localparam logic [11:0] ADDR_FA = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h018;

  localparam logic [31:0] ID_VALUE = 32'h5053_4348;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_1001;
  localparam logic [31:0] FA_RESET = 32'h0000_0400;
  localparam logic [31:0] CMD_START = 32'h1;
  localparam logic [31:0] ST_WARM = 32'h01;
  localparam logic [31:0] ST_BUSY = 32'h40;
  localparam logic [31:0] IRQ_OVERFLOW = 32'h2;
  localparam logic [31:0] NO_PEAK = 32'h8000_0000;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  string test_name = "";
  real period_ns = 8.51;
  int watchdog_edges = 20_000;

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
  logic         s_axil_bready = 1'b0;
  logic [11:0]  s_axil_araddr = '0;
  logic [2:0]   s_axil_arprot = '0;
  logic         s_axil_arvalid = 1'b0;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  logic         s_axil_rready = 1'b0;

  wire          irq;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  psch dut (.*);

  // ---------------------------------------------------------------------------------------------
  // Clocks, edge numbers and messages

  // Both clocks rise together, ctrl_clk at the even core_clk edges. Inputs change at core_drive, a
  // tenth of a period after the edge, and are read at the falling edge of core_clk.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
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

  // number of the last core_clk rising edge, the first being 0
  int edge_now = -1;
  always @(posedge core_clk) edge_now <= edge_now + 1;

  int unsigned errors = 0;

  function automatic void fail(string what);
    errors++;
    $display("ERROR: %s: [edge %0d] %s", test_name, edge_now, what);
  endfunction

  function automatic void note(string what);
    $display("%s: [edge %0d] %s", test_name, edge_now, what);
  endfunction

  always @(posedge core_drive) begin
    if (edge_now > watchdog_edges) begin
      $display("ERROR: %s: watchdog: no verdict after %0d core edges", test_name, edge_now);
      $display("TEST FAIL");
      $finish;
    end
  end

  function automatic string resp_name(logic [1:0] resp);
    case (resp)
      OKAY: return "OKAY";
      SLVERR: return "SLVERR";
      default: return $sformatf("%b", resp);
    endcase
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Edge timing

  // Return at the drive point after edge e - 1, so that a value set there is first sampled at e
  task automatic until_drive(int e);
    if (edge_now >= e) fail($sformatf("the bench is late for edge %0d", e));
    while (edge_now < e - 1) @(posedge core_drive);
  endtask

  // Return at the sample point ahead of edge e, where each signal holds the value that e samples
  task automatic until_sample(int e);
    until_drive(e);
    if (core_clk) @(negedge core_clk);
  endtask

  // first ctrl edge that can still be driven
  function automatic int next_ctrl();
    return (edge_now + 2) & ~1;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Resets

  // Hold both resets from time 0 and release them together at edge 12
  task automatic initial_reset();
    until_drive(12);
    core_rst_n <= 1'b1;
    ctrl_rst_n <= 1'b1;
  endtask

  // Hold core_rst_n low at edges first to first + cycles - 1
  task automatic core_reset(int first, int cycles);
    until_drive(first);
    core_rst_n <= 1'b0;
    until_drive(first + cycles);
    core_rst_n <= 1'b1;
  endtask

  // ---------------------------------------------------------------------------------------------
  // AXI4-Lite accesses

  // Read with arvalid first sampled at ctrl edge at and rready high, returning the edges of the
  // AR and R handshakes (-1 if the access timed out)
  task automatic read_at(input logic [11:0] addr, input int at, output logic [31:0] data,
                         output logic [1:0] resp, output int ar_edge, output int r_edge);
    int e;
    ar_edge = -1;
    r_edge = -1;
    data = 'x;
    resp = 'x;
    until_drive(at);
    s_axil_araddr <= addr;
    s_axil_arvalid <= 1'b1;
    s_axil_rready <= 1'b1;
    for (e = at; e < at + ACCESS_EDGES && ar_edge < 0; e += 2) begin
      until_sample(e);
      if (s_axil_arready === 1'b1) ar_edge = e;
    end
    until_drive(e - 1);
    s_axil_arvalid <= 1'b0;
    for (; e < at + ACCESS_EDGES && ar_edge >= 0 && r_edge < 0; e += 2) begin
      until_sample(e);
      if (s_axil_rvalid === 1'b1) begin
        r_edge = e;
        data = s_axil_rdata;
        resp = s_axil_rresp;
      end
    end
    until_drive(e - 1);
    s_axil_rready <= 1'b0;
    if (r_edge < 0) fail($sformatf("read of %h presented at edge %0d got no response", addr, at));
  endtask

  // Write with awvalid and wvalid first sampled at ctrl edge at and bready high, returning the
  // edges of the later of the AW and W handshakes and of the B handshake
  task automatic write_at(input logic [11:0] addr, input logic [31:0] value, input int at,
                          output logic [1:0] resp, output int took_edge, output int b_edge);
    int e;
    bit aw_done;
    bit w_done;
    aw_done = 1'b0;
    w_done = 1'b0;
    took_edge = -1;
    b_edge = -1;
    resp = 'x;
    until_drive(at);
    s_axil_awaddr <= addr;
    s_axil_awvalid <= 1'b1;
    s_axil_wdata <= value;
    s_axil_wstrb <= 4'hF;
    s_axil_wvalid <= 1'b1;
    s_axil_bready <= 1'b1;
    for (e = at; e < at + ACCESS_EDGES && b_edge < 0; e += 2) begin
      until_sample(e);
      if (s_axil_bvalid === 1'b1) begin
        b_edge = e;
        resp = s_axil_bresp;
      end
      if (!aw_done && s_axil_awready === 1'b1) aw_done = 1'b1;
      if (!w_done && s_axil_wready === 1'b1) w_done = 1'b1;
      if (took_edge < 0 && aw_done && w_done) took_edge = e;
      until_drive(e + 1);
      if (aw_done) s_axil_awvalid <= 1'b0;
      if (w_done) s_axil_wvalid <= 1'b0;
      if (b_edge >= 0) s_axil_bready <= 1'b0;
    end
    if (b_edge < 0) begin
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid <= 1'b0;
      s_axil_bready <= 1'b0;
      fail($sformatf("write of %h to %h presented at edge %0d got no response", value, addr, at));
    end
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int ar_edge;
    int r_edge;
    read_at(addr, next_ctrl(), data, resp, ar_edge, r_edge);
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [1:0] resp;
    int took_edge;
    int b_edge;
    write_at(addr, value, next_ctrl(), resp, took_edge, b_edge);
    if (b_edge >= 0 && resp !== OKAY) fail($sformatf("%s answered %s", what, resp_name(resp)));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic [1:0] resp;
    read_reg(addr, data, resp);
    if (resp !== OKAY || data !== expected)
      fail($sformatf("%s reads %h (%s), expected %h (OKAY)", what, data, resp_name(resp), expected));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Requests presented during a core reset

  // first ctrl edge at least two core edges after the last low edge, where the readies reopen
  function automatic int reopen_edge(int last_low);
    return (last_low + 3) & ~1;
  endfunction

  // Present a read of ID first sampled at ctrl edge at, with core_rst_n low at edges low_from to
  // low_from + cycles - 1, and expect its AR handshake at edge took_at. A read first presented from
  // F + 1 to L + 1 must be answered SLVERR with 0 at the edge of its handshake, and a later one
  // served.
  task automatic presented_read(int low_from, int cycles, int at, int took_at, bit served);
    logic [31:0] data;
    logic [1:0] resp;
    int last_low;
    int ar_edge;
    int r_edge;
    last_low = low_from + cycles - 1;
    note($sformatf("read of ID first presented at ctrl edge %0d, core_rst_n low at edges %0d to %0d",
                   at, low_from, last_low));
    fork
      core_reset(low_from, cycles);
      read_at(ADDR_ID, at, data, resp, ar_edge, r_edge);
    join
    if (r_edge < 0) return;
    note($sformatf("AR taken at edge %0d, answered %s with %h at edge %0d", ar_edge, resp_name(resp), data, r_edge));
    if (ar_edge != took_at) fail($sformatf("AR taken at edge %0d, expected %0d", ar_edge, took_at));
    if (served && (resp !== OKAY || data !== ID_VALUE))
      fail($sformatf("read of ID first presented after the core reset answered %s with %h, expected OKAY with %h",
                     resp_name(resp), data, ID_VALUE));
    if (!served && (resp !== SLVERR || data !== 32'h0 || r_edge != ar_edge + 2))
      fail($sformatf("read of ID first presented during the core reset answered %s with %h at edge %0d, expected SLVERR with 0 at %0d",
                     resp_name(resp), data, r_edge, ar_edge + 2));
  endtask

  // The same for a write of FA, which must leave FA at its reset value when it is refused
  task automatic presented_write(int low_from, int cycles, int at, int took_at, bit served, logic [31:0] value);
    logic [1:0] resp;
    int last_low;
    int took_edge;
    int b_edge;
    last_low = low_from + cycles - 1;
    note($sformatf("write of %h to FA first presented at ctrl edge %0d, core_rst_n low at edges %0d to %0d",
                   value, at, low_from, last_low));
    fork
      core_reset(low_from, cycles);
      write_at(ADDR_FA, value, at, resp, took_edge, b_edge);
    join
    if (b_edge < 0) return;
    note($sformatf("AW and W taken at edge %0d, answered %s at edge %0d", took_edge, resp_name(resp), b_edge));
    if (took_edge != took_at) fail($sformatf("AW and W taken at edge %0d, expected %0d", took_edge, took_at));
    if (served) begin
      if (resp !== OKAY)
        fail($sformatf("write of FA first presented after the core reset answered %s, expected OKAY", resp_name(resp)));
      expect_reg(ADDR_FA, value, "FA after a write first presented after the core reset");
    end else begin
      if (resp !== SLVERR || b_edge != took_edge + 2)
        fail($sformatf("write of FA first presented during the core reset answered %s at edge %0d, expected SLVERR at %0d",
                       resp_name(resp), b_edge, took_edge + 2));
      expect_reg(ADDR_FA, FA_RESET, "FA after a write first presented during the core reset");
    end
  endtask

  // W of a write to FA taken alone before a core reset, and its AW taken after it
  task automatic split_write(int w_at, int low_from, int cycles, int aw_at, logic [31:0] value);
    int e;
    int w_edge;
    int aw_edge;
    int b_edge;
    logic [1:0] resp;
    w_edge = -1;
    aw_edge = -1;
    b_edge = -1;
    note($sformatf("W of %h to FA first presented at ctrl edge %0d, core_rst_n low at edges %0d to %0d, AW at %0d",
                   value, w_at, low_from, low_from + cycles - 1, aw_at));
    fork
      core_reset(low_from, cycles);
    join_none
    until_drive(w_at);
    s_axil_wdata <= value;
    s_axil_wstrb <= 4'hF;
    s_axil_wvalid <= 1'b1;
    s_axil_bready <= 1'b1;
    for (e = w_at; e < aw_at + ACCESS_EDGES && b_edge < 0; e += 2) begin
      if (e == aw_at) begin
        until_drive(e);
        s_axil_awaddr <= ADDR_FA;
        s_axil_awvalid <= 1'b1;
      end
      until_sample(e);
      if (w_edge < 0 && s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1) w_edge = e;
      if (aw_edge < 0 && s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1) aw_edge = e;
      if (s_axil_bvalid === 1'b1) begin
        b_edge = e;
        resp = s_axil_bresp;
      end
      until_drive(e + 1);
      if (w_edge >= 0) s_axil_wvalid <= 1'b0;
      if (aw_edge >= 0) s_axil_awvalid <= 1'b0;
    end
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid <= 1'b0;
    s_axil_bready <= 1'b0;
    wait fork;
    note($sformatf("W taken at edge %0d, AW taken at edge %0d, answered %s at edge %0d", w_edge, aw_edge,
                   resp_name(resp), b_edge));
    if (w_edge < 0 || w_edge >= low_from)
      fail($sformatf("W was not taken ahead of the core reset (edge %0d)", w_edge));
    if (b_edge < 0) begin
      fail("the split write got no response");
      return;
    end
    if (resp !== SLVERR || b_edge != aw_edge + 2)
      fail($sformatf("write whose W was taken before the core reset answered %s at edge %0d, expected SLVERR at %0d",
                     resp_name(resp), b_edge, aw_edge + 2));
    expect_reg(ADDR_FA, FA_RESET, "FA after the split write");
  endtask

  // AW of a write to FA taken before a core reset with its W held back to w_at, and a second
  // write to CONFIG whose AW is presented from queued_at, in the reset, and whose W follows the
  // first W at once. The first write must be refused at its W handshake. The second must be
  // served if the first is answered after the reset, and refused if it is answered in the reset.
  task automatic queued_write(int aw_at, int low_from, int cycles, int queued_at, int w_at,
                              logic [31:0] fa_value, logic [31:0] config_value, bit served);
    int e;
    int last_low;
    int aw_edge[2];
    int w_edge[2];
    int b_edge[2];
    logic [1:0] resp[2];
    int aw_count;
    int w_count;
    int b_count;
    last_low = low_from + cycles - 1;
    aw_edge = '{-1, -1};
    w_edge = '{-1, -1};
    b_edge = '{-1, -1};
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    note($sformatf("AW to FA at ctrl edge %0d, core_rst_n low at edges %0d to %0d, AW to CONFIG from %0d, W of FA from %0d",
                   aw_at, low_from, last_low, queued_at, w_at));
    fork
      core_reset(low_from, cycles);
    join_none
    until_drive(aw_at);
    s_axil_awaddr <= ADDR_FA;
    s_axil_awvalid <= 1'b1;
    s_axil_bready <= 1'b1;
    for (e = aw_at; e < w_at + ACCESS_EDGES && b_count < 2; e += 2) begin
      if (e == queued_at) begin
        until_drive(e);
        s_axil_awaddr <= ADDR_CONFIG;
        s_axil_awvalid <= 1'b1;
      end
      if (e == w_at) begin
        until_drive(e);
        s_axil_wdata <= fa_value;
        s_axil_wstrb <= 4'hF;
        s_axil_wvalid <= 1'b1;
      end
      until_sample(e);
      if (aw_count < 2 && s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1) begin
        aw_edge[aw_count] = e;
        aw_count++;
      end
      if (w_count < 2 && s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1) begin
        w_edge[w_count] = e;
        w_count++;
      end
      if (b_count < 2 && s_axil_bvalid === 1'b1) begin
        b_edge[b_count] = e;
        resp[b_count] = s_axil_bresp;
        b_count++;
      end

      // drop each valid once taken, and present the second W behind the first
      until_drive(e + 1);
      if (aw_edge[0] == e || aw_edge[1] == e) s_axil_awvalid <= 1'b0;
      if (w_edge[0] == e) s_axil_wdata <= config_value;
      if (w_edge[1] == e) s_axil_wvalid <= 1'b0;
    end
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid <= 1'b0;
    s_axil_bready <= 1'b0;
    wait fork;
    note($sformatf("AW taken at edges %0d and %0d, W at %0d and %0d, answers %s at %0d and %s at %0d",
                   aw_edge[0], aw_edge[1], w_edge[0], w_edge[1], resp_name(resp[0]), b_edge[0],
                   resp_name(resp[1]), b_edge[1]));
    if (aw_edge[0] < 0 || aw_edge[0] >= low_from)
      fail($sformatf("the AW to FA was not taken ahead of the core reset (edge %0d)", aw_edge[0]));
    if (b_count < 2) begin
      fail($sformatf("the two writes got %0d responses", b_count));
      return;
    end
    if (resp[0] !== SLVERR || b_edge[0] != w_edge[0] + 2)
      fail($sformatf("write of FA whose AW was taken before the core reset answered %s at edge %0d, expected SLVERR at %0d",
                     resp_name(resp[0]), b_edge[0], w_edge[0] + 2));
    if (resp[1] !== (served ? OKAY : SLVERR))
      fail($sformatf("write of CONFIG presented behind it answered %s, expected %s", resp_name(resp[1]),
                     resp_name(served ? OKAY : SLVERR)));
    expect_reg(ADDR_FA, FA_RESET, "FA after the write refused in the core reset");
    expect_reg(ADDR_CONFIG, served ? config_value : CONFIG_RESET, "CONFIG after the write presented behind it");
  endtask

  task automatic test_bridge_presented();
    watchdog_edges = 20_000;
    initial_reset();

    // The first transfer after the reset is taken two ctrl edges after the reopen edge. A write
    // presented at F + 1 with F odd is taken there, on the readies registered before the reset.
    note("read first presented at F + 1, at L + 1 and at the ctrl edge after L + 1");
    presented_read(283, 4, 284, 290, 1'b0);
    presented_read(582, 6, 588, 592, 1'b0);
    presented_read(883, 4, 888, 890, 1'b1);
    presented_read(1182, 6, 1190, 1192, 1'b1);

    note("write first presented at F + 1, inside the reset, at L + 1 and at the ctrl edge after L + 1");
    presented_write(1483, 4, 1484, 1484, 1'b0, 32'h0000_5A5A);
    presented_write(1632, 6, 1634, 1642, 1'b0, 32'h0000_C3C3);
    presented_write(1782, 6, 1788, 1792, 1'b0, 32'h0000_A5A5);
    presented_write(2083, 4, 2088, 2090, 1'b1, 32'h0000_1234);
    presented_write(2382, 6, 2390, 2392, 1'b1, 32'h0000_4321);

    note("write with one half taken before the reset");
    split_write(2678, 2683, 5, 2708, 32'h0000_3C3C);
    queued_write(2942, 2943, 6, 2944, 2966, 32'h0000_0F0F, 32'h0000_0305, 1'b1);
    queued_write(3242, 3243, 6, 3244, 3244, 32'h0000_F0F0, 32'h0000_0206, 1'b0);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Ready outputs in a core reset

  // Present a read of ID, or a write of FA while a read response waits, first sampled at ctrl
  // edge at, with core_rst_n low at edges low_from to low_from + cycles - 1. The bridge sees the
  // reset at ctrl edge first_seen. Its ready outputs must be low from the ctrl edge after that to
  // the first edge after the reset, and an access that it takes inside the reset must be
  // answered SLVERR.
  task automatic reset_readies(bit is_write, int at, int low_from, int cycles);
    int last_low;
    int first_seen;
    int e;
    int start;
    int taken;
    int ar_edge;
    int r_edge;
    int done_edge;
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit took;
    logic [31:0] data;
    logic [1:0] resp;
    logic [2:0] readies;

    last_low = low_from + cycles - 1;
    first_seen = (low_from + 1) & ~1;
    taken = -1;
    done_edge = -1;
    aw_done = 1'b0;
    w_done = 1'b0;
    ar_done = 1'b0;
    note($sformatf("%s first presented at ctrl edge %0d, core_rst_n low at edges %0d to %0d",
                   is_write ? "write of FA" : "read of ID", at, low_from, last_low));

    // leave a read response waiting, taken at the edge that first sees the write
    if (is_write) begin
      start = at - 40;
      until_drive(start);
      s_axil_araddr <= ADDR_ID;
      s_axil_arvalid <= 1'b1;
      for (e = start; e < at - 2 && !ar_done; e += 2) begin
        until_sample(e);
        if (s_axil_arready === 1'b1) ar_done = 1'b1;
      end
      until_drive(e - 1);
      s_axil_arvalid <= 1'b0;
      until_sample(at - 2);
      if (s_axil_rvalid !== 1'b1) fail($sformatf("no read response waits at edge %0d", at - 2));
      ar_done = 1'b0;
    end

    fork
      core_reset(low_from, cycles);
    join_none
    until_drive(at);
    s_axil_rready <= 1'b1;
    if (is_write) begin
      s_axil_awaddr <= ADDR_FA;
      s_axil_awvalid <= 1'b1;
      s_axil_wdata <= 32'h0000_3C3C;
      s_axil_wstrb <= 4'hF;
      s_axil_wvalid <= 1'b1;
      s_axil_bready <= 1'b1;
    end else begin
      s_axil_araddr <= ADDR_ID;
      s_axil_arvalid <= 1'b1;
    end

    for (e = at; e < at + ACCESS_EDGES && done_edge < 0; e += 2) begin
      until_sample(e);
      took = 1'b0;
      readies = {s_axil_awready, s_axil_wready, s_axil_arready};
      if (e >= first_seen + 2 && e <= last_low + 1 && readies !== 3'b000)
        fail($sformatf("awready, wready, arready are %b at ctrl edge %0d, in a core reset that the bridge sampled at edge %0d",
                       readies, e, first_seen));
      if (is_write) begin
        if (!aw_done && s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1) begin
          aw_done = 1'b1;
          took = 1'b1;
          note($sformatf("AW taken at edge %0d", e));
        end
        if (!w_done && s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1) begin
          w_done = 1'b1;
          took = 1'b1;
          note($sformatf("W taken at edge %0d", e));
        end
        if (taken < 0 && aw_done && w_done) taken = e;
        if (s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1) begin
          done_edge = e;
          resp = s_axil_bresp;
        end
      end else begin
        if (!ar_done && s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1) begin
          ar_done = 1'b1;
          took = 1'b1;
          taken = e;
          note($sformatf("AR taken at edge %0d", e));
        end else if (ar_done && s_axil_rvalid === 1'b1) begin
          done_edge = e;
          resp = s_axil_rresp;
          data = s_axil_rdata;
        end
      end
      if (took && e >= first_seen + 2 && e <= last_low + 1)
        fail($sformatf("a transfer was taken at ctrl edge %0d, in a core reset that the bridge sampled at edge %0d",
                       e, first_seen));
      until_drive(e + 1);
      if (e == at) s_axil_rready <= !is_write;
      if (aw_done) s_axil_awvalid <= 1'b0;
      if (w_done) s_axil_wvalid <= 1'b0;
      if (ar_done) s_axil_arvalid <= 1'b0;
    end
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid <= 1'b0;
    s_axil_arvalid <= 1'b0;
    s_axil_bready <= 1'b0;
    s_axil_rready <= 1'b0;
    wait fork;
    if (done_edge < 0) begin
      fail("the access got no response");
      return;
    end
    note($sformatf("access taken at edge %0d, answered %s at edge %0d", taken, resp_name(resp), done_edge));

    // an access taken inside the reset fails, and a write changes nothing
    if (edge_now < last_low + 11) until_drive(last_low + 12);
    if (taken >= low_from && taken <= last_low) begin
      if (resp !== SLVERR)
        fail($sformatf("access taken at edge %0d inside the core reset answered %s, expected SLVERR",
                       taken, resp_name(resp)));
      if (!is_write && data !== 32'h0)
        fail($sformatf("read taken at edge %0d inside the core reset returned %h, expected 0", taken, data));
      if (is_write) expect_reg(ADDR_FA, FA_RESET, "FA after a write taken inside the core reset");
    end
    repeat (20) @(posedge core_drive);
  endtask

  // Hold the AW or the W of a write to FA from before a core reset, or neither, and present a
  // read of ID at the edge X where the readies reopen after the reset. The readies registered at X
  // must read expected, the write must then be refused and the read served.
  task automatic reopen_readies(bit hold_aw, bit hold_w, bit read, int low_from, int cycles,
                                logic [2:0] expected);
    int e;
    int half_at;
    int last_low;
    int reopen;
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit b_done;
    bit r_done;
    logic [1:0] bresp;
    logic [1:0] rresp;
    logic [31:0] data;
    logic [2:0] readies;

    last_low = low_from + cycles - 1;
    reopen = reopen_edge(last_low);
    half_at = (low_from - 10) & ~1;
    aw_done = hold_aw || !hold_w;
    w_done = hold_w || !hold_aw;
    ar_done = !read;
    b_done = !(hold_aw || hold_w);
    r_done = !read;
    note($sformatf("%s%s%s, core_rst_n low at edges %0d to %0d", hold_aw ? "AW held, " : "",
                   hold_w ? "W held, " : "", read ? "read presented after the reset" : "no read",
                   low_from, last_low));

    // take one half of the write before the reset
    until_drive(half_at);
    s_axil_bready <= 1'b1;
    s_axil_rready <= 1'b1;
    s_axil_awaddr <= ADDR_FA;
    s_axil_wdata <= 32'h0000_6969;
    s_axil_wstrb <= 4'hF;
    s_axil_awvalid <= hold_aw;
    s_axil_wvalid <= hold_w;
    until_sample(half_at);
    if (hold_aw && s_axil_awready !== 1'b1) fail($sformatf("AW not taken at edge %0d", half_at));
    if (hold_w && s_axil_wready !== 1'b1) fail($sformatf("W not taken at edge %0d", half_at));
    until_drive(half_at + 1);
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid <= 1'b0;

    fork
      core_reset(low_from, cycles);
    join_none
    if (read) begin
      until_drive(reopen);
      s_axil_araddr <= ADDR_ID;
      s_axil_arvalid <= 1'b1;
    end

    // the readies stay low to the reopen edge and reopen there as expected
    until_sample(reopen);
    readies = {s_axil_awready, s_axil_wready, s_axil_arready};
    if (readies !== 3'b000)
      fail($sformatf("awready, wready, arready are %b at ctrl edge %0d, before the reopen edge", readies, reopen));
    until_sample(reopen + 2);
    readies = {s_axil_awready, s_axil_wready, s_axil_arready};
    if (readies !== expected)
      fail($sformatf("awready, wready, arready registered at the reopen edge %0d are %b, expected %b",
                     reopen, readies, expected));
    else note($sformatf("awready, wready, arready registered at edge %0d are %b", reopen, readies));

    // complete the write with its other half, then the read
    until_drive(reopen + 3);
    s_axil_awvalid <= !aw_done;
    s_axil_wvalid <= !w_done;
    for (e = reopen + 4; e < reopen + ACCESS_EDGES && !(b_done && r_done); e += 2) begin
      until_sample(e);
      if (!aw_done && s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1) aw_done = 1'b1;
      if (!w_done && s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1) w_done = 1'b1;
      if (!ar_done && s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1) ar_done = 1'b1;
      if (!b_done && s_axil_bvalid === 1'b1) begin
        b_done = 1'b1;
        bresp = s_axil_bresp;
      end
      if (!r_done && s_axil_rvalid === 1'b1) begin
        r_done = 1'b1;
        rresp = s_axil_rresp;
        data = s_axil_rdata;
      end
      until_drive(e + 1);
      if (aw_done) s_axil_awvalid <= 1'b0;
      if (w_done) s_axil_wvalid <= 1'b0;
      if (ar_done) s_axil_arvalid <= 1'b0;
    end
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid <= 1'b0;
    s_axil_arvalid <= 1'b0;
    s_axil_bready <= 1'b0;
    s_axil_rready <= 1'b0;
    wait fork;
    if (!(b_done && r_done)) begin
      fail("an access got no response");
      return;
    end
    if ((hold_aw || hold_w) && bresp !== SLVERR)
      fail($sformatf("write with one half taken before the core reset answered %s, expected SLVERR", resp_name(bresp)));
    if (read && (rresp !== OKAY || data !== ID_VALUE))
      fail($sformatf("read of ID presented after the core reset answered %s with %h, expected OKAY with %h",
                     resp_name(rresp), data, ID_VALUE));
  endtask

  task automatic test_bridge_readies();
    watchdog_edges = 20_000;
    initial_reset();

    note("core reset sampled first at the ctrl edge that first samples the request");
    reset_readies(1'b0, 78, 78, 4);
    reset_readies(1'b0, 378, 378, 7);
    reset_readies(1'b1, 678, 678, 4);
    reset_readies(1'b1, 978, 978, 6);

    note("core reset sampled first one core cycle after that ctrl edge");
    reset_readies(1'b0, 1278, 1279, 4);
    reset_readies(1'b1, 1578, 1579, 4);

    note("readies registered at the first ctrl edge two core edges after the reset");
    reopen_readies(1'b0, 1'b0, 1'b1, 1883, 6, 3'b001);
    reopen_readies(1'b0, 1'b0, 1'b1, 2182, 6, 3'b001);
    reopen_readies(1'b1, 1'b0, 1'b0, 2483, 6, 3'b010);
    reopen_readies(1'b0, 1'b1, 1'b0, 2783, 5, 3'b100);
    reopen_readies(1'b1, 1'b0, 1'b1, 3083, 6, 3'b010);
    reopen_readies(1'b0, 1'b0, 1'b0, 3383, 4, 3'b110);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Reference input FIFO

  // The FIFO after the plan's sample input: a sample on the pins at edge e is written at e + 1, and
  // the frame timer takes the oldest one at the later of the edge after its write and FRAME edges
  // after the previous take. It decides at the sample point of each edge what that edge does, and
  // records the edges at which the samples since the end of reset or the last drop are written and
  // taken.
  int model_written[$];
  int model_index[$];
  int model_last_take = -1_000_000;
  int model_arrivals = 0;
  int model_drop_index = -1;
  int model_drops = 0;
  int fresh_takes[$];
  int fresh_writes[$];
  bit pin_valid_q = 1'b0;
  bit pin_reset_q = 1'b1;

  always @(negedge core_clk) begin
    int e;
    bit take_now;
    e = edge_now + 1;
    if (pin_reset_q) begin
      model_written.delete();
      model_index.delete();
      model_last_take = -1_000_000;
      model_arrivals = 0;
      model_drop_index = -1;
      fresh_takes.delete();
      fresh_writes.delete();
    end else begin
      take_now = model_written.size() != 0 && model_written[0] < e && e >= model_last_take + FRAME;
      if (take_now) begin
        if (model_index[0] > model_drop_index) fresh_takes.push_back(e);
        void'(model_written.pop_front());
        void'(model_index.pop_front());
        model_last_take = e;
      end
      if (pin_valid_q) begin
        if (model_written.size() == FIFO_DEPTH && !take_now) begin
          model_drop_index = model_arrivals;
          model_drops++;
          fresh_takes.delete();
          fresh_writes.delete();
        end else begin
          fresh_writes.push_back(e);
          model_written.push_back(e);
          model_index.push_back(model_arrivals);
        end
        model_arrivals++;
      end
    end
    pin_valid_q = smp_valid === 1'b1 && core_rst_n === 1'b1;
    pin_reset_q = core_rst_n !== 1'b1;
  end

  // samples written since the last drop at edges up to e
  function automatic int written_by(int e);
    int count;
    count = 0;
    foreach (fresh_writes[n]) if (fresh_writes[n] <= e) count++;
    return count;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Warm-up after a drop

  bit feed_stop = 1'b0;
  logic [31:0] reports[$];

  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1 && pk_valid === 1'b1 && pk_ready === 1'b1) begin
      reports.push_back(pk_data);
      note($sformatf("report %h", pk_data));
    end
  end

  // Present one sample at pin edge e
  task automatic present(int e, logic [7:0] i, logic [7:0] q);
    until_drive(e);
    smp_valid <= 1'b1;
    smp_i <= i;
    smp_q <= q;
    until_drive(e + 1);
    smp_valid <= 1'b0;
    smp_i <= 8'd0;
    smp_q <= 8'd0;
  endtask

  // Longest burst on consecutive cycles into an empty FIFO that the contract allows
  function automatic int burst_limit();
    for (int n = 1; n < 64; n++) begin
      if (n > FIFO_DEPTH + (n + FRAME - 1) / FRAME) return n - 1;
    end
    return 63;
  endfunction

  // Zero samples one frame apart, then a burst whose last sample is dropped, then one sample at
  // each take so that the FIFO stays full
  task automatic feed(int first, int lead, int burst);
    int burst_at;
    int next_take;
    for (int n = 0; n < lead; n++) present(first + FRAME * n, 8'd0, 8'd0);
    burst_at = first + FRAME * lead;
    for (int n = 0; n < burst; n++) begin
      if (n < burst - 1) present(burst_at + n, 8'sd127, -8'sd128);
      else present(burst_at + n, 8'd0, 8'd0);
    end

    // Present each sample one edge ahead of a take, so that it is written at the edge that frees
    // its entry. The FIFO stays full, so the takes are one frame apart. The model decides a take
    // only at the sample point ahead of it, so it may not yet hold the take at the next edge.
    while (!feed_stop) begin
      next_take = model_last_take + FRAME;
      while (next_take - 1 <= edge_now) next_take += FRAME;
      present(next_take - 1, 8'd0, 8'd0);
    end
  endtask

  task automatic test_warm_drop();
    int burst;
    int lead;
    int first;
    int burst_at;
    int polls;
    int early;
    int ar_edge;
    int r_edge;
    int at;
    int low;
    int high;
    int start_edge;
    int took_edge;
    int limit;
    bit window_done;
    bit warm;
    logic [31:0] data;
    logic [1:0] resp;

    watchdog_edges = 400_000;
    burst = burst_limit() + 1;
    lead = SLOT - 509 - burst + 1;
    initial_reset();
    write_reg(ADDR_CONFIG, 32'h0000_0001, "CONFIG write of DWELL_LEN 1, SHIFT 0");
    write_reg(ADDR_FA, 32'h0000_0000, "FA write of 0");

    first = next_ctrl() + 2;
    burst_at = first + FRAME * lead;
    note($sformatf("%0d zero samples one frame (%0d edges) apart from edge %0d, then %0d on consecutive edges from %0d",
                   lead, FRAME, first, burst, burst_at));
    fork
      feed(first, lead, burst);
    join_none

    // the block is warm and idle with the FIFO empty before the burst
    until_drive(burst_at - 60);
    read_reg(ADDR_STATUS, data, resp);
    if (resp !== OKAY || (data & (ST_WARM | ST_BUSY)) !== ST_WARM)
      fail($sformatf("STATUS reads %h (%s) before the burst, expected WARM and not BUSY", data, resp_name(resp)));

    // the last sample of the burst is dropped at position SLOT - 509
    until_drive(burst_at + burst + 4);
    if (model_drops != 1 || model_drop_index != SLOT - 509)
      fail($sformatf("reference FIFO: %0d drops, the last at sample %0d, expected one at %0d", model_drops,
                     model_drop_index, SLOT - 509));
    read_reg(ADDR_IRQ_STATUS, data, resp);
    if (resp !== OKAY || (data & IRQ_OVERFLOW) == 0)
      fail($sformatf("IRQ_STATUS reads %h (%s) after the burst, expected OVERFLOW", data, resp_name(resp)));
    else note($sformatf("sample at position %0d dropped, IRQ_STATUS %h", SLOT - 509, data));

    // Poll STATUS and judge each read by the samples written before it was launched and before its
    // response. One read lies between the 511th and the 512th write after the drop.
    polls = 0;
    early = 0;
    warm = 1'b0;
    window_done = 1'b0;
    while (!warm && edge_now < burst_at + 20 * WARM_SAMPLES * FRAME) begin
      if (!window_done && written_by(edge_now) >= WARM_SAMPLES - 2) begin
        while (written_by(edge_now) < WARM_SAMPLES - 1) @(posedge core_drive);
        note($sformatf("sample %0d after the drop written at edge %0d", WARM_SAMPLES - 1, fresh_writes[WARM_SAMPLES - 2]));
      end
      at = next_ctrl();
      read_at(ADDR_STATUS, at, data, resp, ar_edge, r_edge);
      if (r_edge < 0) break;
      polls++;
      low = written_by(ar_edge);
      high = written_by(r_edge - 2);
      warm = data[0] === 1'b1;
      if (!window_done && low >= WARM_SAMPLES - 1) begin
        window_done = 1'b1;
        if (low != WARM_SAMPLES - 1 || high != WARM_SAMPLES - 1)
          fail($sformatf("the STATUS read from edge %0d to %0d spans %0d to %0d samples written, not only %0d",
                         ar_edge, r_edge, low, high, WARM_SAMPLES - 1));
        else note($sformatf("STATUS %h read from edge %0d to %0d, %0d samples written since the drop",
                            data, ar_edge, r_edge, low));
      end
      if (resp !== OKAY) begin
        fail($sformatf("STATUS read at edge %0d answered %s", ar_edge, resp_name(resp)));
      end else if (warm && high < WARM_SAMPLES) begin
        early++;
        if (early == 1)
          fail($sformatf("STATUS.WARM reads 1 in the read from edge %0d to %0d, with at most %0d samples written after the drop",
                         ar_edge, r_edge, high));
      end else if (!warm && low >= WARM_SAMPLES) begin
        fail($sformatf("STATUS.WARM reads 0 in the read from edge %0d to %0d, with %0d samples written after the drop",
                       ar_edge, r_edge, low));
      end
    end
    if (early > 1) note($sformatf("%0d reads of STATUS.WARM = 1 before the 512th write", early));
    if (!window_done && early == 0)
      fail($sformatf("no STATUS read was placed between the %0dth and the %0dth write", WARM_SAMPLES - 1, WARM_SAMPLES));
    if (fresh_writes.size() >= WARM_SAMPLES)
      note($sformatf("sample %0d after the drop written at edge %0d", WARM_SAMPLES, fresh_writes[WARM_SAMPLES - 1]));
    if (!warm) begin
      fail($sformatf("STATUS.WARM never read 1 in %0d reads", polls));
      return;
    end
    note($sformatf("STATUS.WARM reads 1 at edge %0d after %0d reads", r_edge, polls));

    // START at once, and expect the zero report alone
    write_at(ADDR_CTRL, CMD_START, next_ctrl(), resp, took_edge, start_edge);
    if (start_edge < 0) return;
    if (resp !== OKAY) begin
      fail($sformatf("START answered %s", resp_name(resp)));
      return;
    end
    note($sformatf("START accepted at edge %0d", start_edge));

    limit = start_edge + 2 * SLOT * FRAME + 9 * SLOT + 2000;
    while (edge_now < limit && (reports.size() == 0 || reports[$][31] !== 1'b1)) @(posedge core_drive);
    repeat (2000) @(posedge core_drive);
    feed_stop = 1'b1;

    // The case holds only if the sample at position 0, the 509th after the drop, was still in the
    // FIFO when the core decided the START, two edges before the write response.
    if (fresh_takes.size() < 509 || fresh_takes[508] <= start_edge - 2)
      fail($sformatf("the sample at position 0 was not taken after the START's decision edge %0d", start_edge - 2));
    else note($sformatf("sample 509 after the drop, at position 0, taken at edge %0d, after the START",
                        fresh_takes[508]));
    if (reports.size() == 1 && reports[0] !== NO_PEAK) begin
      fail($sformatf("the dwell reported %h, expected %h alone", reports[0], NO_PEAK));
    end else if (reports.size() != 1) begin
      string words;
      words = "";
      foreach (reports[n]) words = {words, $sformatf(" %h", reports[n])};
      fail($sformatf("the dwell sent %0d reports (%s ), expected %h alone", reports.size(), words, NO_PEAK));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // End of the search

  localparam logic [31:0] ST_SEARCHING = 32'h10;
  localparam logic [31:0] ST_REPORTING = 32'h20;

  // edges that register pk_valid high
  int present_edges[$];
  bit pk_valid_seen = 1'b0;

  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1 && pk_valid === 1'b1 && !pk_valid_seen) present_edges.push_back(edge_now);
    pk_valid_seen = pk_valid === 1'b1;
  end

  // Zero samples one frame apart from edge first on, each one edge later after edge pause_after
  int pause_after = 1_000_000_000;

  task automatic feed_zeros(int first);
    int e;
    bit paused;
    e = first;
    paused = 1'b0;
    while (!feed_stop) begin
      if (!paused && e > pause_after) begin
        e++;
        paused = 1'b1;
      end
      present(e, 8'd0, 8'd0);
      e += FRAME;
    end
  endtask

  // Start a dwell with its write first presented at edge at, and read STATUS with its AR taken at
  // edge probe unless probe is negative. Return the STATUS value and the edge that presents the
  // dwell's report.
  task automatic probe_dwell(int at, int probe, output logic [31:0] status, output int report_edge);
    logic [1:0] resp;
    int took_edge;
    int b_edge;
    int ar_edge;
    int r_edge;
    int reports_before;
    reports_before = present_edges.size();
    status = 'x;
    report_edge = -1;
    write_at(ADDR_CTRL, CMD_START, at, resp, took_edge, b_edge);
    if (b_edge < 0) return;
    if (resp !== OKAY) begin
      fail($sformatf("START presented at edge %0d answered %s", at, resp_name(resp)));
      return;
    end
    note($sformatf("START taken at edge %0d", took_edge));
    if (probe >= 0) begin
      read_at(ADDR_STATUS, probe - 2, status, resp, ar_edge, r_edge);
      if (ar_edge != probe) fail($sformatf("the STATUS read was taken at edge %0d, not at %0d", ar_edge, probe));
      if (resp !== OKAY) fail($sformatf("the STATUS read answered %s", resp_name(resp)));
      note($sformatf("STATUS read taken at edge %0d returns %h", ar_edge, status));
    end
    while (present_edges.size() == reports_before && edge_now < at + 3 * SLOT * FRAME) @(posedge core_drive);
    if (present_edges.size() == reports_before) begin
      fail($sformatf("the dwell started at edge %0d sent no report", took_edge));
      return;
    end
    report_edge = present_edges[reports_before];
    note($sformatf("first report presented at edge %0d", report_edge));
    repeat (20) @(posedge core_drive);
  endtask

  // A one-slot dwell of zero samples searches one pass. A STATUS read taken at ctrl edge h returns
  // the state after edge h + 1, so reads at P - 2 and P - 1 around the edge P that presents the
  // report must return SEARCHING and REPORTING. A ctrl edge falls on one of them in each dwell, so
  // the samples of the third dwell come one edge later than those of the second.
  task automatic test_search_end();
    int first;
    int period;
    int at;
    int report_edge[3];
    int expected_edge;
    int probe;
    bit want_reporting;
    logic [31:0] status;
    logic [31:0] data;
    logic [1:0] resp;

    watchdog_edges = 400_000;
    period = SLOT * FRAME;
    initial_reset();
    write_reg(ADDR_CONFIG, 32'h0000_0001, "CONFIG write of DWELL_LEN 1, SHIFT 0");
    write_reg(ADDR_FA, 32'h0000_FFFF, "FA write of FFFF");
    first = next_ctrl() + 2;
    note($sformatf("zero samples one frame (%0d edges) apart from edge %0d", FRAME, first));
    fork
      feed_zeros(first);
    join_none

    // the block is warm well ahead of the second position 0
    until_drive(first + period - 2000);
    read_reg(ADDR_STATUS, data, resp);
    if (resp !== OKAY || (data & (ST_WARM | ST_BUSY)) !== ST_WARM)
      fail($sformatf("STATUS reads %h (%s) before the first START, expected WARM and not BUSY", data, resp_name(resp)));

    // the first dwell finds the edge, the next two probe each side of it
    for (int k = 0; k < 3; k++) begin
      at = (first + period * (1 + 2 * k) - 400) & ~1;
      probe = -1;
      if (k > 0) begin
        expected_edge = report_edge[0] + 2 * period * k + (k == 2 ? 1 : 0);
        want_reporting = expected_edge % 2 == 1;
        probe = want_reporting ? expected_edge - 1 : expected_edge - 2;
      end
      if (k == 2) pause_after = at;
      probe_dwell(at, probe, status, report_edge[k]);
      if (report_edge[k] < 0) break;
      if (k == 0) continue;
      if (report_edge[k] != expected_edge) begin
        fail($sformatf("the report was presented at edge %0d, expected %0d from the first dwell", report_edge[k],
                       expected_edge));
      end else if (want_reporting && (status & (ST_SEARCHING | ST_REPORTING)) !== ST_REPORTING) begin
        fail($sformatf("STATUS reads %h after edge %0d, the edge that presents the report, expected REPORTING",
                       status, expected_edge));
      end else if (!want_reporting && (status & (ST_SEARCHING | ST_REPORTING)) !== ST_SEARCHING) begin
        fail($sformatf("STATUS reads %h after edge %0d, one edge before the report, expected SEARCHING",
                       status, expected_edge - 1));
      end
    end
    feed_stop = 1'b1;
    if (reports.size() != 3 || reports[0] !== NO_PEAK || reports[1] !== NO_PEAK || reports[2] !== NO_PEAK)
      fail($sformatf("the three dwells sent %0d reports, expected %h from each", reports.size(), NO_PEAK));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run control

  // one process for each test, to keep each compiled function small
  bit run_go = 1'b0;
  bit run_done = 1'b0;

  initial begin
    wait (run_go);
    if (test_name == "bridge_presented") begin
      test_bridge_presented();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "bridge_readies") begin
      test_bridge_readies();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "warm_drop") begin
      test_warm_drop();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "search_end") begin
      test_search_end();
      run_done = 1'b1;
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (!(test_name == "bridge_presented" || test_name == "bridge_readies" || test_name == "warm_drop" ||
          test_name == "search_end")) begin
      $display("ERROR: unknown test '%s'", test_name);
      $display("TEST FAIL");
      $finish;
    end
    $display("%s: core_clk %0.2f ns, frame %0d edges", test_name, period_ns, FRAME);
    run_go = 1'b1;
    wait (run_done);
    repeat (4) @(posedge core_drive);
    $display("%s: %0d core edges, %0d errors", test_name, edge_now, errors);
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL");
    $finish;
  end

endmodule
