// ----------------------------------------------------------------------
// stp_engine_slots.sv    Feature slots with per-lane corner accumulators
// ----------------------------------------------------------------------

module stp_engine_slots
  import stp_pkg::INTEGRAL_BITS;
#(
  parameter  int LANES     = 4,
  localparam int LANE_BITS = $clog2(LANES)
) (
  input  logic                   clk_core,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Allocation at unit start
  input  logic                   start_valid,
  input  logic                   start_context,
  input  logic                   start_window,
  input  logic [2:0]             allocate_slot,
  input  logic [3:0]             allocate_count,
  input  logic [2:0]             allocate_shape,
  input  logic [3:0][4:0]        allocate_weight,
  input  logic [22:0]            allocate_threshold_square,
  input  logic                   allocate_threshold_negative,
  input  logic [11:0]            allocate_leaf_left,
  input  logic [11:0]            allocate_leaf_right,
  input  logic                   allocate_stage_last,
  input  logic [15:0]            allocate_stage_threshold,
  input  logic                   allocate_cascade_end,
  output logic [1:0]             slot_free,
  output logic [1:0][1:0]        slot_next,

  // Accumulation of corner terms
  input  logic                   accumulate_valid,
  input  logic [2:0]             accumulate_slot,
  input  logic                   accumulate_negate,
  input  logic [LANES-1:0][INTEGRAL_BITS-1:0] accumulate_term,

  // Coefficient lookup for the response path
  input  logic [2:0]             response_slot,
  output logic [2:0]             response_shape,
  output logic [3:0][4:0]        response_weight,
  output logic                   response_window,

  // Evaluation order
  output logic [1:0]             head_ready,
  output logic [1:0]             head_window,
  output logic [1:0][1:0]        head_slot,
  input  logic                   evaluate_take,
  input  logic                   evaluate_context,

  // Lookups for the evaluator
  input  logic [2:0]             operand_slot,
  input  logic [LANE_BITS-1:0]   operand_lane,
  output logic [INTEGRAL_BITS-1:0] operand_value,
  output logic [22:0]            operand_threshold_square,
  output logic                   operand_threshold_negative,
  input  logic [2:0]             leaf_slot,
  output logic [11:0]            leaf_left,
  output logic [11:0]            leaf_right,
  output logic                   leaf_stage_last,
  input  logic [2:0]             decision_slot,
  output logic [15:0]            decision_stage_threshold,
  output logic                   decision_cascade_end,

  // Release after the last lane is decided
  input  logic                   release_valid,
  input  logic [2:0]             release_slot
);

  localparam int SLOTS = 8;

  // ----------------------------------------------------------------------
  // Slot ring pointers
  // ----------------------------------------------------------------------

  // Each context owns four slots, used in ring order. A slot is allocated
  // when its unit starts and released when the evaluator has decided its
  // last lane, so the evaluator always finds a context's units in order.
  logic [SLOTS-1:0]        used_q;
  logic [1:0][1:0]         allocate_pointer_q;
  logic [1:0][1:0]         evaluate_pointer_q;

  for (genvar c = 0; c < 2; c++) begin : g_pointer
    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        allocate_pointer_q[c] <= '0;
        evaluate_pointer_q[c] <= '0;
      end else begin
        if (start_valid && start_context == 1'(c)) begin
          allocate_pointer_q[c] <= allocate_pointer_q[c] + 2'd1;
        end
        if (evaluate_take && evaluate_context == 1'(c)) begin
          evaluate_pointer_q[c] <= evaluate_pointer_q[c] + 2'd1;
        end
      end
    end

    assign slot_next[c] = allocate_pointer_q[c];
    assign slot_free[c] = ~used_q[{1'(c), allocate_pointer_q[c]}];
    assign head_slot[c] = evaluate_pointer_q[c];
  end

  // ----------------------------------------------------------------------
  // Slot storage
  // ----------------------------------------------------------------------

  typedef struct packed {
    logic [2:0]      shape;
    logic            window;
    logic [3:0][4:0] weight;
    logic [22:0]     threshold_square;
    logic            threshold_negative;
    logic [11:0]     leaf_left;
    logic [11:0]     leaf_right;
    logic            stage_last;
    logic [15:0]     stage_threshold;
    logic            cascade_end;
  } slot_parameters_t;

  slot_parameters_t                               allocate_parameters;
  slot_parameters_t [SLOTS-1:0]                   parameters;
  logic [SLOTS-1:0][3:0]                          remaining;
  logic [SLOTS-1:0][LANES-1:0][INTEGRAL_BITS-1:0] sum;

  assign allocate_parameters.shape              = allocate_shape;
  assign allocate_parameters.window             = start_window;
  assign allocate_parameters.weight             = allocate_weight;
  assign allocate_parameters.threshold_square   = allocate_threshold_square;
  assign allocate_parameters.threshold_negative = allocate_threshold_negative;
  assign allocate_parameters.leaf_left          = allocate_leaf_left;
  assign allocate_parameters.leaf_right         = allocate_leaf_right;
  assign allocate_parameters.stage_last         = allocate_stage_last;
  assign allocate_parameters.stage_threshold    = allocate_stage_threshold;
  assign allocate_parameters.cascade_end       = allocate_cascade_end;

  // Shared accumulator: the one response of a cycle updates one slot
  logic [LANES-1:0][INTEGRAL_BITS-1:0]            sum_before;
  logic [LANES-1:0][INTEGRAL_BITS-1:0]            sum_next;
  logic [3:0]                                     remaining_next;

  assign sum_before = sum[accumulate_slot];

  for (genvar k = 0; k < LANES; k++) begin : g_sum
    assign sum_next[k] = accumulate_negate ? sum_before[k] - accumulate_term[k] : sum_before[k] + accumulate_term[k];
  end

  assign remaining_next = remaining[accumulate_slot] - 4'd1;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                                allocate_here;
    logic                                accumulate_here;
    logic                                parameter_clk;
    logic                                sum_clk;
    slot_parameters_t                    parameters_q;
    logic [3:0]                          remaining_q;
    logic [LANES-1:0][INTEGRAL_BITS-1:0] sum_q;

    assign allocate_here   = start_valid & (allocate_slot == 3'(s));
    assign accumulate_here = accumulate_valid & (accumulate_slot == 3'(s));

    // Parameters
    stp_clock_gate u_parameter_gate (
      .clk         (clk_core),
      .enable      (allocate_here | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (parameter_clk)
    );

    always_ff @(posedge parameter_clk) begin
      parameters_q <= allocate_parameters;
    end

    // Accumulators and outstanding corner count
    stp_clock_gate u_sum_gate (
      .clk         (clk_core),
      .enable      (allocate_here | accumulate_here | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      if (allocate_here) begin
        sum_q       <= '0;
        remaining_q <= allocate_count;
      end else begin
        sum_q       <= sum_next;
        remaining_q <= remaining_next;
      end
    end

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        used_q[s] <= 1'b0;
      end else if (allocate_here) begin
        used_q[s] <= 1'b1;
      end else if (release_valid && release_slot == 3'(s)) begin
        used_q[s] <= 1'b0;
      end
    end

    assign parameters[s] = parameters_q;
    assign remaining[s]  = remaining_q;
    assign sum[s]        = sum_q;
  end

  // ----------------------------------------------------------------------
  // Lookups
  // ----------------------------------------------------------------------

  logic [LANES-1:0][INTEGRAL_BITS-1:0] operand_sum;

  for (genvar c = 0; c < 2; c++) begin : g_head
    logic [2:0] slot;

    assign slot          = {1'(c), evaluate_pointer_q[c]};
    assign head_ready[c]  = used_q[slot] & (remaining[slot] == 4'd0);
    assign head_window[c] = parameters[slot].window;
  end

  assign response_shape             = parameters[response_slot].shape;
  assign response_weight            = parameters[response_slot].weight;
  assign response_window            = parameters[response_slot].window;

  assign operand_sum                = sum[operand_slot];
  assign operand_value              = operand_sum[operand_lane];
  assign operand_threshold_square   = parameters[operand_slot].threshold_square;
  assign operand_threshold_negative = parameters[operand_slot].threshold_negative;

  assign leaf_left                  = parameters[leaf_slot].leaf_left;
  assign leaf_right                 = parameters[leaf_slot].leaf_right;
  assign leaf_stage_last            = parameters[leaf_slot].stage_last;

  assign decision_stage_threshold   = parameters[decision_slot].stage_threshold;
  assign decision_cascade_end      = parameters[decision_slot].cascade_end;

endmodule
