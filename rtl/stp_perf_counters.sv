// ----------------------------------------------------------------------
// stp_perf_counters.sv    Pass, conflict, lane-feature and event counters
// ----------------------------------------------------------------------

module stp_perf_counters
(
  input  logic               clk_core,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               pass_start,
  input  logic               pass_running,
  input  logic               pass_commit,
  input  logic               axi_error,
  input  logic [stp_pkg::ENGINES-1:0] conflict,
  input  logic [stp_pkg::ENGINES-1:0] feature_step,

  output logic [31:0]        pass_cycles,
  output logic [31:0]        conflict_cycles,
  output logic [31:0]        lane_features,
  output logic [31:0]        pass_count,
  output logic [31:0]        axi_error_count
);

  // Wide enough for ENGINES * LANES = 16
  localparam int ADDEND_BITS = 5;

  logic [ADDEND_BITS-1:0] conflict_sum;
  logic [ADDEND_BITS-1:0] step_sum;

  logic                   clear_pending;
  logic                   running_pending;
  logic                   commit_pending;
  logic                   error_pending;
  logic [ADDEND_BITS-1:0] conflict_addend;
  logic [ADDEND_BITS-1:0] lane_addend;

  logic                   pass_clk;
  logic                   event_clk;

  // ----------------------------------------------------------------------
  // Addends
  // ----------------------------------------------------------------------

  always_comb begin
    conflict_sum = '0;
    step_sum     = '0;
    for (int e = 0; e < stp_pkg::ENGINES; e++) begin
      conflict_sum = conflict_sum + ADDEND_BITS'(conflict[e]);
      step_sum     = step_sum + ADDEND_BITS'(feature_step[e]);
    end
  end

  // The events are summed and registered first, so that each counter
  // sees a one-cycle add of a registered addend.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      clear_pending   <= 1'b0;
      running_pending <= 1'b0;
      commit_pending  <= 1'b0;
      error_pending   <= 1'b0;
      conflict_addend <= '0;
      lane_addend     <= '0;
    end else begin
      clear_pending   <= pass_start;
      running_pending <= pass_running;
      commit_pending  <= pass_commit;
      error_pending   <= axi_error;

      if (pass_running) begin
        conflict_addend <= conflict_sum;
        lane_addend     <= step_sum * ADDEND_BITS'(stp_pkg::LANES);
      end else begin
        conflict_addend <= '0;
        lane_addend     <= '0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Pass counters
  // ----------------------------------------------------------------------

  stp_clock_gate u_pass_gate (
    .clk         (clk_core),
    .enable      (clear_pending || running_pending || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  // The pass_start cycle is also the first cycle of the pass, so a clear
  // loads that cycle's addends instead of zero.
  always_ff @(posedge pass_clk) begin
    if (!rst_n) begin
      pass_cycles     <= 32'd0;
      conflict_cycles <= 32'd0;
      lane_features   <= 32'd0;
    end else if (clear_pending) begin
      pass_cycles     <= 32'(running_pending);
      conflict_cycles <= 32'(conflict_addend);
      lane_features   <= 32'(lane_addend);
    end else begin
      pass_cycles     <= pass_cycles + 32'(running_pending);
      conflict_cycles <= conflict_cycles + 32'(conflict_addend);
      lane_features   <= lane_features + 32'(lane_addend);
    end
  end

  // ----------------------------------------------------------------------
  // Event counters
  // ----------------------------------------------------------------------

  stp_clock_gate u_event_gate (
    .clk         (clk_core),
    .enable      (commit_pending || error_pending || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    if (!rst_n) begin
      pass_count      <= 32'd0;
      axi_error_count <= 32'd0;
    end else begin
      if (commit_pending) begin
        pass_count <= pass_count + 32'd1;
      end

      if (error_pending) begin
        axi_error_count <= axi_error_count + 32'd1;
      end
    end
  end

endmodule
