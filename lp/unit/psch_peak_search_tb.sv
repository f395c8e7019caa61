// Peak search start cycle word test

module psch_peak_search_tb;

  import psch_pkg::SLOT;

  localparam int LAST_POS = SLOT - 1;
  localparam int PEAKS = 8;
  localparam int READ_DEPTH = 5;
  localparam int PASS_LIMIT = SLOT + 64;
  localparam int RESET_CYCLES = 4;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int MESSAGE_LIMIT = 10;

  real period_ns = 8.51;

  // unit pins
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        scan_en = 1'b0;
  logic        search_start = 1'b0;
  logic [15:0] fa = '0;
  wire         rd_valid;
  wire  [63:0] rd_word;
  wire         rd_en;
  wire  [12:0] rd_pos;
  wire         search_done;
  wire  [3:0]  peak_count;
  wire  [7:0][1:0]  peak_h;
  wire  [7:0][12:0] peak_pos;
  wire  [7:0][15:0] peak_e;
  wire  [30:0] noise_sum;

  psch_peak_search dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .search_start (search_start),
    .fa           (fa),
    .rd_valid     (rd_valid),
    .rd_word      (rd_word),
    .rd_en        (rd_en),
    .rd_pos       (rd_pos),
    .search_done  (search_done),
    .peak_count   (peak_count),
    .peak_h       (peak_h),
    .peak_pos     (peak_pos),
    .peak_e       (peak_e),
    .noise_sum    (noise_sum)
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

  // Bin store model, each read answered READ_DEPTH cycles later
  logic [63:0]           bin_word [SLOT];
  logic [READ_DEPTH-1:0] read_pipe = '0;
  logic [12:0]           read_pos [READ_DEPTH];
  logic [63:0]           read_word = '0;
  logic                  early_valid = 1'b0;
  logic [63:0]           early_word = '0;

  always @(posedge clk) begin
    if (rst) begin
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[READ_DEPTH-2:0], rd_en};
    end
    read_pos[0] <= rd_pos;
    for (int stage = 1; stage < READ_DEPTH; stage++) read_pos[stage] <= read_pos[stage - 1];
    if (read_pipe[READ_DEPTH-2]) read_word <= bin_word[read_pos[READ_DEPTH-2]];
  end

  // Put a word on the port in the start cycle of a search when asked
  assign rd_valid = read_pipe[READ_DEPTH-1] | early_valid;
  assign rd_word = early_valid ? early_word : read_word;

  // Check the read sequence at the falling edge
  int unsigned reads = 0;
  int unsigned done_pulses = 0;
  int          read_next = 0;

  always @(negedge clk) begin
    if (!rst) begin
      if (rd_en === 1'b1) begin
        if (rd_pos !== 13'(read_next)) fail($sformatf("rd_pos %0d, expected %0d", rd_pos, read_next));
        read_next = (read_next == LAST_POS) ? 0 : read_next + 1;
        reads++;
      end else if (rd_en !== 1'b0) begin
        fail($sformatf("rd_en is %b", rd_en));
      end else if (read_next != 0) begin
        fail($sformatf("pass ended after position %0d", read_next - 1));
        read_next = 0;
      end
      if (search_done === 1'b1) done_pulses++;
      else if (search_done !== 1'b0) fail($sformatf("search_done is %b", search_done));
    end
  end

  // Word of four hypotheses, h in bits 16h+15:16h
  function automatic logic [63:0] word_of(int h0, int h1, int h2, int h3);
    return {16'(h3), 16'(h2), 16'(h1), 16'(h0)};
  endfunction

  function automatic logic [63:0] background(int seed, int pos);
    logic [63:0] word;
    for (int h = 0; h < 4; h++)
      word[16*h +: 16] = 16'(((pos * 37 + h * 11 + seed * 101) ^ (pos >> 4) ^ (h << 3)) & 63);
    return word;
  endfunction

  // Strongest hypothesis of a word, lowest h on a tie
  task automatic strongest(logic [63:0] word, output int energy, output int h);
    energy = -1;
    h = 0;
    for (int index = 0; index < 4; index++) begin
      if (int'(word[16*index +: 16]) > energy) begin
        energy = int'(word[16*index +: 16]);
        h = index;
      end
    end
  endtask

  function automatic int distance(int a, int b);
    int gap;
    gap = (a > b) ? a - b : b - a;
    return (gap < SLOT - gap) ? gap : SLOT - gap;
  endfunction

  // Expected peak list and noise sum
  int     want_count;
  int     want_passes;
  int     want_h [PEAKS];
  int     want_pos [PEAKS];
  int     want_e [PEAKS];
  longint want_sum;

  function automatic logic clear_of_peaks(int pos);
    for (int j = 0; j < want_count; j++) if (distance(pos, want_pos[j]) < 2) return 1'b0;
    return 1'b1;
  endfunction

  // Take the greedy peaks, with the start cycle word as a first pass candidate at pos 0
  task automatic predict(logic [15:0] factor, logic with_early, logic [63:0] word);
    int energy;
    int h;
    int best_e;
    int best_h;
    int best_pos;

    want_sum = 0;
    for (int pos = 0; pos < SLOT; pos++)
      for (int index = 0; index < 4; index++) want_sum += longint'(bin_word[pos][16*index +: 16]);
    if (with_early)
      for (int index = 0; index < 4; index++) want_sum += longint'(word[16*index +: 16]);

    want_count = 0;
    want_passes = 0;
    while (want_count < PEAKS) begin
      best_e = 0;
      best_h = 0;
      best_pos = 0;
      if (with_early && want_passes == 0) begin
        strongest(word, energy, h);
        if (energy > best_e) begin
          best_e = energy;
          best_h = h;
        end
      end
      for (int pos = 0; pos < SLOT; pos++) begin
        strongest(bin_word[pos], energy, h);
        if (clear_of_peaks(pos) && energy > best_e) begin
          best_e = energy;
          best_h = h;
          best_pos = pos;
        end
      end
      want_passes++;
      if (!(longint'(best_e) * 20480 * 256 > want_sum * longint'(factor))) break;
      want_h[want_count] = best_h;
      want_pos[want_count] = best_pos;
      want_e[want_count] = best_e;
      want_count++;
    end
  endtask

  // Run one search and compare its list with the prediction
  task automatic search(string name, logic [15:0] factor, logic with_early, logic [63:0] word);
    int unsigned reads_before;
    int unsigned done_before;
    int unsigned started;
    int waited;

    predict(factor, with_early, word);
    $display("search %s: FA %0d, start cycle word %s, expected %0d peaks in %0d passes, noise sum %0d",
             name, factor, with_early ? $sformatf("%h", word) : "none", want_count, want_passes, want_sum);
    for (int j = 0; j < want_count; j++)
      $display("search %s: expected peak %0d at pos %0d, h %0d, E %0d", name, j, want_pos[j], want_h[j], want_e[j]);

    // start with the word on the port in the same cycle
    reads_before = reads;
    done_before = done_pulses;
    @(negedge clk);
    fa = factor;
    search_start = 1'b1;
    early_valid = with_early;
    early_word = word;
    started = cycle;
    @(negedge clk);
    search_start = 1'b0;
    early_valid = 1'b0;

    waited = 0;
    while (search_done !== 1'b1 && waited < PEAKS * PASS_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (search_done !== 1'b1) begin
      fail($sformatf("search %s: no search_done after %0d cycles", name, waited));
      return;
    end

    // compare the list at the search_done cycle
    if (peak_count !== 4'(want_count))
      fail($sformatf("search %s: peak_count %0d, expected %0d", name, peak_count, want_count));
    for (int j = 0; j < want_count && j < PEAKS; j++) begin
      if (peak_pos[j] !== 13'(want_pos[j]) || peak_h[j] !== 2'(want_h[j]) || peak_e[j] !== 16'(want_e[j]))
        fail($sformatf("search %s: peak %0d at pos %0d, h %0d, E %0d, expected pos %0d, h %0d, E %0d", name, j,
                       peak_pos[j], peak_h[j], peak_e[j], want_pos[j], want_h[j], want_e[j]));
    end
    if (noise_sum !== 31'(want_sum))
      fail($sformatf("search %s: noise_sum %0d, expected %0d", name, noise_sum, want_sum));
    @(negedge clk);
    if (reads - reads_before != want_passes * SLOT)
      fail($sformatf("search %s: %0d reads, expected %0d passes of %0d", name, reads - reads_before,
                     want_passes, SLOT));
    if (done_pulses - done_before != 1)
      fail($sformatf("search %s: %0d cycles of search_done", name, done_pulses - done_before));
    $display("search %s: done after %0d cycles, peak_count %0d, noise_sum %0d, %0d errors", name,
             cycle - started, peak_count, noise_sum, error_count);
    repeat (4) @(negedge clk);
  endtask

  initial begin
    logic [63:0] start_word;

    // hold reset
    $display("reset: %0d cycles at %.2f ns, scan_en low", RESET_CYCLES, period_ns);
    repeat (RESET_CYCLES) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    // Search A leaves list entry 0 at pos 0, with a tie on E at pos 1 and on h at pos 0.
    for (int pos = 0; pos < SLOT; pos++) bin_word[pos] = background(1, pos);
    bin_word[0] = word_of(50, 9000, 120, 9000);
    bin_word[1] = word_of(9000, 7, 3, 1);
    bin_word[2] = word_of(4, 5, 120, 6);
    bin_word[LAST_POS] = word_of(2, 9, 8990, 3);
    bin_word[LAST_POS - 1] = word_of(11, 12, 13, 8000);
    bin_word[LAST_POS - 2] = word_of(7990, 1, 2, 3);
    search("A", 16'd1024, 1'b0, '0);
    if (want_count == 0 || want_pos[0] != 0) fail("search A: the bins give no first peak at pos 0");

    // Search B fails its first pass on equal bins, E x 20480 x 256 equal to sum x FA.
    for (int pos = 0; pos < SLOT; pos++) bin_word[pos] = word_of(1000, 1000, 1000, 1000);
    search("B", 16'd256, 1'b0, '0);
    if (want_count != 0) fail("search B: the bins give a peak");

    // Search C's start cycle word enters at pos 0, next to search A's first peak, and must be
    // taken as the first peak. A taken bit left from search B's failed pass would exclude it.
    for (int pos = 0; pos < SLOT; pos++) bin_word[pos] = background(2, pos);
    start_word = word_of(200, 30000, 30000, 5);
    search("C", 16'd1024, 1'b1, start_word);
    if (want_count == 0 || want_pos[0] != 0 || want_h[0] != 1 || want_e[0] != 30000)
      fail("search C: the start cycle word is not the expected first peak");

    if (error_count == 0) begin
      $display("psch_peak_search: %0d reads in %0d cycles", reads, cycle);
      $display("TEST PASS");
    end else begin
      $error("psch_peak_search: %0d errors in %0d cycles", error_count, cycle);
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
