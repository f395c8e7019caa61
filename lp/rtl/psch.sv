// Pinyon-PSCH top level

module psch
  import psch_pkg::*;
(
  input  logic         core_clk,
  input  logic         ctrl_clk,
  input  logic         core_rst_n,
  input  logic         ctrl_rst_n,

  input  logic         smp_valid,
  input  logic [7:0]   smp_i,
  input  logic [7:0]   smp_q,

  input  logic [111:0] thru_in,
  output logic [111:0] thru_out,

  output logic         pk_valid,
  output logic [31:0]  pk_data,
  input  logic         pk_ready,

  input  logic [11:0]  s_axil_awaddr,
  input  logic [2:0]   s_axil_awprot,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic [2:0]   s_axil_arprot,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  output logic         irq,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // resets registered at the pins
  logic core_rst_q;
  logic ctrl_rst_q;

  // sample input to the engine
  logic              frame_start;
  logic signed [7:0] frame_i;
  logic signed [7:0] frame_q;
  logic [12:0]       frame_pos;
  logic              frame_warm;
  logic              warm;
  logic              warm_rise;
  logic              drop;

  // dwell control
  logic cmd_start;
  logic cmd_abort;
  logic start_ok;
  logic abort_ok;
  logic tag_dwell;
  logic tag_first;
  logic tag_last;
  logic state_armed;
  logic state_running;
  logic state_draining;
  logic state_searching;
  logic state_reporting;
  logic search_start;
  logic bin_active;
  logic aborted;

  // engine to the bin store
  logic        energy_valid;
  logic [12:0] energy_pos;
  logic        energy_first;
  logic        energy_last;
  logic [63:0] energy_word;

  // bin store and peak search
  logic             bin_clk;
  logic             accum_done;
  logic             rd_en;
  logic [12:0]      rd_pos;
  logic             rd_valid;
  logic [63:0]      rd_word;
  logic             search_done;
  logic [3:0]       peak_count;
  logic [7:0][1:0]  peak_h;
  logic [7:0][12:0] peak_pos;
  logic [7:0][15:0] peak_e;
  logic [30:0]      noise_sum;
  logic             report_done;

  // settings
  logic [5:0]          dwell_len;
  logic [4:0]          shift;
  logic [15:0]         fa;
  table_entry_t [31:0] table_entry;
  logic                irq_level;

  // access crossing between the clocks
  logic        req_toggle;
  logic        req_write;
  logic [9:0]  req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        ack_toggle;
  logic        ack_error;
  logic [31:0] ack_rdata;

  // register the reset pins
  always_ff @(posedge core_clk) begin
    core_rst_q <= !core_rst_n;
  end

  always_ff @(posedge ctrl_clk) begin
    ctrl_rst_q <= !ctrl_rst_n;
  end

  // tie the scan outputs until scan insertion
  assign scan_out = 8'd0;

  psch_sample_input u_input (
    .clk         (core_clk),
    .rst         (core_rst_q),
    .scan_en     (scan_en),
    .smp_valid   (smp_valid),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .frame_start (frame_start),
    .frame_i     (frame_i),
    .frame_q     (frame_q),
    .frame_pos   (frame_pos),
    .frame_warm  (frame_warm),
    .warm        (warm),
    .warm_rise   (warm_rise),
    .drop        (drop)
  );

  psch_dwell_control u_dwell (
    .clk             (core_clk),
    .rst             (core_rst_q),
    .frame_start     (frame_start),
    .frame_pos       (frame_pos),
    .frame_warm      (frame_warm),
    .warm            (warm),
    .drop            (drop),
    .cmd_start       (cmd_start),
    .cmd_abort       (cmd_abort),
    .dwell_len       (dwell_len),
    .accum_done      (accum_done),
    .search_done     (search_done),
    .report_done     (report_done),
    .start_ok        (start_ok),
    .abort_ok        (abort_ok),
    .tag_dwell       (tag_dwell),
    .tag_first       (tag_first),
    .tag_last        (tag_last),
    .state_armed     (state_armed),
    .state_running   (state_running),
    .state_draining  (state_draining),
    .state_searching (state_searching),
    .state_reporting (state_reporting),
    .search_start    (search_start),
    .bin_active      (bin_active),
    .aborted         (aborted)
  );

  psch_engine u_engine (
    .clk          (core_clk),
    .rst          (core_rst_q),
    .scan_en      (scan_en),
    .frame_start  (frame_start),
    .frame_i      (frame_i),
    .frame_q      (frame_q),
    .frame_pos    (frame_pos),
    .tag_dwell    (tag_dwell),
    .tag_first    (tag_first),
    .tag_last     (tag_last),
    .table_entry  (table_entry),
    .shift        (shift),
    .energy_valid (energy_valid),
    .energy_pos   (energy_pos),
    .energy_first (energy_first),
    .energy_last  (energy_last),
    .energy_word  (energy_word)
  );

  psch_bin_store u_bins (
    .clk          (core_clk),
    .rst          (core_rst_q),
    .scan_en      (scan_en),
    .bin_active   (bin_active),
    .energy_valid (energy_valid),
    .energy_pos   (energy_pos),
    .energy_first (energy_first),
    .energy_last  (energy_last),
    .energy_word  (energy_word),
    .rd_en        (rd_en),
    .rd_pos       (rd_pos),
    .gclk         (bin_clk),
    .accum_done   (accum_done),
    .rd_valid     (rd_valid),
    .rd_word      (rd_word)
  );

  // run the search on the bin path's gated clock
  psch_peak_search u_peak (
    .clk          (bin_clk),
    .rst          (core_rst_q),
    .scan_en      (scan_en),
    .search_start (search_start),
    .fa           (fa),
    .rd_valid     (rd_valid),
    .rd_word      (rd_word),
    .rd_en        (rd_en),
    .rd_pos       (rd_pos),
    .search_done  (search_done),
    .peak_count   (peak_count),
    .peak_h       (peak_h),
    .peak_pos     (peak_pos),
    .peak_e       (peak_e),
    .noise_sum    (noise_sum)
  );

  psch_report u_report (
    .clk         (core_clk),
    .rst         (core_rst_q),
    .rst_next    (!core_rst_n),
    .scan_en     (scan_en),
    .load        (search_done),
    .peak_count  (peak_count),
    .peak_h      (peak_h),
    .peak_pos    (peak_pos),
    .peak_e      (peak_e),
    .pk_ready    (pk_ready),
    .pk_valid    (pk_valid),
    .pk_data     (pk_data),
    .report_done (report_done)
  );

  psch_registers u_regs (
    .clk             (core_clk),
    .rst             (core_rst_q),
    .ctrl_rst        (ctrl_rst_q),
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
    .start_ok        (start_ok),
    .abort_ok        (abort_ok),
    .warm            (warm),
    .warm_rise       (warm_rise),
    .state_armed     (state_armed),
    .state_running   (state_running),
    .state_draining  (state_draining),
    .state_searching (state_searching),
    .state_reporting (state_reporting),
    .drop            (drop),
    .aborted         (aborted),
    .report_done     (report_done),
    .search_done     (search_done),
    .noise_sum       (noise_sum),
    .dwell_len       (dwell_len),
    .shift           (shift),
    .fa              (fa),
    .table_entry     (table_entry),
    .irq_level       (irq_level)
  );

  psch_axil_bridge u_axil (
    .clk            (ctrl_clk),
    .rst            (ctrl_rst_q),
    .rst_next       (!ctrl_rst_n),
    .core_rst       (core_rst_q),
    .core_rst_next  (!core_rst_n),
    .scan_en        (scan_en),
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
    .irq_level      (irq_level),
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

  psch_through u_thru (
    .clk      (core_clk),
    .thru_in  (thru_in),
    .thru_out (thru_out)
  );

endmodule
