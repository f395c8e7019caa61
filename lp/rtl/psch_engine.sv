// Correlation engine

module psch_engine
  import psch_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                frame_start,
  input  logic [7:0]          frame_i,
  input  logic [7:0]          frame_q,
  input  logic [12:0]         frame_pos,
  input  logic                tag_dwell,
  input  logic                tag_first,
  input  logic                tag_last,
  input  table_entry_t [31:0] table_entry,
  input  logic [4:0]          shift,
  output logic                energy_valid,
  output logic [12:0]         energy_pos,
  output logic                energy_first,
  output logic                energy_last,
  output logic [63:0]         energy_word
);

  // The partial and the store words are ready in frame cycle 3, the lanes start there and
  // deliver C_h in cycle FRAME + 8, and the energy word follows six cycles later.
  localparam int LATENCY = FRAME + 14;
  localparam int HOPS = (LATENCY - 2) / FRAME;

  logic                    tag_cycle_q;
  logic [LATENCY-1:2]      dwell_q;
  // The tags load on several clocks, so lint counts them as several drivers.
  /* verilator lint_off MULTIDRIVEN */
  logic [HOPS:0][14:0]     tag_q;
  /* verilator lint_on MULTIDRIVEN */
  logic [17:0]             partial;
  logic [15:0][17:0]       segment;
  logic                    sum_valid;
  logic [3:0][1:0][25:0]   sum;

  logic                    tag_clk;
  logic [HOPS:1]           hop_clk;
  logic                    energy_tag_clk;

  // follow every dwell sample through the frame cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_cycle_q <= 1'b0;
      dwell_q <= '0;
    end else begin
      tag_cycle_q <= frame_start;
      dwell_q <= {dwell_q[LATENCY-2:2], tag_cycle_q & tag_dwell};
    end
  end

  // carry pos and the flags, handing them on once a frame
  psch_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_q[0][12:0] <= frame_pos;
  end

  // Keep the two flags on the free clock. They load a cycle after pos, so they cannot share its gate.
  always_ff @(posedge clk) begin
    if (tag_cycle_q) begin
      tag_q[0][14:13] <= {tag_last, tag_first};
    end
  end

  for (genvar hop = 1; hop <= HOPS; hop++) begin : g_hop
    psch_clock_gate u_hop_gate (
      .clk         (clk),
      .enable      (dwell_q[hop * FRAME]),
      .test_enable (scan_en),
      .gated_clk   (hop_clk[hop])
    );

    always_ff @(posedge hop_clk[hop]) begin
      tag_q[hop] <= tag_q[hop - 1];
    end
  end

  psch_clock_gate u_energy_tag_gate (
    .clk         (clk),
    .enable      (dwell_q[LATENCY-1]),
    .test_enable (scan_en),
    .gated_clk   (energy_tag_clk)
  );

  always_ff @(posedge energy_tag_clk) begin
    energy_pos <= tag_q[HOPS][12:0];
    energy_first <= tag_q[HOPS][13];
    energy_last <= tag_q[HOPS][14];
  end

  psch_first_stage u_first (
    .clk         (clk),
    .scan_en     (scan_en),
    .frame_start (frame_start),
    .frame_i     (frame_i),
    .frame_q     (frame_q),
    .partial     (partial)
  );

  psch_segment_store u_segment (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .frame_start (frame_start),
    .phase       (frame_pos[4:0]),
    .current     (partial),
    .segment     (segment)
  );

  psch_lanes u_lanes (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .start       (dwell_q[2]),
    .segment     (segment),
    .table_entry (table_entry),
    .sum_valid   (sum_valid),
    .sum         (sum)
  );

  psch_energy u_energy (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .start      (sum_valid),
    .shift      (shift),
    .sum        (sum),
    .word_valid (energy_valid),
    .word       (energy_word)
  );

endmodule
