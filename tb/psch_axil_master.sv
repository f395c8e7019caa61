// AXI4-Lite master

module psch_axil_master (
  input  logic        clk,
  input  logic        sample_clk,
  input  logic        rst_n,

  output logic [11:0] awaddr,
  output logic [2:0]  awprot,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic [2:0]  arprot,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  // Delays in clk cycles before each channel, set by the caller
  int aw_delay = 0;
  int w_delay = 0;
  int resp_delay = 0;
  int timeout = 200;

  // access counts
  int unsigned accesses = 0;
  int unsigned timeouts = 0;

  initial begin
    awaddr = '0;
    awprot = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arprot = '0;
    arvalid = 1'b0;
    rready = 1'b0;
  end

  // Drop every valid and ready of this master
  task automatic idle_outputs();
    awvalid <= 1'b0;
    wvalid <= 1'b0;
    bready <= 1'b0;
    arvalid <= 1'b0;
    rready <= 1'b0;
  endtask

  // Wait for the falling edge of sample_clk ahead of the next rising edge of clk, where every
  // signal holds the value that this edge takes
  task automatic sample();
    do @(negedge sample_clk); while (clk !== 1'b0);
  endtask

  // Write. done stays 0 if a reset on rst_n ends the access or it times out.
  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                       output logic [1:0] resp, output bit done);
    int cycle;
    bit aw_taken;
    bit w_taken;
    bit aw_now;
    bit w_now;
    bit b_now;
    bit in_reset;
    logic [1:0] b_resp;

    aw_taken = 1'b0;
    w_taken = 1'b0;
    resp = 2'b11;
    done = 1'b0;
    accesses++;
    @(posedge clk);

    // start the address and data channels independently
    cycle = 0;
    while (!(aw_taken && w_taken)) begin
      if (cycle == aw_delay && !aw_taken) begin
        awaddr <= addr;
        awprot <= 3'($urandom);
        awvalid <= 1'b1;
      end
      if (cycle == w_delay && !w_taken) begin
        wdata <= data;
        wstrb <= strb;
        wvalid <= 1'b1;
      end
      sample();
      in_reset = !rst_n;
      aw_now = awvalid && awready;
      w_now = wvalid && wready;
      @(posedge clk);
      if (in_reset) begin
        idle_outputs();
        return;
      end
      if (aw_now) begin
        aw_taken = 1'b1;
        awvalid <= 1'b0;
      end
      if (w_now) begin
        w_taken = 1'b1;
        wvalid <= 1'b0;
      end
      cycle++;
      if (cycle > timeout) begin
        timeouts++;
        idle_outputs();
        return;
      end
    end

    // take the response after resp_delay cycles
    cycle = 0;
    b_now = 1'b0;
    while (!b_now) begin
      if (cycle >= resp_delay) bready <= 1'b1;
      sample();
      in_reset = !rst_n;
      b_now = bvalid && bready;
      b_resp = bresp;
      @(posedge clk);
      if (in_reset) begin
        idle_outputs();
        return;
      end
      cycle++;
      if (!b_now && cycle > timeout) begin
        timeouts++;
        idle_outputs();
        return;
      end
    end
    bready <= 1'b0;
    resp = b_resp;
    done = 1'b1;
  endtask

  // Read. done stays 0 if a reset on rst_n ends the access or it times out.
  task automatic read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                      output bit done);
    int cycle;
    bit ar_now;
    bit r_now;
    bit in_reset;
    logic [31:0] r_data;
    logic [1:0] r_resp;

    data = '0;
    resp = 2'b11;
    done = 1'b0;
    accesses++;
    @(posedge clk);

    cycle = 0;
    ar_now = 1'b0;
    while (!ar_now) begin
      if (cycle == aw_delay) begin
        araddr <= addr;
        arprot <= 3'($urandom);
        arvalid <= 1'b1;
      end
      sample();
      in_reset = !rst_n;
      ar_now = arvalid && arready;
      @(posedge clk);
      if (in_reset) begin
        idle_outputs();
        return;
      end
      cycle++;
      if (!ar_now && cycle > timeout) begin
        timeouts++;
        idle_outputs();
        return;
      end
    end
    arvalid <= 1'b0;

    cycle = 0;
    r_now = 1'b0;
    while (!r_now) begin
      if (cycle >= resp_delay) rready <= 1'b1;
      sample();
      in_reset = !rst_n;
      r_now = rvalid && rready;
      r_data = rdata;
      r_resp = rresp;
      @(posedge clk);
      if (in_reset) begin
        idle_outputs();
        return;
      end
      cycle++;
      if (!r_now && cycle > timeout) begin
        timeouts++;
        idle_outputs();
        return;
      end
    end
    rready <= 1'b0;
    data = r_data;
    resp = r_resp;
    done = 1'b1;
  endtask

endmodule
