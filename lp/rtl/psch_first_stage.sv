// First stage

module psch_first_stage
  import psch_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        frame_start,
  input  logic [7:0]  frame_i,
  input  logic [7:0]  frame_q,
  output logic [17:0] partial
);

  localparam int LINE_GATES = 8;
  localparam int GATE_TAPS = 4;

  // Each line gate clocks its own slice of the lines, which lint counts as several drivers.
  /* verilator lint_off MULTIDRIVEN */
  logic [30:0][7:0] line_i;
  logic [30:0][7:0] line_q;
  /* verilator lint_on MULTIDRIVEN */
  logic [30:0][7:0] line_i_next;
  logic [30:0][7:0] line_q_next;
  logic [LINE_GATES-1:0] line_clk;
  logic [3:0][10:0] group_i;
  logic [3:0][10:0] group_q;
  logic [3:0][10:0] group_i_q;
  logic [3:0][10:0] group_q_q;

  // sum the four taps of one group, line index 30 - 2i holding tap i
  function automatic logic [10:0] group_sum(input logic [30:0][7:0] line, input int group);
    logic signed [10:0] tap [4];
    for (int j = 0; j < 4; j++) begin
      tap[j] = 11'($signed(line[30 - 2 * (4 * group + j)]));
      if (CODE_A_NEG[4 * group + j]) begin
        tap[j] = -tap[j];
      end
    end
    return (tap[0] + tap[1]) + (tap[2] + tap[3]);
  endfunction

  // round half up to 9 bits and saturate
  function automatic logic [8:0] round_partial(input logic [3:0][10:0] group);
    logic signed [12:0] total;
    logic signed [9:0] scaled;
    logic [8:0] result;
    total = (13'($signed(group[0])) + 13'($signed(group[1]))) + (13'($signed(group[2])) + 13'($signed(group[3]))) + 13'sd4;
    scaled = 10'(total >>> 3);
    if (scaled > 10'sd255) begin
      result = 9'd255;
    end else if (scaled < -10'sd256) begin
      result = 9'h100;
    end else begin
      result = scaled[8:0];
    end
    return result;
  endfunction

  // shift the delay line once a frame
  assign line_i_next = {line_i[29:0], frame_i};
  assign line_q_next = {line_q[29:0], frame_q};

  // gate four taps of both lines together, the last gate taking the three that are left
  for (genvar g = 0; g < LINE_GATES; g++) begin : g_line
    localparam int FIRST = GATE_TAPS * g;
    localparam int LAST = (FIRST + GATE_TAPS - 1 < 30) ? FIRST + GATE_TAPS - 1 : 30;

    psch_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (frame_start),
      .test_enable (scan_en),
      .gated_clk   (line_clk[g])
    );

    always_ff @(posedge line_clk[g]) begin
      line_i[LAST:FIRST] <= line_i_next[LAST:FIRST];
      line_q[LAST:FIRST] <= line_q_next[LAST:FIRST];
    end
  end

  // sum taps in four groups
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_i[g] = group_sum(line_i, g);
      group_q[g] = group_sum(line_q, g);
    end
  end

  always_ff @(posedge clk) begin
    group_i_q <= group_i;
    group_q_q <= group_q;
  end

  // combine the groups and round
  always_ff @(posedge clk) begin
    partial <= {round_partial(group_q_q), round_partial(group_i_q)};
  end

endmodule
