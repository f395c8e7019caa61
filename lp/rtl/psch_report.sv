// Peak reports

module psch_report (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_next,
  input  logic             scan_en,
  input  logic             load,
  input  logic [3:0]       peak_count,
  input  logic [7:0][1:0]  peak_h,
  input  logic [7:0][12:0] peak_pos,
  input  logic [7:0][15:0] peak_e,
  input  logic             pk_ready,
  output logic             pk_valid,
  output logic [31:0]      pk_data,
  output logic             report_done
);

  // Each pair of queue entries has a gate of its own, so lint counts the queue as several drivers.
  /* verilator lint_off MULTIDRIVEN */
  logic [7:0][30:0] queue;
  /* verilator lint_on MULTIDRIVEN */
  logic [7:0][30:0] queue_next;
  logic [3:0]       queue_clk;
  logic [3:0]       remaining;
  logic             last;
  logic             transfer;

  assign transfer = pk_valid && pk_ready;
  assign pk_data = {last, queue[0]};

  // Load the peaks and shift one out at each transfer
  // The last entry holds at a transfer, so it keeps a hold multiplexer behind the gate that it shares.
  always_comb begin
    if (load) begin
      for (int j = 0; j < 8; j++) begin
        queue_next[j] = {peak_h[j], peak_pos[j], peak_e[j]};
      end
      if (peak_count == 4'd0) begin
        queue_next[0] = '0;
      end
    end else begin
      for (int j = 0; j < 7; j++) begin
        queue_next[j] = queue[j+1];
      end
      queue_next[7] = queue[7];
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_queue
    psch_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (load | transfer),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[g])
    );

    always_ff @(posedge queue_clk[g]) begin
      queue[2*g+1:2*g] <= queue_next[2*g+1:2*g];
    end
  end

  // Count the reports left
  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= '0;
      last <= 1'b0;
      report_done <= 1'b0;
    end else begin
      report_done <= transfer && last;
      if (load) begin
        remaining <= (peak_count == 4'd0) ? 4'd1 : peak_count;
        last <= peak_count <= 4'd1;
      end else if (transfer) begin
        remaining <= remaining - 4'd1;
        last <= remaining == 4'd2;
      end
    end
  end

  // Clear the valid in every cycle of reset, the first one included
  always_ff @(posedge clk) begin
    if (rst || rst_next) begin
      pk_valid <= 1'b0;
    end else if (load) begin
      pk_valid <= 1'b1;
    end else if (transfer && last) begin
      pk_valid <= 1'b0;
    end
  end

endmodule
