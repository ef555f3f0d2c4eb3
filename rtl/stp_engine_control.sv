// ----------------------------------------------------------------------
// stp_engine_control.sv    Group contexts, group handshake and done report
// ----------------------------------------------------------------------

module stp_engine_control #(
  parameter int LANES = 4
) (
  input  logic                   clk_core,
  input  logic                   rst_n,

  // Dispatcher
  input  logic                   grp_valid,
  output logic                   grp_ready,
  input  logic                   grp_half,
  input  logic [3:0]             grp_row,
  input  logic [3:0]             grp_col,

  output logic                   done_valid,
  output logic                   done_half,
  output logic [3:0]             done_row,
  output logic [3:0]             done_col,
  output logic [LANES-1:0]       hit_mask,
  output logic                   perf_feature_step,

  // Contexts
  input  logic [1:0]             fetch_pending,
  output logic [1:0]             group_start,
  output logic [1:0]             context_active,
  output logic [1:0]             window_pending,
  output logic [1:0]             blocked,
  output logic [1:0]             group_half,
  output logic [1:0][3:0]        group_row,
  output logic [1:0][3:0]        group_col,

  // Unit start
  input  logic                   start_valid,
  input  logic                   start_context,
  input  logic                   start_decision,

  // Evaluator
  input  logic                   feature_step,
  input  logic                   decision_valid,
  input  logic                   decision_context,
  input  logic                   decision_end,
  input  logic [LANES-1:0]       decision_hits
);

  // ----------------------------------------------------------------------
  // Group handshake
  // ----------------------------------------------------------------------

  // running_q keeps grp_ready low while the partition is in reset. A
  // context takes a new group only once the prefetch of its last group
  // has landed, so that no stale feature word reaches the new group.
  logic             running_q;
  logic [1:0]       available;
  logic             accept;
  logic             accept_context;

  always_ff @(posedge clk_core) begin
    running_q <= rst_n;
  end

  assign available      = ~context_active & ~fetch_pending;
  assign grp_ready      = running_q & (|available);
  assign accept         = grp_valid & grp_ready;
  assign accept_context = ~available[0];

  for (genvar c = 0; c < 2; c++) begin : g_context
    assign group_start[c] = accept & (accept_context == 1'(c));

    // State
    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        context_active[c] <= 1'b0;
        window_pending[c] <= 1'b0;
        blocked[c]        <= 1'b0;
      end else if (group_start[c]) begin
        context_active[c] <= 1'b1;
        window_pending[c] <= 1'b1;
        blocked[c]        <= 1'b0;
      end else begin
        if (start_valid && start_context == 1'(c)) begin
          window_pending[c] <= 1'b0;
          if (start_decision) begin
            blocked[c] <= 1'b1;
          end
        end
        if (decision_valid && decision_context == 1'(c)) begin
          blocked[c] <= 1'b0;
          if (decision_end) begin
            context_active[c] <= 1'b0;
          end
        end
      end
    end

    // Identity
    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        group_half[c] <= 1'b0;
        group_row[c]  <= '0;
        group_col[c]  <= '0;
      end else if (group_start[c]) begin
        group_half[c] <= grp_half;
        group_row[c]  <= grp_row;
        group_col[c]  <= grp_col;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Done report and feature steps
  // ----------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      done_valid        <= 1'b0;
      done_half         <= 1'b0;
      done_row          <= '0;
      done_col          <= '0;
      hit_mask          <= '0;
      perf_feature_step <= 1'b0;
    end else begin
      done_valid        <= decision_valid & decision_end;
      perf_feature_step <= feature_step;
      if (decision_valid && decision_end) begin
        done_half <= group_half[decision_context];
        done_row  <= group_row[decision_context];
        done_col  <= group_col[decision_context];
        hit_mask  <= decision_hits;
      end
    end
  end

endmodule
