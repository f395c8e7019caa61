// Lane 0 invariants for mutant 99

module mutant_99
(
  input  logic [2:0]  gold_g_lane_0__u_lane_valid_q,
  input  logic [2:0]  gate_g_lane_0__u_lane_valid_q,
  input  logic [2:0]  gold_g_lane_0__u_lane_first_q,
  input  logic [8:0]  gold_g_lane_0__u_lane_sample_i_q,
  input  logic [8:0]  gate_g_lane_0__u_lane_sample_i_q,
  input  logic [8:0]  gold_g_lane_0__u_lane_sample_q_q,
  input  logic [8:0]  gate_g_lane_0__u_lane_sample_q_q,
  input  logic [11:0] gold_g_lane_0__u_lane_cos_q,
  input  logic [11:0] gate_g_lane_0__u_lane_cos_q,
  input  logic [11:0] gold_g_lane_0__u_lane_sin_q,
  input  logic [11:0] gate_g_lane_0__u_lane_sin_q,
  input  logic [2:0]  gold_g_lane_0__u_lane_magnitude_q,
  input  logic [2:0]  gate_g_lane_0__u_lane_magnitude_q,
  input  logic [59:0] gold_g_lane_0__u_lane_low_q,
  input  logic [59:0] gate_g_lane_0__u_lane_low_q,
  input  logic [59:0] gold_g_lane_0__u_lane_high_q,
  input  logic [59:0] gate_g_lane_0__u_lane_high_q,
  input  logic [87:0] gold_g_lane_0__u_lane_rail_q,
  input  logic [87:0] gate_g_lane_0__u_lane_rail_q,
  input  logic [59:0] gold_g_lane_0__u_lane_low,
  input  logic [59:0] gate_g_lane_0__u_lane_low,
  input  logic [59:0] gold_g_lane_0__u_lane_high,
  input  logic [59:0] gate_g_lane_0__u_lane_high,
  output logic        assume_products_congruent,
  output logic        assume_gold_products_zero,
  output logic        assume_gate_products_zero,
  output logic        valid_covers,
  output logic        first_valid,
  output logic        operands_same,
  output logic        operands_zero,
  output logic        products_same,
  output logic        products_zero,
  output logic        rails_same,
  output logic        rails_zero
);

  // Bit i of valid_q, first_q and magnitude_q is pipeline stage i + 1. The mutant's lane
  // takes an operation in every cycle, so each of its stages holds either the same
  // operation as the release 1.5 lane or the zero operands of an idle cycle.
  logic [2:0] gold_valid;
  logic [2:0] extra;

  assign gold_valid = gold_g_lane_0__u_lane_valid_q;
  assign extra = gate_g_lane_0__u_lane_valid_q & ~gold_valid;

  // Stand in for the eight products of each side: the same operands give the same
  // products, and zero samples give zero products, since every product has a sample factor.
  // The solvers did not prove two copies of the multipliers equal within the time limit.
  assign assume_products_congruent =
      !(gate_g_lane_0__u_lane_sample_i_q == gold_g_lane_0__u_lane_sample_i_q &&
        gate_g_lane_0__u_lane_sample_q_q == gold_g_lane_0__u_lane_sample_q_q &&
        gate_g_lane_0__u_lane_cos_q == gold_g_lane_0__u_lane_cos_q &&
        gate_g_lane_0__u_lane_sin_q == gold_g_lane_0__u_lane_sin_q) ||
      (gate_g_lane_0__u_lane_low == gold_g_lane_0__u_lane_low &&
       gate_g_lane_0__u_lane_high == gold_g_lane_0__u_lane_high);
  assign assume_gold_products_zero =
      !(gold_g_lane_0__u_lane_sample_i_q == '0 && gold_g_lane_0__u_lane_sample_q_q == '0) ||
      (gold_g_lane_0__u_lane_low == '0 && gold_g_lane_0__u_lane_high == '0);
  assign assume_gate_products_zero =
      !(gate_g_lane_0__u_lane_sample_i_q == '0 && gate_g_lane_0__u_lane_sample_q_q == '0) ||
      (gate_g_lane_0__u_lane_low == '0 && gate_g_lane_0__u_lane_high == '0);

  // every operation of release 1.5 is in the mutant's pipeline, and no extra one is a first
  assign valid_covers = (gold_valid & ~gate_g_lane_0__u_lane_valid_q) == 3'b000;
  assign first_valid = (extra & gold_g_lane_0__u_lane_first_q) == 3'b000;

  // stage 1: operands
  assign operands_same = !gold_valid[0] ||
                         (gate_g_lane_0__u_lane_sample_i_q == gold_g_lane_0__u_lane_sample_i_q &&
                          gate_g_lane_0__u_lane_sample_q_q == gold_g_lane_0__u_lane_sample_q_q &&
                          gate_g_lane_0__u_lane_cos_q == gold_g_lane_0__u_lane_cos_q &&
                          gate_g_lane_0__u_lane_sin_q == gold_g_lane_0__u_lane_sin_q &&
                          gate_g_lane_0__u_lane_magnitude_q[0] == gold_g_lane_0__u_lane_magnitude_q[0]);
  assign operands_zero = !extra[0] ||
                         (gate_g_lane_0__u_lane_sample_i_q == '0 && gate_g_lane_0__u_lane_sample_q_q == '0 &&
                          gate_g_lane_0__u_lane_cos_q == '0 && gate_g_lane_0__u_lane_sin_q == '0 &&
                          !gate_g_lane_0__u_lane_magnitude_q[0]);

  // stage 2: partial products
  assign products_same = !gold_valid[1] ||
                         (gate_g_lane_0__u_lane_low_q == gold_g_lane_0__u_lane_low_q &&
                          gate_g_lane_0__u_lane_high_q == gold_g_lane_0__u_lane_high_q &&
                          gate_g_lane_0__u_lane_magnitude_q[1] == gold_g_lane_0__u_lane_magnitude_q[1]);
  assign products_zero = !extra[1] ||
                         (gate_g_lane_0__u_lane_low_q == '0 && gate_g_lane_0__u_lane_high_q == '0);

  // stage 3: rails
  assign rails_same = !gold_valid[2] ||
                      (gate_g_lane_0__u_lane_rail_q == gold_g_lane_0__u_lane_rail_q &&
                       gate_g_lane_0__u_lane_magnitude_q[2] == gold_g_lane_0__u_lane_magnitude_q[2]);
  assign rails_zero = !extra[2] || gate_g_lane_0__u_lane_rail_q == '0;

endmodule
