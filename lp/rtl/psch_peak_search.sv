// Peak search

module psch_peak_search
  import psch_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             search_start,
  input  logic [15:0]      fa,
  input  logic             rd_valid,
  input  logic [63:0]      rd_word,
  output logic             rd_en,
  output logic [12:0]      rd_pos,
  output logic             search_done,
  output logic [3:0]       peak_count,
  // Each peak list entry has a gate of its own, so lint counts these ports as several drivers.
  /* verilator lint_off MULTIDRIVEN */
  output logic [7:0][1:0]  peak_h,
  output logic [7:0][12:0] peak_pos,
  output logic [7:0][15:0] peak_e,
  /* verilator lint_on MULTIDRIVEN */
  output logic [30:0]      noise_sum
);

  localparam logic [12:0] LAST_POS = 13'(SLOT - 1);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    DRAIN,
    MULTIPLY,
    SCALE,
    CHECK
  } state_t;

  state_t      state;
  logic        first_pass;
  logic [7:0]  taken;
  logic [3:0]  step;
  logic        start_pass;
  logic        pass_end;
  logic        above;
  logic        take;

  logic [12:0] pos_ahead;
  logic [12:0] pos_now;
  logic [12:0] pos_behind;

  logic [15:0] energy [4];
  logic        upper01;
  logic        upper23;
  logic        pick23;
  logic [15:0] energy01;
  logic [15:0] energy23;
  logic [15:0] cand_e;
  logic [1:0]  cand_h;
  logic [17:0] word_sum;
  logic [7:0]  near;

  logic        s1_valid;
  logic        s1_ok;
  logic        s1_last;
  logic [15:0] s1_e;
  logic [1:0]  s1_h;
  logic [12:0] s1_pos;
  logic [17:0] s1_sum;

  logic [15:0] best_e;
  logic [1:0]  best_h;
  logic [12:0] best_pos;
  logic [18:0] best_scaled;
  logic [47:0] product;
  logic [32:0] product_sum;

  logic        pos_clk;
  logic        s1_clk;
  logic        best_clk;
  logic        noise_clk;
  logic        product_clk;
  logic        scaled_clk;
  logic [7:0]  peak_clk;

  // Pick the strongest hypothesis, lowest h on a tie
  for (genvar h = 0; h < 4; h++) begin : g_hyp
    assign energy[h] = rd_word[16*h +: 16];
  end

  assign upper01 = energy[1] > energy[0];
  assign upper23 = energy[3] > energy[2];
  assign energy01 = upper01 ? energy[1] : energy[0];
  assign energy23 = upper23 ? energy[3] : energy[2];
  assign pick23 = energy23 > energy01;
  assign cand_e = pick23 ? energy23 : energy01;
  assign cand_h = pick23 ? {1'b1, upper23} : {1'b0, upper01};

  // Sum the word for the noise floor
  assign word_sum = ({2'b00, energy[0]} + {2'b00, energy[1]}) + ({2'b00, energy[2]} + {2'b00, energy[3]});

  // Exclude positions next to a peak already taken
  for (genvar j = 0; j < 8; j++) begin : g_peak
    assign near[j] = taken[j] && ((peak_pos[j] == pos_behind) || (peak_pos[j] == pos_now) || (peak_pos[j] == pos_ahead));
  end

  // Compare against the noise threshold
  // E * 20480 * 256 has 20 zero low bits, so only the product's upper bits decide the 47-bit compare.
  assign above = {8'd0, best_scaled} > product[46:20];
  assign take = (state == CHECK) && above;
  assign start_pass = ((state == IDLE) && search_start) || (take && (peak_count != 4'd7));
  assign pass_end = s1_valid && s1_last;
  assign product_sum = {1'b0, product[47:16]} + {2'b00, noise_sum & {31{product[0]}}};

  // Sequence the passes
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      first_pass <= 1'b0;
      taken <= '0;
      step <= '0;
      peak_count <= '0;
      rd_en <= 1'b0;
      rd_pos <= '0;
      search_done <= 1'b0;
    end else begin
      search_done <= 1'b0;
      case (state)
        IDLE: begin
          if (search_start) begin
            first_pass <= 1'b1;
            taken <= '0;
            peak_count <= '0;
          end
        end
        READ: begin
          if (rd_pos == LAST_POS) begin
            rd_en <= 1'b0;
            state <= DRAIN;
          end else begin
            rd_pos <= rd_pos + 13'd1;
          end
        end
        DRAIN: begin
          if (pass_end) begin
            step <= '0;
            state <= first_pass ? MULTIPLY : SCALE;
          end
        end
        MULTIPLY: begin
          step <= step + 4'd1;
          if (step == 4'd15) begin
            state <= SCALE;
          end
        end
        SCALE: begin
          state <= CHECK;
        end
        // Judge the best candidate of the pass
        default: begin
          first_pass <= 1'b0;
          if (take) begin
            taken[peak_count[2:0]] <= 1'b1;
            peak_count <= peak_count + 4'd1;
          end
          if (!start_pass) begin
            search_done <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
      if (start_pass) begin
        rd_en <= 1'b1;
        rd_pos <= '0;
        state <= READ;
      end
    end
  end

  // Count the positions of returning words
  // Every register gate of this module takes the bin clock as its clock, so the bin clock gate stays in front of it.
  psch_clock_gate u_pos_gate (
    .clk         (clk),
    .enable      (rst | start_pass | rd_valid),
    .test_enable (scan_en),
    .gated_clk   (pos_clk)
  );

  always_ff @(posedge pos_clk) begin
    if (rst) begin
      pos_ahead <= 13'd1;
      pos_now <= '0;
      pos_behind <= LAST_POS;
    end else if (start_pass) begin
      pos_ahead <= 13'd1;
      pos_now <= '0;
      pos_behind <= LAST_POS;
    end else begin
      pos_ahead <= (pos_ahead == LAST_POS) ? '0 : pos_ahead + 13'd1;
      pos_now <= pos_ahead;
      pos_behind <= pos_now;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_ok <= 1'b0;
      s1_last <= 1'b0;
    end else begin
      s1_valid <= rd_valid;
      s1_ok <= ~(|near);
      s1_last <= pos_now == LAST_POS;
    end
  end

  // Register the candidate
  psch_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (rd_valid),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_e <= cand_e;
    s1_h <= cand_h;
    s1_pos <= pos_now;
    s1_sum <= word_sum;
  end

  // Keep the best candidate of the pass, lowest position on equal energy
  psch_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (start_pass | (s1_valid && s1_ok && (s1_e > best_e))),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    if (start_pass) begin
      best_e <= '0;
      best_h <= '0;
      best_pos <= '0;
    end else begin
      best_e <= s1_e;
      best_h <= s1_h;
      best_pos <= s1_pos;
    end
  end

  // Sum every bin in the first pass
  psch_clock_gate u_noise_gate (
    .clk         (clk),
    .enable      (((state == IDLE) && search_start) | (s1_valid && first_pass)),
    .test_enable (scan_en),
    .gated_clk   (noise_clk)
  );

  always_ff @(posedge noise_clk) begin
    if ((state == IDLE) && search_start) begin
      noise_sum <= '0;
    end else begin
      noise_sum <= noise_sum + 31'(s1_sum);
    end
  end

  // Multiply the noise sum by FA, one bit of FA a cycle
  psch_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (((state == DRAIN) && pass_end && first_pass) | (state == MULTIPLY)),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    if ((state == DRAIN) && pass_end && first_pass) begin
      product <= {32'd0, fa};
    end else begin
      product <= {product_sum, product[15:1]};
    end
  end

  // Scale the best energy by 5, the rest of 20480 * 256 being a shift
  psch_clock_gate u_scaled_gate (
    .clk         (clk),
    .enable      (state == SCALE),
    .test_enable (scan_en),
    .gated_clk   (scaled_clk)
  );

  always_ff @(posedge scaled_clk) begin
    best_scaled <= {1'b0, best_e, 2'b00} + {3'b000, best_e};
  end

  // Store the peaks in the order found, one gate per list entry
  for (genvar j = 0; j < 8; j++) begin : g_list
    psch_clock_gate u_peak_gate (
      .clk         (clk),
      .enable      (take & (peak_count[2:0] == 3'(j))),
      .test_enable (scan_en),
      .gated_clk   (peak_clk[j])
    );

    always_ff @(posedge peak_clk[j]) begin
      peak_h[j] <= best_h;
      peak_pos[j] <= best_pos;
      peak_e[j] <= best_e;
    end
  end

endmodule
