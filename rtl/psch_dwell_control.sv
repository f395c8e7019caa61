// Dwell control

module psch_dwell_control
  import psch_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        frame_start,
  input  logic [12:0] frame_pos,
  input  logic        frame_warm,
  input  logic        warm,
  input  logic        drop,
  input  logic        cmd_start,
  input  logic        cmd_abort,
  input  logic [5:0]  dwell_len,
  input  logic        accum_done,
  input  logic        search_done,
  input  logic        report_done,
  output logic        start_ok,
  output logic        abort_ok,
  output logic        tag_dwell,
  output logic        tag_first,
  output logic        tag_last,
  output logic        state_armed,
  output logic        state_running,
  output logic        state_draining,
  output logic        state_searching,
  output logic        state_reporting,
  output logic        search_start,
  output logic        bin_active,
  output logic        aborted
);

  localparam logic [12:0] LAST_POS = 13'(SLOT - 1);

  typedef enum logic [2:0] {
    IDLE,
    ARMED,
    RUNNING,
    DRAINING,
    SEARCHING,
    REPORTING
  } state_t;

  state_t     state;
  logic [5:0] slot;
  logic       accept_start;
  logic       cancel;
  logic       slot_first;
  logic       slot_last;
  logic       dwell_frame;

  // Decode the state
  assign state_armed = state == ARMED;
  assign state_running = state == RUNNING;
  assign state_draining = state == DRAINING;
  assign state_searching = state == SEARCHING;
  assign state_reporting = state == REPORTING;
  assign bin_active = state_armed | state_running | state_draining | state_searching;

  // Judge the commands on the current state
  // A START and an ABORT in the same cycle are both ignored, because that write is refused.
  assign start_ok = (state == IDLE) && warm && !drop && (dwell_len != 6'd0) && (dwell_len <= 6'd60);
  assign abort_ok = state_armed | state_running | state_draining;
  assign accept_start = cmd_start && !cmd_abort && start_ok;
  assign cancel = abort_ok && (drop || (cmd_abort && !cmd_start));

  // Tag the frames of the dwell
  assign slot_first = slot == 6'd0;
  assign slot_last = slot == (dwell_len - 6'd1);
  assign dwell_frame = frame_start && !cancel
                       && ((state_armed && (frame_pos == '0) && frame_warm) || state_running);

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_dwell <= 1'b0;
      tag_first <= 1'b0;
      tag_last <= 1'b0;
    end else begin
      tag_dwell <= dwell_frame;
      tag_first <= slot_first;
      tag_last <= slot_last;
    end
  end

  // Step the dwell states
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      slot <= '0;
      search_start <= 1'b0;
      aborted <= 1'b0;
    end else begin
      search_start <= 1'b0;
      aborted <= cancel;
      if (cancel) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (accept_start) begin
              slot <= '0;
              state <= ARMED;
            end
          end
          ARMED: begin
            if (dwell_frame) begin
              state <= RUNNING;
            end
          end
          RUNNING: begin
            if (frame_start && (frame_pos == LAST_POS)) begin
              if (slot_last) begin
                state <= DRAINING;
              end else begin
                slot <= slot + 6'd1;
              end
            end
          end
          DRAINING: begin
            if (accum_done) begin
              search_start <= 1'b1;
              state <= SEARCHING;
            end
          end
          SEARCHING: begin
            if (search_done) begin
              state <= REPORTING;
            end
          end
          // Leave REPORTING on the last transfer
          default: begin
            if (report_done) begin
              state <= IDLE;
            end
          end
        endcase
      end
    end
  end

endmodule
