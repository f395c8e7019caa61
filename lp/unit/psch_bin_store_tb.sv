// Bin store pair decode test

module psch_bin_store_tb;

  localparam int SLOT = 5120;
  localparam int READ_DEPTH = 5;
  localparam int WRITE_DELAY = 5;
  localparam int SPACING = 8;
  localparam int RESET_CYCLES = 4;
  localparam int WATCHDOG_CYCLES = 4000;
  localparam int MESSAGE_LIMIT = 10;

  real period_ns = 8.51;

  // unit pins
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        scan_en = 1'b0;
  logic        bin_active = 1'b1;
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

  psch_bin_store dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .bin_active   (bin_active),
    .energy_valid (energy_valid),
    .energy_pos   (energy_pos),
    .energy_first (energy_first),
    .energy_last  (energy_last),
    .energy_word  (energy_word),
    .rd_en        (rd_en),
    .rd_pos       (rd_pos),
    .gclk         (gclk),
    .accum_done   (accum_done),
    .rd_valid     (rd_valid),
    .rd_word      (rd_word)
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

  // Expected bins and error count
  logic [63:0] model [int];
  int unsigned error_count = 0;

  task automatic fail(string message);
    error_count++;
    if (error_count <= MESSAGE_LIMIT) $error("cycle %0d: %s", cycle, message);
    else if (error_count == MESSAGE_LIMIT + 1) $display("further errors counted, not shown");
  endtask

  function automatic logic [63:0] first_word(int pos);
    logic [15:0] p;
    p = 16'(pos);
    return {p ^ 16'h3c3c, p + 16'h2000, 16'hf000 | p, p};
  endfunction

  // Hypothesis 2 clamps at 65,535 whatever the stored bin holds
  function automatic logic [63:0] added_word(int pos);
    logic [15:0] p;
    p = 16'(pos);
    return {16'h0101, 16'hffff, p, 16'h0040};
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

  // Reads in flight
  typedef struct {
    int          pos;
    int unsigned due;
    logic [63:0] word;
  } read_t;

  read_t pending [$];
  int unsigned reads_checked = 0;

  // Check the read port at the falling edge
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
      if (accum_done !== 1'b0) fail($sformatf("accum_done is %b with no last write", accum_done));
    end
  end

  // Drive one request per SPACING cycles
  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      energy_valid = 1'b0;
      energy_first = 1'b0;
      rd_en = 1'b0;
    end
  endtask

  task automatic send_energy(int pos, logic first, logic [63:0] word);
    @(negedge clk);
    energy_valid = 1'b1;
    energy_pos = 13'(pos);
    energy_first = first;
    energy_word = word;
    model[pos] = first ? word : saturated_sum(model[pos], word);
    idle(SPACING - 1);
  endtask

  task automatic send_read(int pos);
    @(negedge clk);
    rd_en = 1'b1;
    rd_pos = 13'(pos);
    pending.push_back('{pos: pos, due: cycle + READ_DEPTH, word: model[pos]});
    idle(SPACING - 1);
  endtask

  // Read one position some cycles after an energy write elsewhere
  task automatic collide(int write_pos, int read_pos, int offset);
    @(negedge clk);
    energy_valid = 1'b1;
    energy_pos = 13'(write_pos);
    energy_first = 1'b0;
    energy_word = added_word(write_pos);
    model[write_pos] = saturated_sum(model[write_pos], added_word(write_pos));
    for (int step = 1; step <= offset; step++) begin
      @(negedge clk);
      energy_valid = 1'b0;
      if (step == offset) begin
        rd_en = 1'b1;
        rd_pos = 13'(read_pos);
        pending.push_back('{pos: read_pos, due: cycle + READ_DEPTH, word: model[read_pos]});
      end
    end
    idle(SPACING + READ_DEPTH);
  endtask

  task automatic drain();
    idle(READ_DEPTH + SPACING);
    if (pending.size() != 0) fail($sformatf("%0d reads never returned", pending.size()));
    pending.delete();
  endtask

  // Pair 0 read, pair 4 write, and the pair 0 word at the write's bank address
  typedef struct {
    int read_pos;
    int write_pos;
    int alias_pos;
  } case_t;

  case_t cases [$];

  initial begin
    int checked;

    cases.push_back('{read_pos: 100, write_pos: 4096 + 300, alias_pos: 300});
    cases.push_back('{read_pos: 512 + 37, write_pos: 4608 + 450, alias_pos: 512 + 450});
    cases.push_back('{read_pos: 1023, write_pos: 4096, alias_pos: 512});

    // hold reset with the bin clock open
    $display("reset: %0d cycles at %.2f ns, bin_active high, scan_en low", RESET_CYCLES, period_ns);
    repeat (RESET_CYCLES) @(negedge clk);
    rst = 1'b0;
    idle(2);

    // preload every bin that the test reads
    $display("preload: %0d bins with energy_first", 3 * cases.size());
    foreach (cases[i]) begin
      send_energy(cases[i].read_pos, 1'b1, first_word(cases[i].read_pos));
      send_energy(cases[i].alias_pos, 1'b1, first_word(cases[i].alias_pos));
      send_energy(cases[i].write_pos, 1'b1, first_word(cases[i].write_pos));
    end
    foreach (cases[i]) begin
      send_read(cases[i].read_pos);
      send_read(cases[i].alias_pos);
      send_read(cases[i].write_pos);
    end
    drain();
    $display("preload: read back, %0d errors", error_count);

    // read pair 0 around the cycle of a pair 4 bin write
    for (int offset = WRITE_DELAY - 1; offset <= WRITE_DELAY + 1; offset++) begin
      foreach (cases[i]) begin
        $display("collide: write pos %0d, read pos %0d %0d cycles later",
                 cases[i].write_pos, cases[i].read_pos, offset);
        collide(cases[i].write_pos, cases[i].read_pos, offset);
      end
      drain();
      $display("collide: offset %0d, %0d errors", offset, error_count);
    end

    // read back the sums and the untouched pair 0 words
    foreach (cases[i]) begin
      send_read(cases[i].write_pos);
      send_read(cases[i].alias_pos);
      send_read(cases[i].read_pos);
    end
    drain();
    $display("sums: pair 4 bins and pair 0 bins read back, %0d errors", error_count);

    checked = reads_checked;
    if (checked != 9 * cases.size()) fail($sformatf("%0d reads checked, expected %0d", checked, 9 * cases.size()));

    if (error_count == 0) begin
      $display("psch_bin_store: %0d reads checked", checked);
      $display("TEST PASS");
    end else begin
      $error("psch_bin_store: %0d errors in %0d reads", error_count, checked);
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
