// ----------------------------------------------------------------------
// stp_engine_product.sv    Two-stage unsigned multiplier
// ----------------------------------------------------------------------

module stp_engine_product #(
  parameter  int MULTIPLICAND_BITS = 18,
  parameter  int MULTIPLIER_BITS   = 18,
  parameter  int CHUNK_BITS        = 6,
  parameter  int ADDEND_BITS       = 1,
  parameter  bit CARRY_SAVE        = 1'b0,
  localparam int PRODUCT_BITS      = MULTIPLICAND_BITS + MULTIPLIER_BITS
) (
  input  logic                         clk_core,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         valid,
  input  logic [MULTIPLICAND_BITS-1:0] multiplicand,
  input  logic [MULTIPLIER_BITS-1:0]   multiplier,
  input  logic [ADDEND_BITS-1:0]       addend,
  output logic [PRODUCT_BITS-1:0]      product,
  output logic [PRODUCT_BITS-1:0]      product_carry
);

  localparam int CHUNKS        = (MULTIPLIER_BITS + CHUNK_BITS - 1) / CHUNK_BITS;
  localparam int PARTIAL_BITS  = MULTIPLICAND_BITS + CHUNK_BITS;
  localparam int PADDED_BITS   = CHUNKS * CHUNK_BITS;

  logic [PADDED_BITS-1:0]                 multiplier_padded;
  logic [CHUNKS-1:0][PARTIAL_BITS-1:0]    partial_q;
  logic [ADDEND_BITS-1:0]                 addend_q;
  logic                                   partial_valid_q;
  logic                                   partial_clk;
  logic                                   product_clk;

  assign multiplier_padded = PADDED_BITS'(multiplier);

  // ----------------------------------------------------------------------
  // Stage 1: one partial product per multiplier chunk, and the addend
  // ----------------------------------------------------------------------

  stp_clock_gate u_partial_gate (
    .clk         (clk_core),
    .enable      (valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    for (int i = 0; i < CHUNKS; i++) begin
      partial_q[i] <= PARTIAL_BITS'(multiplicand * multiplier_padded[CHUNK_BITS*i +: CHUNK_BITS]);
    end
    addend_q <= addend;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      partial_valid_q <= 1'b0;
    end else begin
      partial_valid_q <= valid;
    end
  end

  // ----------------------------------------------------------------------
  // Stage 2: carry-save sum of the partial products and the addend
  // ----------------------------------------------------------------------

  // The operands are non-negative and their sum stays below
  // 2^PRODUCT_BITS, so neither vector loses a carry at the top.
  logic [PRODUCT_BITS-1:0]                save_sum;
  logic [PRODUCT_BITS-1:0]                save_carry;

  always_comb begin
    logic [PRODUCT_BITS-1:0] operand;

    save_sum   = PRODUCT_BITS'(addend_q);
    save_carry = '0;
    for (int i = 0; i < CHUNKS; i++) begin
      operand    = PRODUCT_BITS'(partial_q[i]) << (CHUNK_BITS * i);
      {save_sum, save_carry} = {save_sum ^ save_carry ^ operand,
                                PRODUCT_BITS'(((save_sum & save_carry) | (save_sum & operand) | (save_carry & operand)) << 1)};
    end
  end

  stp_clock_gate u_product_gate (
    .clk         (clk_core),
    .enable      (partial_valid_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  // Either the two vectors, for a consumer that adds them into its own
  // subtraction, or their sum
  if (CARRY_SAVE) begin : g_carry_save
    always_ff @(posedge product_clk) begin
      product       <= save_sum;
      product_carry <= save_carry;
    end
  end else begin : g_resolved
    always_ff @(posedge product_clk) begin
      product <= save_sum + save_carry;
    end

    assign product_carry = '0;
  end

endmodule
