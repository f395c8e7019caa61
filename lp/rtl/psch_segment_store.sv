// Segment store

module psch_segment_store
  import psch_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              frame_start,
  input  logic [4:0]        phase,
  input  logic [17:0]       current,
  output logic [15:0][17:0] segment
);

  logic             read_q;
  logic             capture_q;
  logic             merge_q;
  logic             write_q;
  logic             enable_q;
  logic [5:0]       address_q;
  logic [17:0]      current_q;
  // Each bank's word has a gate of its own, so lint counts the words as several drivers.
  /* verilator lint_off MULTIDRIVEN */
  logic [4:0][53:0] word_q;
  /* verilator lint_on MULTIDRIVEN */
  logic [4:0][63:0] din;
  logic [4:0][63:0] dout;
  logic             current_clk;
  logic [4:0]       word_clk;

  // schedule the read in frame cycle 1 and the write in cycle 4
  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
      capture_q <= 1'b0;
      merge_q <= 1'b0;
      write_q <= 1'b0;
      enable_q <= 1'b0;
    end else begin
      read_q <= frame_start;
      capture_q <= read_q;
      merge_q <= capture_q;
      write_q <= merge_q;
      enable_q <= frame_start | merge_q;
    end
  end

  // address the word of the sample phase
  always_ff @(posedge clk) begin
    if (frame_start) begin
      address_q <= {1'b0, phase};
    end
  end

  // hold the new partial for the write
  psch_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (merge_q),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_q <= current;
  end

  for (genvar s = 0; s < 5; s++) begin : g_bank
    logic unused_dout;

    // write every age back one slot higher
    if (s == 0) begin : g_first
      assign din[s] = {10'd0, word_q[s][35:0], current_q};
    end else begin : g_next
      assign din[s] = {10'd0, word_q[s][35:0], word_q[s - 1][53:36]};
    end

    psch_sram_64x64 u_sram (
      .clk  (clk),
      .men  (enable_q),
      .wen  (write_q),
      .ren  (read_q),
      .addr (address_q),
      .din  (din[s]),
      .dout (dout[s])
    );

    // capture DOUT with no logic in between
    psch_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (capture_q),
      .test_enable (scan_en),
      .gated_clk   (word_clk[s])
    );

    always_ff @(posedge word_clk[s]) begin
      word_q[s] <= dout[s][53:0];
    end

    // mark the unused DOUT bits
    assign unused_dout = ^dout[s][63:54];
  end

  // map ages to segments, segment k holding age 15 - k
  for (genvar k = 0; k < 15; k++) begin : g_segment
    localparam int AGE = 15 - k;
    assign segment[k] = word_q[(AGE - 1) / 3][18 * ((AGE - 1) % 3) +: 18];
  end

  assign segment[15] = current;

endmodule
