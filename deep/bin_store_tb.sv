// Bin store unit test

module psch_bin_store_tb;

  import psch_pkg::SLOT;

  localparam int DEPTH = 5;
  localparam int SPACING = 8;
  localparam int DONE_DELAY = DEPTH + 2;
  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 20;
  localparam int MESSAGE_LIMIT = 20;
  localparam int BANK_SIZE = 1024;
  localparam int BANKS = SLOT / BANK_SIZE;

  real period_ns = 8.51;

  // unit pins
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        scan_en = 1'b0;
  logic        bin_active = 1'b0;
  logic        energy_valid = 1'b0;
  logic [12:0] energy_pos = '0;
  logic        energy_first = 1'b0;
  logic        energy_last = 1'b0;
  logic [63:0] energy_word = '0;
  logic        rd_en = 1'b0;
  logic [12:0] rd_pos = '0;
  wire         gclk;
  wire         accum_done;
  wire         rd_valid;
  wire  [63:0] rd_word;

  // Release 1.4's bin store also drives the clamp flag, which this test leaves unchecked
  wire         clamp;

  psch_bin_store dut (.*);

  // Clock and cycle count
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  int unsigned cycle = 0;
  int unsigned gclk_edges = 0;

  always @(posedge clk) cycle++;
  always @(posedge gclk) gclk_edges++;

  // Reference model and error count
  logic [63:0] model [SLOT];
  int unsigned error_count = 0;

  task automatic fail(string message);
    error_count++;
    if (error_count <= MESSAGE_LIMIT) $error("cycle %0d: %s", cycle, message);
    else if (error_count == MESSAGE_LIMIT + 1) $display("further mismatches counted, not shown");
  endtask

  function automatic logic [63:0] first_word(int pos);
    logic [15:0] p;
    p = 16'(pos);
    return {p, ~p, p ^ 16'h5a5a, p + 16'h1234};
  endfunction

  // Lane 2 saturates below pos 2048 and lane 0 above pos 0, each exact at the boundary
  function automatic logic [63:0] added_word(int pos);
    logic [15:0] p;
    p = 16'(pos);
    return {p + 16'h0100, 16'h0800, 16'hffff, 16'hedcb};
  endfunction

  function automatic logic [63:0] saturated_sum(logic [63:0] stored, logic [63:0] sample);
    logic [16:0] total;
    logic [63:0] sum;
    for (int h = 0; h < 4; h++) begin
      total = {1'b0, stored[16*h +: 16]} + {1'b0, sample[16*h +: 16]};
      sum[16*h +: 16] = total[16] ? 16'hffff : total[15:0];
    end
    return sum;
  endfunction

  // Search reads in flight
  typedef struct packed {
    logic [12:0] pos;
    logic [31:0] due;
    logic [63:0] word;
  } read_t;

  read_t pending [$];
  int unsigned reads_checked = 0;

  // Expected accum_done cycle, 0 for none
  int unsigned done_due = 0;
  int unsigned done_pulses = 0;

  // Check the outputs at the falling edge
  always @(negedge clk) begin
    if (!rst) begin
      if (pending.size() != 0 && pending[0].due == cycle) begin
        read_t read;
        read = pending.pop_front();
        reads_checked++;
        if (rd_valid !== 1'b1)
          fail($sformatf("read of pos %0d: rd_valid is %b", read.pos, rd_valid));
        else if (rd_word !== read.word)
          fail($sformatf("read of pos %0d: rd_word %h, expected %h", read.pos, rd_word, read.word));
      end else if (rd_valid !== 1'b0) begin
        fail($sformatf("rd_valid is %b with no read due", rd_valid));
      end

      if (accum_done === 1'b1) done_pulses++;
      if (accum_done !== (done_due != 0 && cycle == done_due)) begin
        if (done_due == 0) fail($sformatf("accum_done is %b with no last write", accum_done));
        else fail($sformatf("accum_done is %b, expected at cycle %0d", accum_done, done_due));
      end
    end
  end

  // Requests, one per SPACING cycles so that each read-modify-write lands first
  task automatic finish_request();
    @(negedge clk);
    energy_valid = 1'b0;
    energy_first = 1'b0;
    energy_last = 1'b0;
    rd_en = 1'b0;
    repeat (SPACING - 2) @(negedge clk);
  endtask

  task automatic send_energy(int pos, logic first, logic last, logic [63:0] word);
    @(negedge clk);
    energy_valid = 1'b1;
    energy_pos = 13'(pos);
    energy_first = first;
    energy_last = last;
    energy_word = word;
    model[pos] = first ? word : saturated_sum(model[pos], word);
    if (last && pos == SLOT - 1) done_due = cycle + DONE_DELAY;
    finish_request();
  endtask

  task automatic send_read(int pos);
    @(negedge clk);
    rd_en = 1'b1;
    rd_pos = 13'(pos);
    pending.push_back('{pos: 13'(pos), due: cycle + DEPTH, word: model[pos]});
    finish_request();
  endtask

  // Energy dropped in favour of the search read
  task automatic send_both(int energy_at, int read_at, logic [63:0] word);
    @(negedge clk);
    energy_valid = 1'b1;
    energy_pos = 13'(energy_at);
    energy_first = 1'b1;
    energy_word = word;
    rd_en = 1'b1;
    rd_pos = 13'(read_at);
    pending.push_back('{pos: 13'(read_at), due: cycle + DEPTH, word: model[read_at]});
    finish_request();
  endtask

  task automatic drain();
    repeat (DEPTH + SPACING) @(negedge clk);
    if (pending.size() != 0) fail($sformatf("%0d reads never returned", pending.size()));
    pending.delete();
  endtask

  // Positions per bank with address bit 9 clear and set, each with its alias pos ^ 512
  int sample_pos [$];

  initial begin
    for (int b = 0; b < BANKS; b++) begin
      int base;
      int spread;
      base = b * BANK_SIZE;
      spread = (b * 197 + 37) % 512;
      sample_pos.push_back(base + 0);
      sample_pos.push_back(base + 512);
      sample_pos.push_back(base + 1);
      sample_pos.push_back(base + 513);
      sample_pos.push_back(base + 511);
      sample_pos.push_back(base + 1023);
      sample_pos.push_back(base + spread);
      sample_pos.push_back(base + spread + 512);
    end
  end

  int unsigned reads_before;
  int unsigned edges_before;

  initial begin
    // hold reset
    $display("reset: %0d cycles at %.2f ns", RESET_CYCLES, period_ns);
    repeat (RESET_CYCLES) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    // check the bin clock stops when idle and runs with bin_active
    edges_before = gclk_edges;
    repeat (IDLE_CYCLES) @(negedge clk);
    if (gclk_edges != edges_before)
      fail($sformatf("gclk rose %0d times in %0d idle cycles", gclk_edges - edges_before, IDLE_CYCLES));
    bin_active = 1'b1;
    @(negedge clk);
    edges_before = gclk_edges;
    repeat (IDLE_CYCLES) @(negedge clk);
    if (gclk_edges != edges_before + IDLE_CYCLES)
      fail($sformatf("gclk rose %0d times in %0d active cycles", gclk_edges - edges_before, IDLE_CYCLES));
    bin_active = 1'b0;
    $display("gate: gclk idle and active checked, %0d errors", error_count);

    // write every position in its first slot
    $display("write: positions 0 to %0d with energy_first", SLOT - 1);
    for (int pos = 0; pos < SLOT; pos++) begin
      send_energy(pos, 1'b1, 1'b0, first_word(pos));
      if (pos % BANK_SIZE == BANK_SIZE - 1) $display("write: bank %0d done", pos / BANK_SIZE);
    end

    // read every position back
    $display("read: positions 0 to %0d", SLOT - 1);
    reads_before = reads_checked;
    for (int pos = 0; pos < SLOT; pos++) begin
      send_read(pos);
      if (pos % BANK_SIZE == BANK_SIZE - 1)
        $display("read: bank %0d done, %0d errors", pos / BANK_SIZE, error_count);
    end
    drain();
    if (reads_checked - reads_before != SLOT)
      fail($sformatf("%0d of %0d reads checked", reads_checked - reads_before, SLOT));

    // accumulate twice into the sample positions, then read them back
    for (int pass = 1; pass <= 2; pass++) begin
      $display("accumulate: pass %0d over %0d positions", pass, sample_pos.size());
      foreach (sample_pos[i]) send_energy(sample_pos[i], 1'b0, 1'b0, added_word(sample_pos[i]));
      foreach (sample_pos[i]) send_read(sample_pos[i]);
      drain();
      $display("accumulate: pass %0d read back, %0d errors", pass, error_count);
    end

    // collide search reads with energy reads
    $display("priority: search read and energy in one cycle");
    for (int b = 0; b < BANKS; b++) begin
      send_both(b * BANK_SIZE + 700, b * BANK_SIZE + 188, 64'h0);
      send_both(b * BANK_SIZE + 188, ((b + 2) % BANKS) * BANK_SIZE + 700, 64'h0);
    end
    for (int b = 0; b < BANKS; b++) begin
      send_read(b * BANK_SIZE + 700);
      send_read(b * BANK_SIZE + 188);
    end
    drain();
    $display("priority: %0d errors", error_count);

    // accum_done only after the last position's write with energy_last
    $display("done: energy_last at pos %0d and %0d", SLOT - 2, SLOT - 1);
    send_energy(SLOT - 2, 1'b0, 1'b1, added_word(SLOT - 2));
    send_energy(SLOT - 1, 1'b0, 1'b0, added_word(SLOT - 1));
    if (done_pulses != 0) fail($sformatf("accum_done rose %0d times before the last write", done_pulses));
    send_energy(SLOT - 1, 1'b0, 1'b1, added_word(SLOT - 1));
    repeat (DONE_DELAY) @(negedge clk);
    if (done_pulses != 1) fail($sformatf("accum_done rose %0d times, expected once", done_pulses));
    done_due = 0;
    send_read(SLOT - 2);
    send_read(SLOT - 1);
    drain();
    $display("done: %0d accum_done pulse, %0d errors", done_pulses, error_count);

    if (error_count == 0)
      $display("PASS psch_bin_store: %0d reads checked, %0d positions accumulated", reads_checked, sample_pos.size());
    else
      $fatal(1, "FAIL psch_bin_store: %0d errors in %0d reads", error_count, reads_checked);
    $finish;
  end

endmodule
