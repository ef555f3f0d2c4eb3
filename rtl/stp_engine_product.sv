// ----------------------------------------------------------------------
// stp_engine_product.sv    Two-stage unsigned multiplier
// ----------------------------------------------------------------------

module stp_engine_product #(
  parameter int MULTIPLICAND_BITS = 18,
  parameter int MULTIPLIER_BITS   = 18,
  parameter int CHUNK_BITS        = 6
) (
  input  logic                                       clk_core,
  input  logic                                       rst_n,
  input  logic                                       scan_en,
  input  logic                                       valid,
  input  logic [MULTIPLICAND_BITS-1:0]               multiplicand,
  input  logic [MULTIPLIER_BITS-1:0]                 multiplier,
  output logic [MULTIPLICAND_BITS+MULTIPLIER_BITS-1:0] product
);

  localparam int CHUNKS        = (MULTIPLIER_BITS + CHUNK_BITS - 1) / CHUNK_BITS;
  localparam int PARTIAL_BITS  = MULTIPLICAND_BITS + CHUNK_BITS;
  localparam int PRODUCT_BITS  = MULTIPLICAND_BITS + MULTIPLIER_BITS;
  localparam int PADDED_BITS   = CHUNKS * CHUNK_BITS;

  logic [PADDED_BITS-1:0]                 multiplier_padded;
  logic [CHUNKS-1:0][PARTIAL_BITS-1:0]    partial_q;
  logic                                   partial_valid_q;
  logic [PRODUCT_BITS-1:0]                total;
  logic                                   partial_clk;
  logic                                   product_clk;

  assign multiplier_padded = PADDED_BITS'(multiplier);

  // ----------------------------------------------------------------------
  // Stage 1: one partial product per multiplier chunk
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
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      partial_valid_q <= 1'b0;
    end else begin
      partial_valid_q <= valid;
    end
  end

  // ----------------------------------------------------------------------
  // Stage 2: weighted sum of the partial products
  // ----------------------------------------------------------------------

  always_comb begin
    total = '0;
    for (int i = 0; i < CHUNKS; i++) begin
      total = total + (PRODUCT_BITS'(partial_q[i]) << (CHUNK_BITS * i));
    end
  end

  stp_clock_gate u_product_gate (
    .clk         (clk_core),
    .enable      (partial_valid_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= total;
  end

endmodule
