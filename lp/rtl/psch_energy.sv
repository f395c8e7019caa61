// Energy

module psch_energy
  import psch_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  start,
  input  logic [4:0]            shift,
  input  logic [3:0][1:0][25:0] sum,
  output logic                  word_valid,
  output logic [63:0]           word
);

  logic             busy_q;
  logic [1:0]       select_q;
  logic             scale_valid_q;
  logic [1:0]       scale_index_q;
  logic             square_valid_q;
  logic [1:0]       square_index_q;
  logic [1:0][8:0]  scaled;
  logic [1:0][8:0]  scaled_q;
  logic             large_q;
  logic [1:0][15:0] square_q;
  logic [16:0]      square_sum;
  logic [15:0]      energy;
  // Each held energy has a gate of its own, so lint counts them as several drivers.
  /* verilator lint_off MULTIDRIVEN */
  logic [2:0][15:0] held_q;
  /* verilator lint_on MULTIDRIVEN */
  logic [2:0]       held_clk;
  logic             word_clk;

  // shift one rail and reduce it to {large, |v|}; a value of magnitude 256 or more squares past 65535
  // on its own, so the 16-bit saturation and the squarer shrink to an 8-bit magnitude and a flag
  function automatic logic [8:0] scale_rail(input logic [25:0] value, input logic [4:0] amount);
    logic signed [25:0] shifted;
    logic               fits;
    logic [7:0]         magnitude;
    shifted = $signed(value) >>> amount;
    fits = (shifted[25:8] == '0) || ((shifted[25:8] == '1) && (shifted[7:0] != '0));
    magnitude = shifted[25] ? -shifted[7:0] : shifted[7:0];
    return {!fits, magnitude};
  endfunction

  // serve the four hypotheses in turn
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b0;
      select_q <= '0;
    end else if (start || busy_q) begin
      busy_q <= (select_q != 2'd3);
      select_q <= select_q + 2'd1;
    end
  end

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      scaled[r] = scale_rail(sum[select_q][r], shift);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_valid_q <= 1'b0;
      scale_index_q <= '0;
      square_valid_q <= 1'b0;
      square_index_q <= '0;
    end else begin
      scale_valid_q <= start | busy_q;
      scale_index_q <= select_q;
      square_valid_q <= scale_valid_q;
      square_index_q <= scale_index_q;
    end
  end

  always_ff @(posedge clk) begin
    scaled_q <= scaled;
  end

  // square both rails
  always_ff @(posedge clk) begin
    large_q <= scaled_q[0][8] | scaled_q[1][8];
    square_q[0] <= 16'(scaled_q[0][7:0]) * 16'(scaled_q[0][7:0]);
    square_q[1] <= 16'(scaled_q[1][7:0]) * 16'(scaled_q[1][7:0]);
  end

  // sum and saturate
  assign square_sum = {1'b0, square_q[0]} + {1'b0, square_q[1]};
  assign energy = (large_q || square_sum[16]) ? 16'hffff : square_sum[15:0];

  // collect the word and present it whole
  for (genvar k = 0; k < 3; k++) begin : g_held
    psch_clock_gate u_held_gate (
      .clk         (clk),
      .enable      (square_valid_q & (square_index_q == 2'(k))),
      .test_enable (scan_en),
      .gated_clk   (held_clk[k])
    );

    always_ff @(posedge held_clk[k]) begin
      held_q[k] <= energy;
    end
  end

  psch_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (square_valid_q & (square_index_q == 2'd3)),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= {energy, held_q[2], held_q[1], held_q[0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= square_valid_q && (square_index_q == 2'd3);
    end
  end

endmodule
