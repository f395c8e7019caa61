// Through bus

module psch_through (
  input  logic         clk,
  input  logic [111:0] thru_in,
  output logic [111:0] thru_out
);

  logic [111:0] stage1_q;
  logic [111:0] stage2_q;

  // delay the bus by two cycles, in reset too
  always_ff @(posedge clk) begin
    stage1_q <= thru_in;
    stage2_q <= stage1_q;
  end

  assign thru_out = stage2_q;

endmodule
