// Sample input and frame timer

module psch_sample_input
  import psch_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              smp_valid,
  input  logic [7:0]        smp_i,
  input  logic [7:0]        smp_q,
  output logic              frame_start,
  output logic signed [7:0] frame_i,
  output logic signed [7:0] frame_q,
  output logic [12:0]       frame_pos,
  output logic              frame_warm,
  output logic              warm,
  output logic              warm_rise,
  output logic              drop
);

  localparam int DEPTH = 8;
  localparam int WARM_SAMPLES = 512;

  typedef struct packed {
    logic [7:0]  i;
    logic [7:0]  q;
    logic [12:0] pos;
    logic        warm;
  } entry_t;

  logic              valid_pin;
  logic [7:0]        i_pin;
  logic [7:0]        q_pin;
  logic [12:0]       position;
  // Each store entry has a gate of its own, so lint counts the store as several drivers.
  /* verilator lint_off MULTIDRIVEN */
  entry_t [DEPTH-1:0] store;
  /* verilator lint_on MULTIDRIVEN */
  logic [2:0]        write_ptr;
  logic [2:0]        read_ptr;
  logic [3:0]        fill;
  logic [4:0]        gap;
  logic [8:0]        warm_count;

  logic take;
  logic lose;
  logic push;

  logic             position_clk;
  logic [DEPTH-1:0] store_clk;
  logic             frame_clk;
  logic             warm_clk;

  // Register the pins with no reset. A sample is taken at an edge where core_rst_n is high,
  // and rst in the next cycle is exactly that pin value, so the logic below qualifies
  // valid_pin with rst instead of clearing it.
  always_ff @(posedge clk) begin
    valid_pin <= smp_valid;
    i_pin <= smp_i;
    q_pin <= smp_q;
  end

  // take the oldest sample once a frame, drop an arrival into a full store
  assign take = (fill != 4'd0) & (gap == 5'd0);
  assign lose = valid_pin & (fill == 4'(DEPTH)) & !take;
  assign push = valid_pin & !lose;

  // count the slot position of every arrival, dropped or not
  psch_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (rst | valid_pin),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (rst) begin
      position <= 13'd0;
    end else begin
      position <= (position == 13'(SLOT - 1)) ? 13'd0 : position + 13'd1;
    end
  end

  // Write the store, one gate per entry. Each sample keeps the warm flag of its write, so
  // that a dwell can start only on a sample written after the warm-up, whose correlations
  // then never reach back across a drop.
  for (genvar k = 0; k < DEPTH; k++) begin : g_store
    psch_clock_gate u_store_gate (
      .clk         (clk),
      .enable      (push & (write_ptr == 3'(k))),
      .test_enable (scan_en),
      .gated_clk   (store_clk[k])
    );

    always_ff @(posedge store_clk[k]) begin
      store[k] <= '{i: i_pin, q: q_pin, pos: position, warm: warm};
    end
  end

  // move the pointers and the fill level
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      fill <= 4'd0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (take) begin
        read_ptr <= read_ptr + 3'd1;
      end
      fill <= fill + 4'(push) - 4'(take);
    end
  end

  // space the takes by one frame
  always_ff @(posedge clk) begin
    if (rst) begin
      gap <= 5'd0;
    end else if (take) begin
      gap <= 5'(FRAME - 1);
    end else if (gap != 5'd0) begin
      gap <= gap - 5'd1;
    end
  end

  // present the frame
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_start <= 1'b0;
    end else begin
      frame_start <= take;
    end
  end

  psch_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_i <= store[read_ptr].i;
    frame_q <= store[read_ptr].q;
    frame_pos <= store[read_ptr].pos;
    frame_warm <= store[read_ptr].warm;
  end

  // flag the edge at which warm rises
  assign warm_rise = !rst & push & !warm & (warm_count == 9'(WARM_SAMPLES - 1));

  // flag a drop
  always_ff @(posedge clk) begin
    if (rst) begin
      drop <= 1'b0;
    end else begin
      drop <= lose;
    end
  end

  // count the warm-up, restarted by a drop
  psch_clock_gate u_warm_gate (
    .clk         (clk),
    .enable      (rst | lose | (push & !warm)),
    .test_enable (scan_en),
    .gated_clk   (warm_clk)
  );

  always_ff @(posedge warm_clk) begin
    if (rst) begin
      warm_count <= 9'd0;
      warm <= 1'b0;
    end else if (lose) begin
      warm_count <= 9'd0;
      warm <= 1'b0;
    end else begin
      warm_count <= warm_count + 9'd1;
      warm <= warm_count == 9'(WARM_SAMPLES - 1);
    end
  end

endmodule
