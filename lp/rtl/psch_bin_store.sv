// Bin store

module psch_bin_store
  import psch_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        bin_active,
  input  logic        energy_valid,
  input  logic [12:0] energy_pos,
  input  logic        energy_first,
  input  logic        energy_last,
  input  logic [63:0] energy_word,
  input  logic        rd_en,
  input  logic [12:0] rd_pos,
  output logic        gclk,
  output logic        accum_done,
  output logic        rd_valid,
  output logic [63:0] rd_word
);

  localparam int BANKS = 10;
  localparam int PAIRS = 5;
  localparam int DEPTH = 5;
  localparam logic [12:0] LAST_POS = 13'(SLOT - 1);

  logic             gate_enable;
  logic             request;
  logic [12:0]      request_pos;
  logic [DEPTH-1:0] rmw_pipe;
  logic [DEPTH-1:0] read_pipe;

  logic [12:0]      sample_pos;
  logic             sample_first;
  logic             sample_done;
  // Gates split this register and those marked below by slice, bank or pair, so lint counts several drivers.
  /* verilator lint_off MULTIDRIVEN */
  logic [63:0]      sample_word;
  /* verilator lint_on MULTIDRIVEN */

  logic             write_go;
  logic [63:0]      write_word;
  logic             write_done;

  logic [BANKS-1:0] men_q;
  logic [BANKS-1:0] wen_q;
  logic [BANKS-1:0] ren_q;
  logic [BANKS-1:0] capture_en;
  logic [63:0]      dout [BANKS];

  // Registers clocked by several gates are packed arrays, because an unpacked array is read as a
  // memory, and a memory with a write clock for each word maps onto no flops.
  /* verilator lint_off MULTIDRIVEN */
  logic [BANKS-1:0][63:0] capture;
  /* verilator lint_on MULTIDRIVEN */

  /* verilator lint_off MULTIDRIVEN */
  logic [PAIRS-1:0][8:0]  addr_q;
  logic [PAIRS-1:0][63:0] din_q;
  /* verilator lint_on MULTIDRIVEN */
  logic [PAIRS-1:0] pair_valid;
  logic [PAIRS-1:0] pair_upper;
  /* verilator lint_off MULTIDRIVEN */
  logic [PAIRS-1:0][63:0] pair_word;
  /* verilator lint_on MULTIDRIVEN */

  logic [PAIRS-1:0] word_select;
  logic [63:0]      word_next;

  logic [1:0]       sample_clk;
  logic [BANKS-1:0] capture_clk;
  logic [PAIRS-1:0] addr_clk;
  logic [PAIRS-1:0] din_clk;
  logic [PAIRS-1:0] pair_clk;
  logic             word_clk;

  // Open the bin clock in reset and while any access is in flight
  // The reset term lets every register on this clock, the peak search included, see the synchronous reset.
  assign gate_enable = rst | bin_active | request | (|rmw_pipe) | (|read_pipe);

  psch_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  // Select search reads over energy reads
  assign request = rd_en | energy_valid;
  assign request_pos = rd_en ? rd_pos : energy_pos;

  // Track reads and read-modify-writes to the word register
  always_ff @(posedge clk) begin
    if (rst) begin
      rmw_pipe <= '0;
      read_pipe <= '0;
    end else begin
      rmw_pipe <= {rmw_pipe[DEPTH-2:0], energy_valid & ~rd_en};
      read_pipe <= {read_pipe[DEPTH-2:0], rd_en};
    end
  end

  assign write_go = rmw_pipe[DEPTH-1];
  assign rd_valid = read_pipe[DEPTH-1];

  // Hold the sample until its write
  // Every register gate of this module takes gclk as its clock, so the bin clock gate stays in front of it.
  for (genvar g = 0; g < 2; g++) begin : g_sample
    psch_clock_gate u_sample_gate (
      .clk         (gclk),
      .enable      (energy_valid),
      .test_enable (scan_en),
      .gated_clk   (sample_clk[g])
    );
  end

  always_ff @(posedge sample_clk[0]) begin
    sample_word[31:0] <= energy_word[31:0];
  end

  always_ff @(posedge sample_clk[1]) begin
    sample_pos <= energy_pos;
    sample_first <= energy_first;
    sample_done <= energy_last && (energy_pos == LAST_POS);
    sample_word[63:32] <= energy_word[63:32];
  end

  // Add the energies with saturation, or start from zero in the first slot
  for (genvar h = 0; h < 4; h++) begin : g_hyp
    logic [16:0] total;
    assign total = {1'b0, rd_word[16*h +: 16]} + {1'b0, sample_word[16*h +: 16]};
    assign write_word[16*h +: 16] = sample_first ? sample_word[16*h +: 16] : (total[16] ? 16'hffff : total[15:0]);
  end

  // Drive the SRAM controls and capture each read bank
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic read_hit;
    logic write_hit;

    assign read_hit = request && (request_pos[12:9] == 4'(b));
    assign write_hit = write_go && (sample_pos[12:9] == 4'(b));

    always_ff @(posedge clk) begin
      if (rst) begin
        men_q[b] <= 1'b0;
        wen_q[b] <= 1'b0;
        ren_q[b] <= 1'b0;
        capture_en[b] <= 1'b0;
      end else begin
        men_q[b] <= read_hit | write_hit;
        wen_q[b] <= write_hit;
        ren_q[b] <= read_hit;
        capture_en[b] <= ren_q[b];
      end
    end

    psch_clock_gate u_capture_gate (
      .clk         (gclk),
      .enable      (capture_en[b]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk[b])
    );

    always_ff @(posedge capture_clk[b]) begin
      capture[b] <= dout[b];
    end

    psch_sram_512x64 u_sram (
      .clk  (clk),
      .men  (men_q[b]),
      .wen  (wen_q[b]),
      .ren  (ren_q[b]),
      .addr (addr_q[b / 2]),
      .din  (din_q[b / 2]),
      .dout (dout[b])
    );
  end

  // Load the pair address and data, and mux the pair onto its bus
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic read_hit;
    logic write_hit;

    assign read_hit = request && (request_pos[12:10] == 3'(p));
    assign write_hit = write_go && (sample_pos[12:10] == 3'(p));

    psch_clock_gate u_addr_gate (
      .clk         (gclk),
      .enable      (write_hit | read_hit),
      .test_enable (scan_en),
      .gated_clk   (addr_clk[p])
    );

    always_ff @(posedge addr_clk[p]) begin
      if (write_hit) begin
        addr_q[p] <= sample_pos[8:0];
      end else begin
        addr_q[p] <= request_pos[8:0];
      end
    end

    psch_clock_gate u_din_gate (
      .clk         (gclk),
      .enable      (write_hit),
      .test_enable (scan_en),
      .gated_clk   (din_clk[p])
    );

    always_ff @(posedge din_clk[p]) begin
      din_q[p] <= write_word;
    end

    psch_clock_gate u_pair_gate (
      .clk         (gclk),
      .enable      (pair_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (pair_clk[p])
    );

    always_ff @(posedge pair_clk[p]) begin
      pair_word[p] <= pair_upper[p] ? capture[2*p+1] : capture[2*p];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        pair_valid[p] <= 1'b0;
        pair_upper[p] <= 1'b0;
      end else begin
        pair_valid[p] <= capture_en[2*p] | capture_en[2*p+1];
        pair_upper[p] <= capture_en[2*p+1];
      end
    end
  end

  // Mux the five pair buses into the word register
  always_comb begin
    word_next = '0;
    for (int p = 0; p < PAIRS; p++) begin
      word_next = word_next | (pair_word[p] & {64{word_select[p]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_select <= '0;
    end else begin
      word_select <= pair_valid;
    end
  end

  psch_clock_gate u_word_gate (
    .clk         (gclk),
    .enable      (|word_select),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    rd_word <= word_next;
  end

  // Signal the last bin write of the dwell
  always_ff @(posedge clk) begin
    if (rst) begin
      write_done <= 1'b0;
      accum_done <= 1'b0;
    end else begin
      write_done <= write_go & sample_done;
      accum_done <= write_done;
    end
  end

endmodule
