// Rotation lane

module psch_lane
  import psch_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  op_valid,
  input  logic                  op_first,
  input  logic                  op_magnitude,
  input  logic                  op_negate,
  input  logic [17:0]           op_segment,
  input  table_entry_t          op_entry,
  output logic [3:0][1:0][25:0] sum
);

  logic                  gated_clk;
  logic [3:1]            valid_q;
  logic [3:1]            first_q;
  logic [8:0]            sample_i;
  logic [8:0]            sample_q;
  logic signed [8:0]     sample_i_q;
  logic signed [8:0]     sample_q_q;
  logic signed [11:0]    cos_q;
  logic signed [11:0]    sin_q;
  logic [2:0]            magnitude_q;
  logic [3:0][14:0]      low;
  logic [3:0][14:0]      high;
  logic [3:0][14:0]      low_q;
  logic [3:0][14:0]      high_q;
  logic [3:0][20:0]      product;
  logic [1:0][1:0][21:0] rail;
  logic [1:0][1:0][21:0] rail_q;

  // track operations on the free clock so the gate never hides them
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      first_q <= '0;
    end else begin
      valid_q <= {valid_q[2:1], op_valid};
      first_q <= {first_q[2:1], op_first & op_valid};
    end
  end

  // open the lane clock while an operation is in the pipeline
  psch_clock_gate u_gate (
    .clk         (clk),
    .enable      (op_valid | (|valid_q)),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Apply the outer sign to the 9-bit sample. The first stage never yields -256 (its sum
  // lies in [-2042, 2038]), so the negation cannot overflow.
  always_comb begin
    sample_i = op_segment[8:0];
    sample_q = op_segment[17:9];
    if (op_negate) begin
      sample_i = -op_segment[8:0];
      sample_q = -op_segment[17:9];
    end
  end

  // register the operands
  always_ff @(posedge gated_clk) begin
    sample_i_q <= sample_i;
    sample_q_q <= sample_q;
    cos_q <= op_entry[11:0];
    sin_q <= op_entry[23:12];
    magnitude_q[0] <= op_magnitude;
  end

  // split each 9 x 12 product at bit 6 of the table value
  always_comb begin
    low[0] = 15'(sample_i_q) * 15'($signed({1'b0, cos_q[5:0]}));
    low[1] = 15'(sample_q_q) * 15'($signed({1'b0, sin_q[5:0]}));
    low[2] = 15'(sample_q_q) * 15'($signed({1'b0, cos_q[5:0]}));
    low[3] = 15'(sample_i_q) * 15'($signed({1'b0, sin_q[5:0]}));
    high[0] = 15'(sample_i_q) * 15'($signed(cos_q[11:6]));
    high[1] = 15'(sample_q_q) * 15'($signed(sin_q[11:6]));
    high[2] = 15'(sample_q_q) * 15'($signed(cos_q[11:6]));
    high[3] = 15'(sample_i_q) * 15'($signed(sin_q[11:6]));
  end

  always_ff @(posedge gated_clk) begin
    low_q <= low;
    high_q <= high;
    magnitude_q[1] <= magnitude_q[0];
  end

  // finish the products {sI c, sQ d, sQ c, sI d} and form s (c - jd) and s (c + jd)
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      product[p] = {high_q[p], 6'd0} + 21'($signed(low_q[p]));
    end
    rail[0][0] = 22'($signed(product[0])) + 22'($signed(product[1]));
    rail[0][1] = 22'($signed(product[2])) - 22'($signed(product[3]));
    rail[1][0] = 22'($signed(product[0])) - 22'($signed(product[1]));
    rail[1][1] = 22'($signed(product[2])) + 22'($signed(product[3]));
  end

  always_ff @(posedge gated_clk) begin
    rail_q <= rail;
    magnitude_q[2] <= magnitude_q[1];
  end

  // Accumulate: magnitude 0 feeds h2 and h1, magnitude 1 feeds h3 and h0. The first
  // operation of a sample loads its terms and clears the other two hypotheses.
  always_ff @(posedge gated_clk) begin
    if (valid_q[3]) begin
      for (int h = 0; h < 4; h++) begin
        for (int r = 0; r < 2; r++) begin
          if ((h == 0 || h == 3) == magnitude_q[2]) begin
            if (first_q[3]) begin
              sum[h][r] <= 26'($signed(rail_q[h >= 2 ? 0 : 1][r]));
            end else begin
              sum[h][r] <= sum[h][r] + 26'($signed(rail_q[h >= 2 ? 0 : 1][r]));
            end
          end else if (first_q[3]) begin
            sum[h][r] <= '0;
          end
        end
      end
    end
  end

endmodule
