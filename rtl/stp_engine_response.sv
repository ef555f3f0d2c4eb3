// ----------------------------------------------------------------------
// stp_engine_response.sv    Return flop and weighting of corner reads
// ----------------------------------------------------------------------

module stp_engine_response
  import stp_pkg::ENTRY_BITS, stp_pkg::BANK_TAG_BITS, stp_pkg::INTEGRAL_BITS, stp_pkg::SQUARED_BITS;
#(
  parameter int LANES = 4
) (
  input  logic                   clk_core,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Bank array
  input  logic                   bank_rsp_valid,
  input  logic [BANK_TAG_BITS-1:0] bank_rsp_tag,
  input  logic [LANES*ENTRY_BITS-1:0] bank_rsp_data,

  // Slot lookup
  output logic [2:0]             response_slot,
  input  logic [2:0]             response_shape,
  input  logic [3:0][4:0]        response_weight,
  input  logic                   response_window,

  // Squared sums of a window read
  output logic                   square_valid,
  output logic                   square_context,
  output logic                   square_negate,
  output logic [LANES-1:0][SQUARED_BITS-1:0] square_value,

  // Weighted integrals for the slot accumulators
  output logic                   accumulate_valid,
  output logic [2:0]             accumulate_slot,
  output logic                   accumulate_negate,
  output logic [LANES-1:0][INTEGRAL_BITS-1:0] accumulate_term
);

  // ----------------------------------------------------------------------
  // Return flop
  // ----------------------------------------------------------------------

  logic                             return_valid_q;
  logic [BANK_TAG_BITS-1:0]         return_tag_q;
  logic [LANES*ENTRY_BITS-1:0]      return_data_q;
  logic                             return_clk;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      return_valid_q <= 1'b0;
    end else begin
      return_valid_q <= bank_rsp_valid;
    end
  end

  stp_clock_gate u_return_gate (
    .clk         (clk_core),
    .enable      (bank_rsp_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_tag_q  <= bank_rsp_tag;
    return_data_q <= bank_rsp_data;
  end

  // ----------------------------------------------------------------------
  // Coefficient of the corner
  // ----------------------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]       column;
  logic [1:0]       row;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]       weight_index;
  logic             negate;
  logic [4:0]       weight;

  assign response_slot = return_tag_q[5:3];

  stp_engine_corner_map u_corner_map (
    .shape        (response_shape),
    .corner       (return_tag_q[2:0]),
    .column       (column),
    .row          (row),
    .weight_index (weight_index),
    .negate       (negate)
  );

  assign weight = response_weight[weight_index];

  // ----------------------------------------------------------------------
  // Squared sums go straight to the variance registers
  // ----------------------------------------------------------------------

  // The window corners come in the order (0,0), (0,24), (24,0), (24,24),
  // so corners 1 and 2 subtract. This sign is taken from the tag rather
  // than from the slot weights to keep the path short.
  assign square_valid   = return_valid_q & response_window;
  assign square_context = return_tag_q[5];
  assign square_negate  = return_tag_q[0] ^ return_tag_q[1];

  for (genvar k = 0; k < LANES; k++) begin : g_square
    assign square_value[k] = return_data_q[ENTRY_BITS*k+INTEGRAL_BITS +: SQUARED_BITS];
  end

  // ----------------------------------------------------------------------
  // Coefficient register
  // ----------------------------------------------------------------------

  logic                                   coefficient_valid_q;
  logic [2:0]                             coefficient_slot_q;
  logic                                   coefficient_negate_q;
  logic [3:0]                             coefficient_magnitude_q;
  logic [LANES-1:0][INTEGRAL_BITS-1:0]    integral_q;
  logic                                   coefficient_clk;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      coefficient_valid_q <= 1'b0;
    end else begin
      coefficient_valid_q <= return_valid_q;
    end
  end

  stp_clock_gate u_coefficient_gate (
    .clk         (clk_core),
    .enable      (return_valid_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (coefficient_clk)
  );

  always_ff @(posedge coefficient_clk) begin
    coefficient_slot_q      <= response_slot;
    coefficient_negate_q    <= weight[4] ^ negate;
    coefficient_magnitude_q <= weight[3:0];
    for (int k = 0; k < LANES; k++) begin
      integral_q[k] <= return_data_q[ENTRY_BITS*k +: INTEGRAL_BITS];
    end
  end

  // ----------------------------------------------------------------------
  // Term register: integral times coefficient magnitude, modulo 2^18
  // ----------------------------------------------------------------------

  logic                                   term_valid_q;
  logic [2:0]                             term_slot_q;
  logic                                   term_negate_q;
  logic [LANES-1:0][INTEGRAL_BITS-1:0]    term_q;
  logic                                   term_clk;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      term_valid_q <= 1'b0;
    end else begin
      term_valid_q <= coefficient_valid_q;
    end
  end

  stp_clock_gate u_term_gate (
    .clk         (clk_core),
    .enable      (coefficient_valid_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk) begin
    term_slot_q   <= coefficient_slot_q;
    term_negate_q <= coefficient_negate_q;
    for (int k = 0; k < LANES; k++) begin
      term_q[k] <= INTEGRAL_BITS'(integral_q[k] * coefficient_magnitude_q);
    end
  end

  assign accumulate_valid  = term_valid_q;
  assign accumulate_slot   = term_slot_q;
  assign accumulate_negate = term_negate_q;
  assign accumulate_term   = term_q;

endmodule
