// Pinyon-PSCH package

package psch_pkg;

  // engine size
  localparam int LANES = 3;
  localparam int FRAME = (32 + LANES - 1) / LANES;
  localparam int SLOT = 5120;

  // code chips of value -1, bit i for a[i] and bit k for b[k]
  localparam logic [15:0] CODE_A_NEG = 16'b0110_1010_1100_0000;
  localparam logic [15:0] CODE_B_NEG = 16'b0010_1000_1101_1000;

  // rotation table entry {d, c}, signed 12-bit each
  typedef logic [23:0] table_entry_t;

endpackage
