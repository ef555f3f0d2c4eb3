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

  // Row group and rotation travel one-hot, so that the selects below are
  // plain AND-OR planes.
  logic [ROW_GROUPS-1:0]    grant_group_select;
  logic [BANK_COLUMNS-1:0]  grant_rotation_select;

  always_comb begin
    grant_group_select    = '0;
    grant_rotation_select = '0;
    grant_group_select[grant_group]       = 1'b1;
    grant_rotation_select[grant_rotation] = 1'b1;
  end

  logic                     sram_valid;
  logic [ROW_GROUPS-1:0]    sram_group;
  logic [BANK_COLUMNS-1:0]  sram_rotation;
  logic [BANK_TAG_BITS-1:0] sram_tag;

  logic                     read_valid;
  logic [ROW_GROUPS-1:0]    read_group;
  logic [BANK_COLUMNS-1:0]  read_rotation;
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
    sram_group    <= grant_group_select;
    sram_rotation <= grant_rotation_select;
    sram_tag      <= grant_tag;
    read_group    <= sram_group;
    read_rotation <= sram_rotation;
    read_tag      <= sram_tag;
  end

  // ----------------------------------------------------------------------
  // Row group select and rotation to lane order
  // ----------------------------------------------------------------------

  localparam int GROUP_BITS = BANK_COLUMNS * ENTRY_BITS;

  logic [GROUP_BITS-1:0]       group_word;
  logic [LANES*ENTRY_BITS-1:0] lane_word;

  always_comb begin
    group_word = '0;
    for (int g = 0; g < ROW_GROUPS; g++) begin
      if (read_group[g])
        group_word = group_word | read_word[g*GROUP_BITS +: GROUP_BITS];
    end
  end

  always_comb begin
    lane_word = '0;
    for (int k = 0; k < LANES; k++) begin
      for (int r = 0; r < BANK_COLUMNS; r++) begin
        if (read_rotation[r])
          lane_word[k*ENTRY_BITS +: ENTRY_BITS] = lane_word[k*ENTRY_BITS +: ENTRY_BITS]
                                                  | group_word[((r + k) % BANK_COLUMNS)*ENTRY_BITS +: ENTRY_BITS];
      end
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
