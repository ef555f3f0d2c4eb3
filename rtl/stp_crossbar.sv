// ----------------------------------------------------------------------
// stp_crossbar.sv    Return path and lane rotation of one engine
// ----------------------------------------------------------------------

module stp_crossbar
  import stp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          grant_valid,
  input  logic [1:0]                    grant_group,
  input  logic [1:0]                    grant_rotation,
  input  logic [BANK_TAG_BITS-1:0]      grant_tag,

  input  logic [BANKS*ENTRY_BITS-1:0]   read_word,

  output logic                          rsp_valid,
  output logic [BANK_TAG_BITS-1:0]      rsp_tag,
  output logic [LANES*ENTRY_BITS-1:0]   rsp_data
);

  localparam int BANK_COLUMNS = BANKS / ROW_GROUPS;

  // ----------------------------------------------------------------------
  // Grant context, SRAM and read register stages
  // ----------------------------------------------------------------------

  logic                     sram_valid;
  logic [1:0]               sram_group;
  logic [1:0]               sram_rotation;
  logic [BANK_TAG_BITS-1:0] sram_tag;

  logic                     read_valid;
  logic [1:0]               read_group;
  logic [1:0]               read_rotation;
  logic [BANK_TAG_BITS-1:0] read_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      sram_valid <= grant_valid;
      read_valid <= sram_valid;
    end
  end

  always_ff @(posedge clk) begin
    sram_group    <= grant_group;
    sram_rotation <= grant_rotation;
    sram_tag      <= grant_tag;
    read_group    <= sram_group;
    read_rotation <= sram_rotation;
    read_tag      <= sram_tag;
  end

  // ----------------------------------------------------------------------
  // Row group select and rotation to lane order
  // ----------------------------------------------------------------------

  logic [LANES*ENTRY_BITS-1:0] lane_word;

  always_comb begin
    logic [1:0] column;

    for (int k = 0; k < LANES; k++) begin
      column = read_rotation + 2'(k);
      lane_word[k*ENTRY_BITS +: ENTRY_BITS] =
        read_word[(int'(read_group)*BANK_COLUMNS + int'(column))*ENTRY_BITS +: ENTRY_BITS];
    end
  end

  // ----------------------------------------------------------------------
  // Response register
  // ----------------------------------------------------------------------

  logic response_clk;

  stp_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (read_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      rsp_valid <= 1'b0;
    else
      rsp_valid <= read_valid;
  end

  always_ff @(posedge response_clk) begin
    if (!rst_n)
      rsp_tag <= '0;
    else
      rsp_tag <= read_tag;
  end

  always_ff @(posedge response_clk) begin
    rsp_data <= lane_word;
  end

endmodule
