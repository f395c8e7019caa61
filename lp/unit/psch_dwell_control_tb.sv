// Dwell control bin clock test

module psch_dwell_control_tb;

  import psch_pkg::SLOT;
  import psch_pkg::FRAME;

  localparam int LAST_POS = SLOT - 1;
  localparam int RESET_CYCLES = 4;
  localparam int DRAIN_CYCLES = 40;
  localparam int SEARCH_CYCLES = 60;
  localparam int REPORT_CYCLES = 30;
  localparam int WATCHDOG_CYCLES = 2000;
  localparam int MESSAGE_LIMIT = 10;

  typedef enum int {IDLE, ARMED, RUNNING, DRAINING, SEARCHING, REPORTING} state_t;

  real period_ns = 8.51;

  // unit pins
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        frame_start = 1'b0;
  logic [12:0] frame_pos = '0;
  logic        frame_warm = 1'b1;
  logic        warm = 1'b0;
  logic        drop = 1'b0;
  logic        cmd_start = 1'b0;
  logic        cmd_abort = 1'b0;
  logic [5:0]  dwell_len = 6'd1;
  logic        accum_done = 1'b0;
  logic        search_done = 1'b0;
  logic        report_done = 1'b0;
  wire         start_ok;
  wire         abort_ok;
  wire         tag_dwell;
  wire         tag_first;
  wire         tag_last;
  wire         state_armed;
  wire         state_running;
  wire         state_draining;
  wire         state_searching;
  wire         state_reporting;
  wire         search_start;
  wire         bin_active;
  wire         aborted;

  psch_dwell_control dut (
    .clk             (clk),
    .rst             (rst),
    .frame_start     (frame_start),
    .frame_pos       (frame_pos),
    .frame_warm      (frame_warm),
    .warm            (warm),
    .drop            (drop),
    .cmd_start       (cmd_start),
    .cmd_abort       (cmd_abort),
    .dwell_len       (dwell_len),
    .accum_done      (accum_done),
    .search_done     (search_done),
    .report_done     (report_done),
    .start_ok        (start_ok),
    .abort_ok        (abort_ok),
    .tag_dwell       (tag_dwell),
    .tag_first       (tag_first),
    .tag_last        (tag_last),
    .state_armed     (state_armed),
    .state_running   (state_running),
    .state_draining  (state_draining),
    .state_searching (state_searching),
    .state_reporting (state_reporting),
    .search_start    (search_start),
    .bin_active      (bin_active),
    .aborted         (aborted)
  );

  // Clock and cycle count
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  int unsigned cycle = 0;

  always @(posedge clk) cycle++;

  // Stop a run that hangs
  initial begin
    wait (cycle == WATCHDOG_CYCLES);
    $error("watchdog: no end after %0d cycles", WATCHDOG_CYCLES);
    $display("TEST FAIL");
    $finish;
  end

  int unsigned error_count = 0;

  task automatic fail(string message);
    error_count++;
    if (error_count <= MESSAGE_LIMIT) $error("cycle %0d: %s", cycle, message);
    else if (error_count == MESSAGE_LIMIT + 1) $display("further errors counted, not shown");
  endtask

  // State that the stimulus leads to, set after each rising edge
  state_t expected = IDLE;
  state_t previous = IDLE;
  logic   checking = 1'b0;
  int unsigned state_cycles [6] = '{default: 0};
  int unsigned dwell_samples = 0;

  function automatic logic open_state(state_t state);
    return state inside {ARMED, RUNNING, DRAINING, SEARCHING};
  endfunction

  // Check the state outputs and the bin clock enable at every falling edge
  always @(negedge clk) begin
    if (checking) begin
      logic [4:0] seen;
      logic [4:0] want;
      logic       decoded;

      seen = {state_reporting, state_searching, state_draining, state_running, state_armed};
      want = {expected == REPORTING, expected == SEARCHING, expected == DRAINING, expected == RUNNING,
              expected == ARMED};
      decoded = state_armed | state_running | state_draining | state_searching;
      state_cycles[expected]++;

      if (seen !== want)
        fail($sformatf("{reporting, searching, draining, running, armed} %b in %s, expected %b", seen,
                       expected.name(), want));
      if (bin_active !== open_state(expected))
        fail($sformatf("bin_active %b in %s, expected %b", bin_active, expected.name(), open_state(expected)));
      if (bin_active !== decoded)
        fail($sformatf("bin_active %b with {reporting, searching, draining, running, armed} %b", bin_active,
                       seen));
      if (abort_ok !== (expected inside {ARMED, RUNNING, DRAINING}))
        fail($sformatf("abort_ok %b in %s", abort_ok, expected.name()));
      if (search_start !== (expected == SEARCHING && previous == DRAINING))
        fail($sformatf("search_start %b in %s after %s", search_start, expected.name(), previous.name()));
      if (aborted !== (expected == IDLE && previous inside {ARMED, RUNNING, DRAINING}))
        fail($sformatf("aborted %b in %s after %s", aborted, expected.name(), previous.name()));
      if (tag_dwell === 1'b1) dwell_samples++;
    end
  end

  // Let one rising edge pass and name the state after it
  task automatic step(state_t next);
    @(posedge clk);
    previous = expected;
    expected = next;
    @(negedge clk);
  endtask

  task automatic hold(int cycles);
    repeat (cycles) step(expected);
  endtask

  // Pulse one input for a cycle
  task automatic pulse(ref logic line, input state_t next);
    line = 1'b1;
    step(next);
    line = 1'b0;
  endtask

  // Take one sample, FRAME cycles apart, frame_pos held until the next
  task automatic sample(int pos, state_t next);
    hold(FRAME - 1);
    frame_pos = 13'(pos);
    pulse(frame_start, next);
  endtask

  task automatic expect_samples(string step_name, int want);
    hold(2);
    if (dwell_samples != want)
      fail($sformatf("%s: %0d cycles of tag_dwell, expected %0d", step_name, dwell_samples, want));
    dwell_samples = 0;
  endtask

  initial begin
    int visited;

    // hold reset, then check from the first edge on
    $display("reset: %0d cycles at %.2f ns, dwell_len %0d", RESET_CYCLES, period_ns, dwell_len);
    @(posedge clk);
    @(negedge clk);
    checking = 1'b1;
    hold(RESET_CYCLES - 1);
    rst = 1'b0;
    hold(2);

    // refuse START while cold
    $display("idle: samples 5117 to 1 and a START while cold");
    for (int pos = LAST_POS - 2; pos <= LAST_POS; pos++) sample(pos, IDLE);
    sample(0, IDLE);
    pulse(cmd_start, IDLE);
    sample(1, IDLE);
    expect_samples("idle", 0);

    // arm just after a pos 0 sample, so the dwell waits for the next one
    $display("armed: START after the sample at pos 0, samples 1 to 3, 5118 and 5119");
    warm = 1'b1;
    sample(0, IDLE);
    hold(2);
    pulse(cmd_start, ARMED);
    hold(FRAME);
    for (int pos = 1; pos <= 3; pos++) sample(pos, ARMED);

    // Skip the middle of the slot, because the module decodes positions 0 and 5,119 alone.
    sample(LAST_POS - 1, ARMED);
    sample(LAST_POS, ARMED);
    expect_samples("armed", 0);

    // run one slot from pos 0 to pos 5119
    $display("running: samples 0 to 4, then 5116 to 5119");
    sample(0, RUNNING);
    for (int pos = 1; pos <= 4; pos++) sample(pos, RUNNING);
    for (int pos = LAST_POS - 3; pos < LAST_POS; pos++) sample(pos, RUNNING);
    sample(LAST_POS, DRAINING);
    expect_samples("running", 9);

    // drain with samples of the next slot still arriving
    $display("draining: %0d cycles, samples 0 to 2, then accum_done", DRAIN_CYCLES);
    for (int pos = 0; pos <= 2; pos++) sample(pos, DRAINING);
    hold(DRAIN_CYCLES - 3 * FRAME);
    pulse(accum_done, SEARCHING);
    expect_samples("draining", 0);

    // refuse ABORT and ride out a drop while searching
    $display("searching: %0d cycles with an ABORT and a drop, then search_done", SEARCH_CYCLES);
    hold(SEARCH_CYCLES / 3);
    pulse(cmd_abort, SEARCHING);
    sample(3, SEARCHING);
    pulse(drop, SEARCHING);
    hold(SEARCH_CYCLES / 3);
    pulse(search_done, REPORTING);

    // refuse START while reporting
    $display("reporting: %0d cycles with a START, then report_done", REPORT_CYCLES);
    hold(REPORT_CYCLES / 2);
    pulse(cmd_start, REPORTING);
    sample(0, REPORTING);
    hold(REPORT_CYCLES / 2);
    pulse(report_done, IDLE);
    hold(FRAME);
    expect_samples("search and report", 0);

    // abort from ARMED
    $display("abort: START, samples 1 and 2, ABORT while armed");
    pulse(cmd_start, ARMED);
    sample(1, ARMED);
    sample(2, ARMED);
    hold(3);
    pulse(cmd_abort, IDLE);
    hold(FRAME);
    sample(3, IDLE);
    expect_samples("abort", 0);

    // cancel a running dwell by a drop
    $display("drop: START, samples 5119 to 2, drop while running");
    pulse(cmd_start, ARMED);
    sample(LAST_POS, ARMED);
    for (int pos = 0; pos <= 2; pos++) sample(pos, RUNNING);
    hold(3);
    pulse(drop, IDLE);
    sample(3, IDLE);
    expect_samples("drop", 3);
    checking = 1'b0;

    // confirm that every state was visited
    visited = 0;
    for (int index = IDLE; index <= REPORTING; index++) begin
      state_t state;
      state = state_t'(index);
      $display("visited: %s for %0d cycles", state.name(), state_cycles[index]);
      if (state_cycles[index] != 0) visited++;
    end
    if (visited != 6) fail($sformatf("%0d of 6 states visited", visited));

    if (error_count == 0) begin
      $display("psch_dwell_control: %0d cycles checked", cycle);
      $display("TEST PASS");
    end else begin
      $error("psch_dwell_control: %0d errors in %0d cycles", error_count, cycle);
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
