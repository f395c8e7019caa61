// Peak reports

module psch_report (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_next,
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

  logic [7:0][30:0] queue;
  logic [3:0]       remaining;
  logic             last;
  logic             transfer;

  assign transfer = pk_valid && pk_ready;
  assign pk_data = {last, queue[0]};

  // Load the peaks and shift one out at each transfer
  always_ff @(posedge clk) begin
    if (load) begin
      for (int j = 0; j < 8; j++) begin
        queue[j] <= {peak_h[j], peak_pos[j], peak_e[j]};
      end
      if (peak_count == 4'd0) begin
        queue[0] <= '0;
      end
    end else if (transfer) begin
      for (int j = 0; j < 7; j++) begin
        queue[j] <= queue[j+1];
      end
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
