// ----------------------------------------------------------------------
// stp_engine_issue.sv    Corner read issue, credits and request flops
// ----------------------------------------------------------------------

module stp_engine_issue
  import stp_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Contexts
  input  logic [1:0]             context_active,
  input  logic [1:0]             window_pending,
  input  logic [1:0]             blocked,
  input  logic [1:0]             group_half,
  input  logic [1:0][3:0]        group_row,
  input  logic [1:0][3:0]        group_col,

  // Next feature of each context
  input  logic [1:0]             next_valid,
  input  logic [1:0][2:0]        next_shape,
  input  logic [1:0][3:0][4:0]   next_corner_x,
  input  logic [1:0][3:0][4:0]   next_corner_y,
  input  logic [1:0][3:0][4:0]   next_weight,
  input  logic [1:0][22:0]       next_threshold_square,
  input  logic [1:0]             next_threshold_negative,
  input  logic [1:0][11:0]       next_leaf_left,
  input  logic [1:0][11:0]       next_leaf_right,
  input  logic [1:0]             next_stage_last,
  input  logic [1:0][15:0]       next_stage_threshold,
  input  logic [1:0]             next_cascade_end,

  // Slot ring of each context
  input  logic [1:0]             slot_free,
  input  logic [1:0][1:0]        slot_next,

  // Unit start, with the parameters of its slot
  output logic                   start_valid,
  output logic                   start_context,
  output logic                   start_window,
  output logic                   start_decision,
  output logic [1:0]             take,
  output logic [2:0]             allocate_slot,
  output logic [3:0]             allocate_count,
  output logic [2:0]             allocate_shape,
  output logic [3:0][4:0]        allocate_weight,
  output logic [22:0]            allocate_threshold_square,
  output logic                   allocate_threshold_negative,
  output logic [11:0]            allocate_leaf_left,
  output logic [11:0]            allocate_leaf_right,
  output logic                   allocate_stage_last,
  output logic [15:0]            allocate_stage_threshold,
  output logic                   allocate_cascade_end,

  // Bank array
  input  logic                   bank_credit,
  output logic                   bank_req_valid,
  output logic                   bank_req_half,
  output logic [5:0]             bank_req_x,
  output logic [5:0]             bank_req_y,
  output logic [BANK_TAG_BITS-1:0] bank_req_tag
);

  // ----------------------------------------------------------------------
  // Unit selection
  // ----------------------------------------------------------------------

  // A unit is the window read of a new group (four corners) or one
  // feature (six or eight corners). The contexts take units in turn.
  logic [1:0]       eligible;
  logic             unit_active_q;
  logic             unit_context_q;
  logic [2:0]       corner_q;
  logic [2:0]       unit_last_q;
  logic [2:0]       credit_q;
  logic             send;
  logic             send_last;
  logic [2:0]       start_last;

  for (genvar c = 0; c < 2; c++) begin : g_eligible
    assign eligible[c] = context_active[c] & slot_free[c] & (window_pending[c] | (next_valid[c] & ~blocked[c]));
  end

  assign send          = unit_active_q & (credit_q != 3'd0);
  assign send_last     = send & (corner_q == unit_last_q);
  assign start_valid   = (~unit_active_q | send_last) & (|eligible);
  assign start_context = eligible[1] & (~eligible[0] | ~unit_context_q);
  assign start_window  = window_pending[start_context];

  always_comb begin
    take                = 2'b00;
    take[start_context] = start_valid & ~start_window;
  end

  // A stage's last feature, and the feature that ends the cascade, hold
  // the context until the evaluator has decided it
  assign start_decision = ~start_window & (next_stage_last[start_context] | next_cascade_end[start_context]);

  // ----------------------------------------------------------------------
  // Slot parameters
  // ----------------------------------------------------------------------

  // The window unit is an edge-x shape with unit 24 x 24 and weights
  // w0 = 1, w1 = 0, which gives the four corners the signs + - - +.
  always_comb begin
    allocate_slot               = {start_context, slot_next[start_context]};
    allocate_threshold_square   = next_threshold_square[start_context];
    allocate_threshold_negative = next_threshold_negative[start_context];
    allocate_leaf_left          = next_leaf_left[start_context];
    allocate_leaf_right         = next_leaf_right[start_context];
    allocate_stage_last         = next_stage_last[start_context];
    allocate_stage_threshold    = next_stage_threshold[start_context];
    allocate_cascade_end       = next_cascade_end[start_context];
    if (start_window) begin
      allocate_shape     = 3'(FEATURE_TYPE_EDGE_X);
      allocate_weight[0] = 5'b0_0001;
      allocate_weight[1] = 5'b1_0001;
      allocate_weight[2] = 5'b0_0000;
      allocate_weight[3] = 5'b0_0000;
    end else begin
      allocate_shape     = next_shape[start_context];
      allocate_weight    = next_weight[start_context];
    end
  end

  always_comb begin
    if (start_window) begin
      start_last = 3'd3;
    end else if (allocate_shape == 3'(FEATURE_TYPE_EDGE_X) || allocate_shape == 3'(FEATURE_TYPE_EDGE_Y)) begin
      start_last = 3'd5;
    end else begin
      start_last = 3'd7;
    end
  end

  assign allocate_count = 4'(start_last) + 4'd1;

  // ----------------------------------------------------------------------
  // Unit register
  // ----------------------------------------------------------------------

  logic             unit_clk;
  logic [1:0]       unit_slot_q;
  logic [2:0]       unit_shape_q;
  logic             unit_half_q;
  logic [3:0]       unit_row_q;
  logic [3:0]       unit_col_q;
  logic [3:0][4:0]  unit_corner_x_q;
  logic [3:0][4:0]  unit_corner_y_q;

  stp_clock_gate u_unit_gate (
    .clk         (clk_core),
    .enable      (start_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // The unit's context also decides the turn, so it alone is reset
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      unit_context_q <= 1'b0;
    end else begin
      unit_context_q <= start_context;
    end
  end

  always_ff @(posedge unit_clk) begin
    unit_slot_q    <= slot_next[start_context];
    unit_shape_q   <= allocate_shape;
    unit_last_q    <= start_last;
    unit_half_q    <= group_half[start_context];
    unit_row_q     <= group_row[start_context];
    unit_col_q     <= group_col[start_context];
    if (start_window) begin
      unit_corner_x_q <= {5'd0, 5'd0, 5'(WINDOW_SIZE), 5'd0};
      unit_corner_y_q <= {5'd0, 5'd0, 5'(WINDOW_SIZE), 5'd0};
    end else begin
      unit_corner_x_q <= next_corner_x[start_context];
      unit_corner_y_q <= next_corner_y[start_context];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      unit_active_q <= 1'b0;
      corner_q      <= '0;
    end else begin
      if (start_valid) begin
        unit_active_q <= 1'b1;
        corner_q      <= '0;
      end else if (send_last) begin
        unit_active_q <= 1'b0;
      end else if (send) begin
        corner_q <= corner_q + 3'd1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Credits
  // ----------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      credit_q <= 3'(BANK_CREDITS);
    end else begin
      credit_q <= credit_q - 3'(send) + 3'(bank_credit);
    end
  end

  // ----------------------------------------------------------------------
  // Request flops
  // ----------------------------------------------------------------------

  logic [1:0]       column;
  logic [1:0]       row;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]       weight_index;
  logic             negate;
  /* verilator lint_on UNUSEDSIGNAL */

  stp_engine_corner_map u_corner_map (
    .shape        (unit_shape_q),
    .corner       (corner_q),
    .column       (column),
    .row          (row),
    .weight_index (weight_index),
    .negate       (negate)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      bank_req_valid <= 1'b0;
      bank_req_half  <= 1'b0;
      bank_req_x     <= '0;
      bank_req_y     <= '0;
      bank_req_tag   <= '0;
    end else begin
      bank_req_valid <= send;
      if (send) begin
        bank_req_half <= unit_half_q;
        bank_req_x    <= 6'(unit_col_q) + 6'(unit_corner_x_q[column]);
        bank_req_y    <= 6'(unit_row_q) + 6'(unit_corner_y_q[row]);
        bank_req_tag  <= {unit_context_q, unit_slot_q, corner_q};
      end
    end
  end

endmodule
