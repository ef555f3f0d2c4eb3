// ----------------------------------------------------------------------
// stp_engine.sv    Cascade engine partition
// ----------------------------------------------------------------------

module stp_engine
  import stp_pkg::ENTRY_BITS, stp_pkg::BANK_TAG_BITS, stp_pkg::FEATURE_BITS, stp_pkg::INTEGRAL_BITS, stp_pkg::SQUARED_BITS;
#(
  parameter  int LANES     = 4,
  localparam int LANE_BITS = $clog2(LANES)
) (
  input  logic                        clk_core,
  input  logic                        rst_n,

  // Scan
  input  logic                        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                  scan_out,

  // Dispatcher
  input  logic                        grp_valid,
  output logic                        grp_ready,
  input  logic                        grp_half,
  input  logic [3:0]                  grp_row,
  input  logic [3:0]                  grp_col,
  input  logic [LANES-1:0]            grp_mask,

  output logic                        done_valid,
  output logic                        done_half,
  output logic [3:0]                  done_row,
  output logic [3:0]                  done_col,
  output logic [LANES-1:0]            hit_mask,

  // Bank array
  output logic                        bank_req_valid,
  output logic                        bank_req_half,
  output logic [5:0]                  bank_req_x,
  output logic [5:0]                  bank_req_y,
  output logic [BANK_TAG_BITS-1:0]    bank_req_tag,
  input  logic                        bank_credit,
  input  logic                        bank_rsp_valid,
  input  logic [BANK_TAG_BITS-1:0]    bank_rsp_tag,
  input  logic [LANES*ENTRY_BITS-1:0] bank_rsp_data,

  // Classifier load
  input  logic                        feat_wr_valid,
  input  logic [8:0]                  feat_wr_addr,
  input  logic [FEATURE_BITS-1:0]     feat_wr_data,

  // Performance
  output logic                        perf_feature_step
);

  // The scan chains are stitched in the flow
  assign scan_out = 4'd0;

  // ----------------------------------------------------------------------
  // Interconnect
  // ----------------------------------------------------------------------

  // Contexts
  logic [1:0]                        group_start;
  logic [1:0]                        context_active;
  logic [1:0]                        window_pending;
  logic [1:0]                        blocked;
  logic [1:0]                        group_half;
  logic [1:0][3:0]                   group_row;
  logic [1:0][3:0]                   group_col;
  logic [1:0]                        fetch_pending;

  // Next features
  logic [1:0]                        take;
  logic [1:0]                        next_valid;
  logic [1:0][2:0]                   next_shape;
  logic [1:0][3:0][4:0]              next_corner_x;
  logic [1:0][3:0][4:0]              next_corner_y;
  logic [1:0][3:0][4:0]              next_weight;
  logic [1:0][22:0]                  next_threshold_square;
  logic [1:0]                        next_threshold_negative;
  logic [1:0][11:0]                  next_leaf_left;
  logic [1:0][11:0]                  next_leaf_right;
  logic [1:0]                        next_stage_last;
  logic [1:0][15:0]                  next_stage_threshold;
  logic [1:0]                        next_cascade_end;

  // Unit start and slot allocation
  logic                              start_valid;
  logic                              start_context;
  logic                              start_window;
  logic                              start_decision;
  logic [1:0]                        slot_free;
  logic [1:0][1:0]                   slot_next;
  logic [2:0]                        allocate_slot;
  logic [3:0]                        allocate_count;
  logic [2:0]                        allocate_shape;
  logic [3:0][4:0]                   allocate_weight;
  logic [22:0]                       allocate_threshold_square;
  logic                              allocate_threshold_negative;
  logic [11:0]                       allocate_leaf_left;
  logic [11:0]                       allocate_leaf_right;
  logic                              allocate_stage_last;
  logic [15:0]                       allocate_stage_threshold;
  logic                              allocate_cascade_end;

  // Responses
  logic [2:0]                        response_slot;
  logic [2:0]                        response_shape;
  logic [3:0][4:0]                   response_weight;
  logic                              response_window;
  logic                              square_valid;
  logic                              square_context;
  logic                              square_negate;
  logic [LANES-1:0][SQUARED_BITS-1:0]  square_value;
  logic                              accumulate_valid;
  logic [2:0]                        accumulate_slot;
  logic                              accumulate_negate;
  logic [LANES-1:0][INTEGRAL_BITS-1:0] accumulate_term;

  // Evaluation
  logic [1:0]                        head_ready;
  logic [1:0]                        head_window;
  logic [1:0][1:0]                   head_slot;
  logic                              evaluate_take;
  logic                              evaluate_context;
  logic [2:0]                        operand_slot;
  logic [LANE_BITS-1:0]              operand_lane;
  logic [INTEGRAL_BITS-1:0]          operand_value;
  logic [22:0]                       operand_threshold_square;
  logic                              operand_threshold_negative;
  logic [2:0]                        leaf_slot;
  logic [11:0]                       leaf_left;
  logic [11:0]                       leaf_right;
  logic                              leaf_stage_last;
  logic [2:0]                        decision_slot;
  logic [15:0]                       decision_stage_threshold;
  logic                              decision_cascade_end;
  logic                              release_valid;
  logic [2:0]                        release_slot;
  logic                              feature_step;
  logic                              decision_valid;
  logic                              decision_context;
  logic                              decision_end;
  logic [LANES-1:0]                  decision_hits;

  // ----------------------------------------------------------------------
  // Group contexts
  // ----------------------------------------------------------------------

  stp_engine_control #(
    .LANES (LANES)
  ) u_control (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .grp_valid         (grp_valid),
    .grp_ready         (grp_ready),
    .grp_half          (grp_half),
    .grp_row           (grp_row),
    .grp_col           (grp_col),
    .done_valid        (done_valid),
    .done_half         (done_half),
    .done_row          (done_row),
    .done_col          (done_col),
    .hit_mask          (hit_mask),
    .perf_feature_step (perf_feature_step),
    .fetch_pending     (fetch_pending),
    .group_start       (group_start),
    .context_active    (context_active),
    .window_pending    (window_pending),
    .blocked           (blocked),
    .group_half        (group_half),
    .group_row         (group_row),
    .group_col         (group_col),
    .start_valid       (start_valid),
    .start_context     (start_context),
    .start_decision    (start_decision),
    .feature_step      (feature_step),
    .decision_valid    (decision_valid),
    .decision_context  (decision_context),
    .decision_end      (decision_end),
    .decision_hits     (decision_hits)
  );

  // ----------------------------------------------------------------------
  // Feature store
  // ----------------------------------------------------------------------

  stp_engine_feature_store u_feature_store (
    .clk_core                (clk_core),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .feat_wr_valid           (feat_wr_valid),
    .feat_wr_addr            (feat_wr_addr),
    .feat_wr_data            (feat_wr_data),
    .context_active          (context_active),
    .group_start             (group_start),
    .take                    (take),
    .fetch_pending           (fetch_pending),
    .next_valid              (next_valid),
    .next_shape              (next_shape),
    .next_corner_x           (next_corner_x),
    .next_corner_y           (next_corner_y),
    .next_weight             (next_weight),
    .next_threshold_square   (next_threshold_square),
    .next_threshold_negative (next_threshold_negative),
    .next_leaf_left          (next_leaf_left),
    .next_leaf_right         (next_leaf_right),
    .next_stage_last         (next_stage_last),
    .next_stage_threshold    (next_stage_threshold),
    .next_cascade_end       (next_cascade_end)
  );

  // ----------------------------------------------------------------------
  // Corner read issue
  // ----------------------------------------------------------------------

  stp_engine_issue u_issue (
    .clk_core                    (clk_core),
    .rst_n                       (rst_n),
    .scan_en                     (scan_en),
    .context_active              (context_active),
    .window_pending              (window_pending),
    .blocked                     (blocked),
    .group_half                  (group_half),
    .group_row                   (group_row),
    .group_col                   (group_col),
    .next_valid                  (next_valid),
    .next_shape                  (next_shape),
    .next_corner_x               (next_corner_x),
    .next_corner_y               (next_corner_y),
    .next_weight                 (next_weight),
    .next_threshold_square       (next_threshold_square),
    .next_threshold_negative     (next_threshold_negative),
    .next_leaf_left              (next_leaf_left),
    .next_leaf_right             (next_leaf_right),
    .next_stage_last             (next_stage_last),
    .next_stage_threshold        (next_stage_threshold),
    .next_cascade_end           (next_cascade_end),
    .slot_free                   (slot_free),
    .slot_next                   (slot_next),
    .start_valid                 (start_valid),
    .start_context               (start_context),
    .start_window                (start_window),
    .start_decision              (start_decision),
    .take                        (take),
    .allocate_slot               (allocate_slot),
    .allocate_count              (allocate_count),
    .allocate_shape              (allocate_shape),
    .allocate_weight             (allocate_weight),
    .allocate_threshold_square   (allocate_threshold_square),
    .allocate_threshold_negative (allocate_threshold_negative),
    .allocate_leaf_left          (allocate_leaf_left),
    .allocate_leaf_right         (allocate_leaf_right),
    .allocate_stage_last         (allocate_stage_last),
    .allocate_stage_threshold    (allocate_stage_threshold),
    .allocate_cascade_end       (allocate_cascade_end),
    .bank_credit                 (bank_credit),
    .bank_req_valid              (bank_req_valid),
    .bank_req_half               (bank_req_half),
    .bank_req_x                  (bank_req_x),
    .bank_req_y                  (bank_req_y),
    .bank_req_tag                (bank_req_tag)
  );

  // ----------------------------------------------------------------------
  // Feature slots
  // ----------------------------------------------------------------------

  stp_engine_slots #(
    .LANES (LANES)
  ) u_slots (
    .clk_core                    (clk_core),
    .rst_n                       (rst_n),
    .scan_en                     (scan_en),
    .start_valid                 (start_valid),
    .start_context               (start_context),
    .start_window                (start_window),
    .allocate_slot               (allocate_slot),
    .allocate_count              (allocate_count),
    .allocate_shape              (allocate_shape),
    .allocate_weight             (allocate_weight),
    .allocate_threshold_square   (allocate_threshold_square),
    .allocate_threshold_negative (allocate_threshold_negative),
    .allocate_leaf_left          (allocate_leaf_left),
    .allocate_leaf_right         (allocate_leaf_right),
    .allocate_stage_last         (allocate_stage_last),
    .allocate_stage_threshold    (allocate_stage_threshold),
    .allocate_cascade_end       (allocate_cascade_end),
    .slot_free                   (slot_free),
    .slot_next                   (slot_next),
    .accumulate_valid            (accumulate_valid),
    .accumulate_slot             (accumulate_slot),
    .accumulate_negate           (accumulate_negate),
    .accumulate_term             (accumulate_term),
    .response_slot               (response_slot),
    .response_shape              (response_shape),
    .response_weight             (response_weight),
    .response_window             (response_window),
    .head_ready                  (head_ready),
    .head_window                 (head_window),
    .head_slot                   (head_slot),
    .evaluate_take               (evaluate_take),
    .evaluate_context            (evaluate_context),
    .operand_slot                (operand_slot),
    .operand_lane                (operand_lane),
    .operand_value               (operand_value),
    .operand_threshold_square    (operand_threshold_square),
    .operand_threshold_negative  (operand_threshold_negative),
    .leaf_slot                   (leaf_slot),
    .leaf_left                   (leaf_left),
    .leaf_right                  (leaf_right),
    .leaf_stage_last             (leaf_stage_last),
    .decision_slot               (decision_slot),
    .decision_stage_threshold    (decision_stage_threshold),
    .decision_cascade_end       (decision_cascade_end),
    .release_valid               (release_valid),
    .release_slot                (release_slot)
  );

  // ----------------------------------------------------------------------
  // Bank responses
  // ----------------------------------------------------------------------

  stp_engine_response #(
    .LANES (LANES)
  ) u_response (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .bank_rsp_valid    (bank_rsp_valid),
    .bank_rsp_tag      (bank_rsp_tag),
    .bank_rsp_data     (bank_rsp_data),
    .response_slot     (response_slot),
    .response_shape    (response_shape),
    .response_weight   (response_weight),
    .response_window   (response_window),
    .square_valid      (square_valid),
    .square_context    (square_context),
    .square_negate     (square_negate),
    .square_value      (square_value),
    .accumulate_valid  (accumulate_valid),
    .accumulate_slot   (accumulate_slot),
    .accumulate_negate (accumulate_negate),
    .accumulate_term   (accumulate_term)
  );

  // ----------------------------------------------------------------------
  // Evaluator
  // ----------------------------------------------------------------------

  stp_engine_evaluator #(
    .LANES (LANES)
  ) u_evaluator (
    .clk_core                   (clk_core),
    .rst_n                      (rst_n),
    .scan_en                    (scan_en),
    .group_start                (group_start),
    .group_mask                 (grp_mask),
    .square_valid               (square_valid),
    .square_context             (square_context),
    .square_negate              (square_negate),
    .square_value               (square_value),
    .head_ready                 (head_ready),
    .head_window                (head_window),
    .head_slot                  (head_slot),
    .evaluate_take              (evaluate_take),
    .evaluate_context           (evaluate_context),
    .operand_slot               (operand_slot),
    .operand_lane               (operand_lane),
    .operand_value              (operand_value),
    .operand_threshold_square   (operand_threshold_square),
    .operand_threshold_negative (operand_threshold_negative),
    .leaf_slot                  (leaf_slot),
    .leaf_left                  (leaf_left),
    .leaf_right                 (leaf_right),
    .leaf_stage_last            (leaf_stage_last),
    .decision_slot              (decision_slot),
    .decision_stage_threshold   (decision_stage_threshold),
    .decision_cascade_end      (decision_cascade_end),
    .release_valid              (release_valid),
    .release_slot               (release_slot),
    .feature_step               (feature_step),
    .decision_valid             (decision_valid),
    .decision_context           (decision_context),
    .decision_end               (decision_end),
    .decision_hits              (decision_hits)
  );

endmodule
