// Rotation lanes and adder tree

module psch_lanes
  import psch_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  start,
  input  logic [15:0][17:0]     segment,
  input  table_entry_t [31:0]   table_entry,
  output logic                  sum_valid,
  // Each hypothesis of C_h has a gate of its own, so lint counts the port as several drivers.
  /* verilator lint_off MULTIDRIVEN */
  output logic [3:0][1:0][25:0] sum
  /* verilator lint_on MULTIDRIVEN */
);

  localparam int PAIRS = (LANES + 1) / 2;

  logic [FRAME-1:0]                    step_q;
  logic [5:0]                          drain_q;
  logic [2*PAIRS-1:0][3:0][1:0][25:0]  lane_sum;
  /* verilator lint_off MULTIDRIVEN */
  logic [PAIRS-1:0][3:0][1:0][25:0]    pair_q;
  /* verilator lint_on MULTIDRIVEN */
  logic [3:0][1:0][25:0]               total;
  logic [PAIRS-1:0][3:0]               pair_clk;
  logic [3:0]                          sum_clk;

  // step through the frame cycles of a dwell sample, one-hot
  always_ff @(posedge clk) begin
    if (rst) begin
      step_q <= '0;
    end else if (start) begin
      step_q <= FRAME'(1);
    end else begin
      step_q <= step_q << 1;
    end
  end

  // lane l runs operation t * LANES + l in frame cycle t
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int STEPS = (32 - l + LANES - 1) / LANES;

    logic         op_magnitude;
    logic         op_negate;
    logic [17:0]  op_segment;
    table_entry_t op_entry;

    // select segment k = o / 2 and table entry 16 m + k
    always_comb begin
      op_negate = 1'b0;
      op_segment = '0;
      op_entry = '0;
      for (int t = 0; t < STEPS; t++) begin
        op_negate = op_negate | (step_q[t] & CODE_B_NEG[(t * LANES + l) / 2]);
        op_segment = op_segment | ({18{step_q[t]}} & segment[(t * LANES + l) / 2]);
        op_entry = op_entry | ({24{step_q[t]}} & table_entry[16 * ((t * LANES + l) % 2) + (t * LANES + l) / 2]);
      end
    end

    // Tie the magnitude to l % 2 where the lane count is even, so that synthesis drops the two
    // hypotheses that the lane never feeds.
    if (LANES % 2 == 0) begin : g_fixed
      assign op_magnitude = 1'(l % 2);
    end else begin : g_alternate
      always_comb begin
        op_magnitude = 1'b0;
        for (int t = 0; t < STEPS; t++) begin
          op_magnitude = op_magnitude | (step_q[t] & 1'((t * LANES + l) % 2));
        end
      end
    end

    psch_lane u_lane (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .op_valid     (|step_q[STEPS-1:0]),
      .op_first     (step_q[0]),
      .op_magnitude (op_magnitude),
      .op_negate    (op_negate),
      .op_segment   (op_segment),
      .op_entry     (op_entry),
      .sum          (lane_sum[l])
    );
  end

  // pad an odd lane count with a zero lane
  if (LANES % 2 == 1) begin : g_pad
    assign lane_sum[LANES] = '0;
  end

  // time the tree from the last frame cycle, whose operation lane 0 always has
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_q <= '0;
    end else begin
      drain_q <= {drain_q[4:0], step_q[FRAME-1]};
    end
  end

  // add lane pairs once the last operation has left the lanes, one gate per pair and hypothesis
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    for (genvar h = 0; h < 4; h++) begin : g_hyp
      psch_clock_gate u_pair_gate (
        .clk         (clk),
        .enable      (drain_q[3]),
        .test_enable (scan_en),
        .gated_clk   (pair_clk[p][h])
      );

      always_ff @(posedge pair_clk[p][h]) begin
        for (int r = 0; r < 2; r++) begin
          pair_q[p][h][r] <= lane_sum[2 * p][h][r] + lane_sum[2 * p + 1][h][r];
        end
      end
    end
  end

  // add the pairs into C_h
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      for (int r = 0; r < 2; r++) begin
        total[h][r] = '0;
        for (int p = 0; p < PAIRS; p++) begin
          total[h][r] = total[h][r] + pair_q[p][h][r];
        end
      end
    end
  end

  for (genvar h = 0; h < 4; h++) begin : g_sum
    psch_clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (drain_q[4]),
      .test_enable (scan_en),
      .gated_clk   (sum_clk[h])
    );

    always_ff @(posedge sum_clk[h]) begin
      sum[h] <= total[h];
    end
  end

  assign sum_valid = drain_q[5];

endmodule
