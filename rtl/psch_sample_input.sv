// Sample input and frame timer

module psch_sample_input
  import psch_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              smp_valid,
  input  logic [7:0]        smp_i,
  input  logic [7:0]        smp_q,
  output logic              frame_start,
  output logic signed [7:0] frame_i,
  output logic signed [7:0] frame_q,
  output logic [12:0]       frame_pos,
  output logic              frame_warm,
  output logic              warm,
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
  entry_t [DEPTH-1:0] store;
  logic [2:0]        write_ptr;
  logic [2:0]        read_ptr;
  logic [3:0]        fill;
  logic [4:0]        gap;
  logic [8:0]        warm_count;

  logic take;
  logic lose;
  logic push;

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
  always_ff @(posedge clk) begin
    if (rst) begin
      position <= 13'd0;
    end else if (valid_pin) begin
      position <= (position == 13'(SLOT - 1)) ? 13'd0 : position + 13'd1;
    end
  end

  // Write the store. Each sample keeps the warm flag of its write, so that a dwell can start
  // only on a sample written after the warm-up, whose correlations then never reach back
  // across a drop.
  always_ff @(posedge clk) begin
    if (push) begin
      store[write_ptr] <= '{i: i_pin, q: q_pin, pos: position, warm: warm};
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

  always_ff @(posedge clk) begin
    if (take) begin
      frame_i <= store[read_ptr].i;
      frame_q <= store[read_ptr].q;
      frame_pos <= store[read_ptr].pos;
      frame_warm <= store[read_ptr].warm;
    end
  end

  // count the warm-up, restarted by a drop
  always_ff @(posedge clk) begin
    if (rst) begin
      warm_count <= 9'd0;
      warm <= 1'b0;
      drop <= 1'b0;
    end else begin
      drop <= lose;
      if (lose) begin
        warm_count <= 9'd0;
        warm <= 1'b0;
      end else if (push & !warm) begin
        warm_count <= warm_count + 9'd1;
        warm <= warm_count == 9'(WARM_SAMPLES - 1);
      end
    end
  end

endmodule
