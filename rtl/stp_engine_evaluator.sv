// ----------------------------------------------------------------------
// stp_engine_evaluator.sv    Lane-serial variance, feature test and stages
// ----------------------------------------------------------------------

module stp_engine_evaluator
  import stp_pkg::INTEGRAL_BITS, stp_pkg::SQUARED_BITS, stp_pkg::WINDOW_SIZE;
#(
  parameter  int LANES     = 4,
  localparam int LANE_BITS = $clog2(LANES)
) (
  input  logic                   clk_core,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Group start
  input  logic [1:0]             group_start,
  input  logic [LANES-1:0]       group_mask,

  // Squared sums of window reads
  input  logic                   square_valid,
  input  logic                   square_context,
  input  logic                   square_negate,
  input  logic [LANES-1:0][SQUARED_BITS-1:0] square_value,

  // Slot heads
  input  logic [1:0]             head_ready,
  input  logic [1:0]             head_window,
  input  logic [1:0][1:0]        head_slot,
  output logic                   evaluate_take,
  output logic                   evaluate_context,

  // Slot lookups
  output logic [2:0]             operand_slot,
  output logic [LANE_BITS-1:0]   operand_lane,
  input  logic [INTEGRAL_BITS-1:0] operand_value,
  input  logic [22:0]            operand_threshold_square,
  input  logic                   operand_threshold_negative,
  output logic [2:0]             leaf_slot,
  input  logic [11:0]            leaf_left,
  input  logic [11:0]            leaf_right,
  input  logic                   leaf_stage_last,
  output logic [2:0]             decision_slot,
  input  logic [15:0]            decision_stage_threshold,
  input  logic                   decision_cascade_end,
  output logic                   release_valid,
  output logic [2:0]             release_slot,

  // Decisions
  output logic                   feature_step,
  output logic                   decision_valid,
  output logic                   decision_context,
  output logic                   decision_end,
  output logic [LANES-1:0]       decision_hits
);

  localparam int VARIANCE_BITS   = 35;
  localparam int SQUARE_BITS     = 2 * INTEGRAL_BITS;
  localparam int SCALED_BITS     = VARIANCE_BITS + 23;
  localparam int DIFFERENCE_BITS = SCALED_BITS + 2;

  // ----------------------------------------------------------------------
  // Item selection
  // ----------------------------------------------------------------------

  // An item is the window unit (variance) or one feature (test) of a
  // context, taken in slot order and walked lane by lane. Features wait
  // until the variance of their group is written.
  logic [1:0]             variance_ready_q;
  logic [1:0]             ready;
  logic                   busy_q;
  logic                   context_q;
  logic [1:0]             slot_q;
  logic                   window_q;
  logic [LANE_BITS-1:0]   lane_q;
  logic                   lane_last;

  for (genvar c = 0; c < 2; c++) begin : g_ready
    assign ready[c] = head_ready[c] & (head_window[c] | variance_ready_q[c]);
  end

  assign lane_last        = (lane_q == LANE_BITS'(LANES - 1));
  assign evaluate_take    = (~busy_q | lane_last) & (|ready);
  assign evaluate_context = ready[1] & (~ready[0] | ~context_q);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      busy_q          <= 1'b0;
      context_q       <= 1'b0;
      slot_q          <= '0;
      window_q        <= 1'b0;
      lane_q          <= '0;
    end else begin
      if (evaluate_take) begin
        busy_q          <= 1'b1;
        context_q       <= evaluate_context;
        slot_q          <= head_slot[evaluate_context];
        window_q        <= head_window[evaluate_context];
        lane_q          <= '0;
      end else if (lane_last) begin
        busy_q <= 1'b0;
      end else if (busy_q) begin
        lane_q <= lane_q + 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // E0: operands
  // ----------------------------------------------------------------------

  // A variance item computes 576 * Q - S * S and a test item compares
  // |f| * |f| * 2^16 with t * t * V, on the same two multipliers.
  logic [1:0][LANES-1:0][VARIANCE_BITS-1:0] variance_register;
  logic [LANES-1:0][VARIANCE_BITS-1:0] context_variance;
  logic [VARIANCE_BITS-1:0]   variance;
  logic                       negative;
  logic [INTEGRAL_BITS-1:0]   magnitude;
  logic [VARIANCE_BITS-1:0]   multiplicand;
  logic [22:0]                multiplier;

  assign operand_slot = {context_q, slot_q};
  assign operand_lane = lane_q;
  assign context_variance = variance_register[context_q];
  assign variance         = context_variance[lane_q];

  // A negative f enters the squarer as its ones' complement c = |f| - 1,
  // and E2 adds the missing 2c + 1, so that no carry chain sits behind the
  // 32-way operand select.
  assign negative = ~window_q & operand_value[INTEGRAL_BITS-1];
  assign magnitude = operand_value ^ {INTEGRAL_BITS{negative}};

  always_comb begin
    if (window_q) begin
      multiplicand = VARIANCE_BITS'(variance[SQUARED_BITS-1:0]);
      multiplier   = 23'(WINDOW_SIZE * WINDOW_SIZE);
    end else begin
      multiplicand = variance;
      multiplier   = operand_threshold_square;
    end
  end

  // ----------------------------------------------------------------------
  // E1: operand register
  // ----------------------------------------------------------------------

  logic                       e1_valid_q;
  logic                       e1_context_q;
  logic [1:0]                 e1_slot_q;
  logic [LANE_BITS-1:0]       e1_lane_q;
  logic                       e1_last_q;
  logic                       e1_window_q;
  logic                       e1_negative_q;
  logic                       e1_threshold_negative_q;
  logic [INTEGRAL_BITS-1:0]   e1_magnitude_q;
  logic [VARIANCE_BITS-1:0]   e1_multiplicand_q;
  logic [22:0]                e1_multiplier_q;
  logic                       operand_clk;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      e1_valid_q <= 1'b0;
    end else begin
      e1_valid_q <= busy_q;
    end
  end

  stp_clock_gate u_operand_gate (
    .clk         (clk_core),
    .enable      (busy_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    e1_context_q            <= context_q;
    e1_slot_q               <= slot_q;
    e1_lane_q               <= lane_q;
    e1_last_q               <= lane_last;
    e1_window_q             <= window_q;
    e1_negative_q           <= negative;
    e1_threshold_negative_q <= operand_threshold_negative;
    e1_magnitude_q          <= magnitude;
    e1_multiplicand_q       <= multiplicand;
    e1_multiplier_q         <= multiplier;
  end

  // ----------------------------------------------------------------------
  // E2, E3: multipliers
  // ----------------------------------------------------------------------

  logic [SQUARE_BITS-1:0]     square;
  // The square leaves the multiplier resolved, so its carry vector is zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SQUARE_BITS-1:0]     square_carry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SCALED_BITS-1:0]     scaled_sum;
  logic [SCALED_BITS-1:0]     scaled_carry;

  stp_engine_product #(
    .MULTIPLICAND_BITS (INTEGRAL_BITS),
    .MULTIPLIER_BITS   (INTEGRAL_BITS),
    .CHUNK_BITS        (6),
    .ADDEND_BITS       (INTEGRAL_BITS + 1),
    .CARRY_SAVE        (1'b0)
  ) u_square (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .valid         (e1_valid_q),
    .multiplicand  (e1_magnitude_q),
    .multiplier    (e1_magnitude_q),
    .addend        (e1_negative_q ? {e1_magnitude_q, 1'b1} : '0),
    .product       (square),
    .product_carry (square_carry)
  );

  stp_engine_product #(
    .MULTIPLICAND_BITS (VARIANCE_BITS),
    .MULTIPLIER_BITS   (23),
    .CHUNK_BITS        (6),
    .ADDEND_BITS       (1),
    .CARRY_SAVE        (1'b1)
  ) u_scaled (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .valid         (e1_valid_q),
    .multiplicand  (e1_multiplicand_q),
    .multiplier    (e1_multiplier_q),
    .addend        ('0),
    .product       (scaled_sum),
    .product_carry (scaled_carry)
  );

  logic                       e2_valid_q;
  logic                       e2_context_q;
  logic [1:0]                 e2_slot_q;
  logic [LANE_BITS-1:0]       e2_lane_q;
  logic                       e2_last_q;
  logic                       e2_window_q;
  logic                       e2_negative_q;
  logic                       e2_threshold_negative_q;
  logic                       e3_valid_q;
  logic                       e3_context_q;
  logic [1:0]                 e3_slot_q;
  logic [LANE_BITS-1:0]       e3_lane_q;
  logic                       e3_last_q;
  logic                       e3_window_q;
  logic                       e3_negative_q;
  logic                       e3_threshold_negative_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      e2_valid_q <= 1'b0;
      e3_valid_q <= 1'b0;
    end else begin
      e2_valid_q <= e1_valid_q;
      e3_valid_q <= e2_valid_q;
    end
  end

  always_ff @(posedge clk_core) begin
    e2_context_q            <= e1_context_q;
    e2_slot_q               <= e1_slot_q;
    e2_lane_q               <= e1_lane_q;
    e2_last_q               <= e1_last_q;
    e2_window_q             <= e1_window_q;
    e2_negative_q           <= e1_negative_q;
    e2_threshold_negative_q <= e1_threshold_negative_q;
    e3_context_q            <= e2_context_q;
    e3_slot_q               <= e2_slot_q;
    e3_lane_q               <= e2_lane_q;
    e3_last_q               <= e2_last_q;
    e3_window_q             <= e2_window_q;
    e3_negative_q           <= e2_negative_q;
    e3_threshold_negative_q <= e2_threshold_negative_q;
  end

  // ----------------------------------------------------------------------
  // E4: variance write or feature test
  // ----------------------------------------------------------------------

  logic [DIFFERENCE_BITS-1:0] compared;
  logic [DIFFERENCE_BITS-1:0] scaled_sum_wide;
  logic [DIFFERENCE_BITS-1:0] scaled_carry_wide;
  logic                       swap;
  logic [DIFFERENCE_BITS-1:0] term_first;
  logic [DIFFERENCE_BITS-1:0] term_second;
  logic [DIFFERENCE_BITS-1:0] term_third;
  logic [DIFFERENCE_BITS-1:0] save_sum;
  logic [DIFFERENCE_BITS-2:0] save_carry;
  logic [DIFFERENCE_BITS-1:0] difference;
  logic                       below;
  logic                       left;
  logic                       variance_write;

  // For a test, compared = |f|^2 * 2^16 and scaled = t^2 * V, the latter
  // still as two vectors. f >= 0, t >= 0 goes left when compared < scaled
  // and f < 0, t < 0 when compared > scaled, so the subtraction is turned
  // to give that answer in its sign: compared - scaled for the first case,
  // scaled - compared for the second and for V. f < 0, t >= 0 always goes
  // left and f >= 0, t < 0 never.
  assign compared          = e3_window_q ? DIFFERENCE_BITS'(square) : DIFFERENCE_BITS'({square, 16'd0});
  assign scaled_sum_wide   = DIFFERENCE_BITS'(scaled_sum);
  assign scaled_carry_wide = DIFFERENCE_BITS'(scaled_carry);
  assign swap              = ~e3_window_q & ~e3_negative_q;
  assign term_first        = swap ? compared : scaled_sum_wide;
  assign term_second       = swap ? ~scaled_sum_wide : scaled_carry_wide;
  assign term_third        = swap ? ~scaled_carry_wide : ~compared;
  assign save_sum          = term_first ^ term_second ^ term_third;
  assign save_carry        = (DIFFERENCE_BITS - 1)'((term_first & term_second) | (term_first & term_third) | (term_second & term_third));

  // The free low bit of the shifted carry and the carry-in add the one or
  // two that complete the negations.
  assign difference        = save_sum + {save_carry, 1'b1} + DIFFERENCE_BITS'(swap);
  assign below             = difference[DIFFERENCE_BITS-1];
  assign left              = e3_negative_q ? (~e3_threshold_negative_q | below) : (~e3_threshold_negative_q & below);
  assign variance_write    = e3_valid_q & e3_window_q;

  // The leaves are looked up beside the comparison, and only the chosen
  // one is registered
  logic                       e4_valid_q;
  logic                       e4_context_q;
  logic [1:0]                 e4_slot_q;
  logic [LANE_BITS-1:0]       e4_lane_q;
  logic                       e4_last_q;
  logic                       e4_window_q;
  logic [11:0]                e4_leaf_q;
  logic                       e4_stage_last_q;

  assign leaf_slot = {e3_context_q, e3_slot_q};

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      e4_valid_q <= 1'b0;
    end else begin
      e4_valid_q <= e3_valid_q;
    end
  end

  always_ff @(posedge clk_core) begin
    e4_context_q    <= e3_context_q;
    e4_slot_q       <= e3_slot_q;
    e4_lane_q       <= e3_lane_q;
    e4_last_q       <= e3_last_q;
    e4_window_q     <= e3_window_q;
    e4_leaf_q       <= left ? leaf_left : leaf_right;
    e4_stage_last_q <= leaf_stage_last;
  end

  for (genvar c = 0; c < 2; c++) begin : g_variance_ready
    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        variance_ready_q[c] <= 1'b0;
      end else if (group_start[c]) begin
        variance_ready_q[c] <= 1'b0;
      end else if (variance_write && e3_last_q && e3_context_q == 1'(c)) begin
        variance_ready_q[c] <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Variance registers: squared sum first, then V
  // ----------------------------------------------------------------------

  logic [LANES-1:0][VARIANCE_BITS-1:0] square_context_variance;
  logic [LANES-1:0][SQUARED_BITS-1:0]  square_sum;

  assign square_context_variance = variance_register[square_context];

  for (genvar k = 0; k < LANES; k++) begin : g_square_sum
    logic [SQUARED_BITS-1:0] square_before;

    assign square_before = square_context_variance[k][SQUARED_BITS-1:0];
    assign square_sum[k] = square_negate ? square_before - square_value[k] : square_before + square_value[k];
  end

  for (genvar c = 0; c < 2; c++) begin : g_variance_context
    for (genvar k = 0; k < LANES; k++) begin : g_variance_lane
      logic                     accumulate_here;
      logic                     write_here;
      logic                     variance_clk;
      logic [VARIANCE_BITS-1:0] lane_variance_q;

      assign accumulate_here = square_valid & (square_context == 1'(c));
      assign write_here      = variance_write & (e3_context_q == 1'(c)) & (e3_lane_q == LANE_BITS'(k));

      stp_clock_gate u_variance_gate (
        .clk         (clk_core),
        .enable      (group_start[c] | accumulate_here | write_here | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (variance_clk)
      );

      always_ff @(posedge variance_clk) begin
        if (!rst_n || group_start[c]) begin
          lane_variance_q <= '0;
        end else if (write_here) begin
          lane_variance_q <= difference[VARIANCE_BITS-1:0];
        end else begin
          lane_variance_q <= VARIANCE_BITS'(square_sum[k]);
        end
      end

      assign variance_register[c][k] = lane_variance_q;
    end
  end

  // ----------------------------------------------------------------------
  // E5: leaf and stage sum
  // ----------------------------------------------------------------------

  logic [1:0][LANES-1:0][15:0] stage_sum;
  logic [LANES-1:0][15:0]      context_stage_sum;
  logic [15:0]                 sum;
  logic                        sum_write;

  assign context_stage_sum = stage_sum[e4_context_q];
  assign sum               = context_stage_sum[e4_lane_q] + {{4{e4_leaf_q[11]}}, e4_leaf_q};
  assign sum_write         = e4_valid_q & ~e4_window_q;

  for (genvar c = 0; c < 2; c++) begin : g_stage_context
    for (genvar k = 0; k < LANES; k++) begin : g_stage_lane
      logic        write_here;
      logic        stage_clk;
      logic [15:0] lane_sum_q;

      assign write_here = sum_write & (e4_context_q == 1'(c)) & (e4_lane_q == LANE_BITS'(k));

      stp_clock_gate u_stage_gate (
        .clk         (clk_core),
        .enable      (group_start[c] | write_here | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
      );

      // A stage starts again from zero after its last feature
      always_ff @(posedge stage_clk) begin
        if (!rst_n || group_start[c] || e4_stage_last_q) begin
          lane_sum_q <= '0;
        end else begin
          lane_sum_q <= sum;
        end
      end

      assign stage_sum[c][k] = lane_sum_q;
    end
  end

  // The stage threshold and flags are looked up here, so that the
  // decision starts from flops
  logic                       e5_valid_q;
  logic                       e5_context_q;
  logic [1:0]                 e5_slot_q;
  logic [LANE_BITS-1:0]       e5_lane_q;
  logic                       e5_last_q;
  logic                       e5_window_q;
  logic [15:0]                e5_sum_q;
  logic [15:0]                e5_stage_threshold_q;
  logic                       e5_stage_last_q;
  logic                       e5_cascade_end_q;

  assign decision_slot = {e4_context_q, e4_slot_q};

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      e5_valid_q <= 1'b0;
    end else begin
      e5_valid_q <= e4_valid_q;
    end
  end

  always_ff @(posedge clk_core) begin
    e5_context_q         <= e4_context_q;
    e5_slot_q            <= e4_slot_q;
    e5_lane_q            <= e4_lane_q;
    e5_last_q            <= e4_last_q;
    e5_window_q          <= e4_window_q;
    e5_sum_q             <= sum;
    e5_stage_threshold_q <= decision_stage_threshold;
    e5_stage_last_q      <= e4_stage_last_q;
    e5_cascade_end_q     <= decision_cascade_end;
  end

  // ----------------------------------------------------------------------
  // E6: stage decision
  // ----------------------------------------------------------------------

  logic [1:0][LANES-1:0]      alive_q;
  logic                       test;
  logic                       pass;
  logic [LANES-1:0]           alive_after;

  assign test = e5_valid_q & ~e5_window_q;
  assign pass = ~e5_stage_last_q | ($signed(e5_sum_q) >= $signed(e5_stage_threshold_q));

  always_comb begin
    alive_after            = alive_q[e5_context_q];
    alive_after[e5_lane_q] = alive_after[e5_lane_q] & pass;
  end

  for (genvar c = 0; c < 2; c++) begin : g_alive
    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        alive_q[c] <= '0;
      end else if (group_start[c]) begin
        alive_q[c] <= group_mask;
      end else if (test && e5_context_q == 1'(c)) begin
        alive_q[c] <= alive_after;
      end
    end
  end

  assign feature_step     = test & e5_last_q;
  assign decision_valid   = test & e5_last_q & (e5_stage_last_q | e5_cascade_end_q);
  assign decision_context = e5_context_q;
  assign decision_end     = e5_cascade_end_q | ~(|alive_after);
  assign decision_hits    = alive_after;
  assign release_valid    = e5_valid_q & e5_last_q;
  assign release_slot     = {e5_context_q, e5_slot_q};

endmodule
