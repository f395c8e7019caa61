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
  logic [HOPS:0][14:0]     tag_q;
  logic [17:0]             partial;
  logic [15:0][17:0]       segment;
  logic                    sum_valid;
  logic [3:0][1:0][25:0]   sum;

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
  always_ff @(posedge clk) begin
    if (frame_start) begin
      tag_q[0][12:0] <= frame_pos;
    end
    if (tag_cycle_q) begin
      tag_q[0][14:13] <= {tag_last, tag_first};
    end
  end

  for (genvar hop = 1; hop <= HOPS; hop++) begin : g_hop
    always_ff @(posedge clk) begin
      if (dwell_q[hop * FRAME]) begin
        tag_q[hop] <= tag_q[hop - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dwell_q[LATENCY-1]) begin
      energy_pos <= tag_q[HOPS][12:0];
      energy_first <= tag_q[HOPS][13];
      energy_last <= tag_q[HOPS][14];
    end
  end

  psch_first_stage u_first (
    .clk         (clk),
    .frame_start (frame_start),
    .frame_i     (frame_i),
    .frame_q     (frame_q),
    .partial     (partial)
  );

  psch_segment_store u_segment (
    .clk         (clk),
    .rst         (rst),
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
    .start      (sum_valid),
    .shift      (shift),
    .sum        (sum),
    .word_valid (energy_valid),
    .word       (energy_word)
  );

endmodule
