// Core register file

module psch_registers
  import psch_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               ctrl_rst,
  input  logic               scan_en,

  input  logic               req_toggle,
  input  logic               req_write,
  input  logic [9:0]         req_addr,
  input  logic [31:0]        req_wdata,
  input  logic [3:0]         req_wstrb,
  output logic               ack_toggle,
  output logic               ack_error,
  output logic [31:0]        ack_rdata,

  output logic               cmd_start,
  output logic               cmd_abort,
  input  logic               start_ok,
  input  logic               abort_ok,

  input  logic               warm,
  input  logic               warm_rise,
  input  logic               state_armed,
  input  logic               state_running,
  input  logic               state_draining,
  input  logic               state_searching,
  input  logic               state_reporting,
  input  logic               drop,
  input  logic               aborted,
  input  logic               report_done,
  input  logic               search_done,
  input  logic [30:0]        noise_sum,

  output logic [5:0]         dwell_len,
  output logic [4:0]         shift,
  output logic [15:0]        fa,
  // Each table entry has a gate of its own, so lint counts the port as several drivers.
  /* verilator lint_off MULTIDRIVEN */
  output table_entry_t [31:0] table_entry,
  /* verilator lint_on MULTIDRIVEN */
  output logic               irq_level
);

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_CONFIG = 10'h002;
  localparam logic [9:0] ADDR_FA = 10'h003;
  localparam logic [9:0] ADDR_STATUS = 10'h004;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h005;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h006;
  localparam logic [9:0] ADDR_NOISE_SUM = 10'h007;
  localparam logic [4:0] ADDR_TABLE = 5'h02;

  localparam logic [31:0] BLOCK_ID = 32'h5053_4348;
  localparam table_entry_t TABLE_RESET = {12'd0, 12'd2047};

  logic        ctrl_rst_q;
  logic        req_toggle_q;
  logic        req_toggle_last;
  logic        req_write_q;
  logic [9:0]  req_addr_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] req_wdata_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  req_wstrb_q;

  logic [4:0]  irq_enable;
  logic [4:0]  irq_status;
  logic [30:0] noise_sum_q;

  logic        pending;
  logic        write_hit;
  logic        sel_id;
  logic        sel_ctrl;
  logic        sel_config;
  logic        sel_fa;
  logic        sel_status;
  logic        sel_irq_enable;
  logic        sel_irq_status;
  logic        sel_noise_sum;
  logic        sel_table;
  logic [4:0]  table_index;
  logic        busy;
  logic        start_bit;
  logic        abort_bit;
  logic        command;
  logic        refused;
  logic        settings_write;
  logic        error;
  logic [4:0]  irq_set;
  logic [4:0]  irq_clear;
  logic [31:0] read_data;
  logic        table_write;

  logic        ack_clk;
  logic        settings_clk;
  logic [31:0] entry_clk;
  logic        noise_clk;

  // capture the request straight from the control clock
  always_ff @(posedge clk) begin
    ctrl_rst_q <= ctrl_rst;
    req_toggle_q <= req_toggle;
    req_toggle_last <= req_toggle_q;
    req_write_q <= req_write;
    req_addr_q <= req_addr;
    req_wdata_q <= req_wdata;
    req_wstrb_q <= req_wstrb;
  end

  // Take a request on a toggle edge only outside both resets. The receiver follows the toggle
  // in every cycle, so the edge that a reset of either side makes is passed over.
  assign pending = (req_toggle_q ^ req_toggle_last) & !rst & !ctrl_rst_q;
  assign write_hit = pending & req_write_q;

  // decode the address
  assign sel_id = req_addr_q == ADDR_ID;
  assign sel_ctrl = req_addr_q == ADDR_CTRL;
  assign sel_config = req_addr_q == ADDR_CONFIG;
  assign sel_fa = req_addr_q == ADDR_FA;
  assign sel_status = req_addr_q == ADDR_STATUS;
  assign sel_irq_enable = req_addr_q == ADDR_IRQ_ENABLE;
  assign sel_irq_status = req_addr_q == ADDR_IRQ_STATUS;
  assign sel_noise_sum = req_addr_q == ADDR_NOISE_SUM;
  assign sel_table = req_addr_q[9:5] == ADDR_TABLE;
  assign table_index = req_addr_q[4:0];

  // decide the commands on the current dwell state
  assign busy = state_armed | state_running | state_draining | state_searching | state_reporting;
  assign start_bit = req_wdata_q[0];
  assign abort_bit = req_wdata_q[1];
  assign command = write_hit & sel_ctrl & req_wstrb_q[0];
  assign cmd_start = command & start_bit & !abort_bit;
  assign cmd_abort = command & abort_bit & !start_bit;
  assign refused = command & ((start_bit & abort_bit) | (cmd_start & !start_ok) | (cmd_abort & !abort_ok));

  // refuse settings while a dwell is busy
  assign settings_write = write_hit & !busy;

  // judge the access
  always_comb begin
    error = 1'b0;
    if (!(sel_id | sel_ctrl | sel_config | sel_fa | sel_status | sel_irq_enable | sel_irq_status | sel_noise_sum | sel_table)) begin
      error = 1'b1;
    end else if (req_write_q) begin
      error = sel_id | sel_status | sel_noise_sum | ((sel_config | sel_fa | sel_table) & busy) | refused;
    end
  end

  // select the read data
  always_comb begin
    read_data = 32'd0;
    if (sel_id) begin
      read_data = BLOCK_ID;
    end
    if (sel_config) begin
      read_data = {19'd0, shift, 2'd0, dwell_len};
    end
    if (sel_fa) begin
      read_data = {16'd0, fa};
    end
    if (sel_status) begin
      read_data = {25'd0, busy, state_reporting, state_searching, state_draining, state_running, state_armed, warm};
    end
    if (sel_irq_enable) begin
      read_data = {27'd0, irq_enable};
    end
    if (sel_irq_status) begin
      read_data = {27'd0, irq_status};
    end
    if (sel_noise_sum) begin
      read_data = {1'b0, noise_sum_q};
    end
    if (sel_table) begin
      read_data = {4'd0, table_entry[table_index][23:12], 4'd0, table_entry[table_index][11:0]};
    end
  end

  // answer the request
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_toggle <= 1'b0;
      ack_error <= 1'b0;
    end else if (pending) begin
      ack_toggle <= !ack_toggle;
      ack_error <= error;
    end
  end

  psch_clock_gate u_ack_gate (
    .clk         (clk),
    .enable      (pending),
    .test_enable (scan_en),
    .gated_clk   (ack_clk)
  );

  always_ff @(posedge ack_clk) begin
    ack_rdata <= (req_write_q | error) ? 32'd0 : read_data;
  end

  // Write CONFIG and FA by byte. The gate opens for any settings write to either register,
  // and the byte strobes still select the bytes that load.
  psch_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (rst | (settings_write & (sel_config | sel_fa))),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (rst) begin
      dwell_len <= 6'd1;
      shift <= 5'd16;
      fa <= 16'h0400;
    end else begin
      if (sel_config & req_wstrb_q[0]) begin
        dwell_len <= req_wdata_q[5:0];
      end
      if (sel_config & req_wstrb_q[1]) begin
        shift <= req_wdata_q[12:8];
      end
      if (sel_fa & req_wstrb_q[0]) begin
        fa[7:0] <= req_wdata_q[7:0];
      end
      if (sel_fa & req_wstrb_q[1]) begin
        fa[15:8] <= req_wdata_q[15:8];
      end
    end
  end

  // Write the rotation table by byte. Each entry has a gate that opens when the entry is
  // written, and the byte strobes still select the bytes that load.
  assign table_write = settings_write & sel_table;

  for (genvar j = 0; j < 32; j++) begin : g_entry
    psch_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (rst | (table_write & (table_index == 5'(j)))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[j])
    );

    always_ff @(posedge entry_clk[j]) begin
      if (rst) begin
        table_entry[j] <= TABLE_RESET;
      end else begin
        if (req_wstrb_q[0]) begin
          table_entry[j][7:0] <= req_wdata_q[7:0];
        end
        if (req_wstrb_q[1]) begin
          table_entry[j][11:8] <= req_wdata_q[11:8];
        end
        if (req_wstrb_q[2]) begin
          table_entry[j][19:12] <= req_wdata_q[23:16];
        end
        if (req_wstrb_q[3]) begin
          table_entry[j][23:20] <= req_wdata_q[27:24];
        end
      end
    end
  end

  // set the interrupt sources, a set winning over a clear in the same cycle
  assign irq_set = {warm_rise, aborted, refused, drop, report_done};
  assign irq_clear = (write_hit & sel_irq_status & req_wstrb_q[0]) ? req_wdata_q[4:0] : 5'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_enable <= 5'd0;
      irq_status <= 5'd0;
      irq_level <= 1'b0;
    end else begin
      if (write_hit & sel_irq_enable & req_wstrb_q[0]) begin
        irq_enable <= req_wdata_q[4:0];
      end
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq_level <= |(irq_status & irq_enable);
    end
  end

  // keep the noise sum of the last search
  psch_clock_gate u_noise_gate (
    .clk         (clk),
    .enable      (rst | search_done),
    .test_enable (scan_en),
    .gated_clk   (noise_clk)
  );

  always_ff @(posedge noise_clk) begin
    if (rst) begin
      noise_sum_q <= 31'd0;
    end else begin
      noise_sum_q <= noise_sum;
    end
  end

endmodule
