// ----------------------------------------------------------------------
// stp_bank_group.sv    Four banks of one row group, read registers
// ----------------------------------------------------------------------

module stp_bank_group
  import stp_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic [BANKS/ROW_GROUPS-1:0]         enable,
  input  logic                                write_enable,
  input  logic [BANKS/ROW_GROUPS*8-1:0]       address,
  input  logic [BANKS/ROW_GROUPS*ENTRY_BITS-1:0] write_data,

  output logic [BANKS/ROW_GROUPS*ENTRY_BITS-1:0] read_word
);

  localparam int BANK_COLUMNS = BANKS / ROW_GROUPS;
  localparam int ZERO_BITS    = 64 - ENTRY_BITS;

  // ----------------------------------------------------------------------
  // Banks
  // ----------------------------------------------------------------------

  logic [BANK_COLUMNS*ENTRY_BITS-1:0] sram_word;

  for (genvar c = 0; c < BANK_COLUMNS; c++) begin : g_bank
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    stp_sram_256x64 u_sram (
      .clk          (clk),
      .enable       (enable[c]),
      .write_enable (write_enable),
      .address      (address[c*8 +: 8]),
      .write_data   ({{ZERO_BITS{1'b0}}, write_data[c*ENTRY_BITS +: ENTRY_BITS]}),
      .read_data    (read_data)
    );

    assign sram_word[c*ENTRY_BITS +: ENTRY_BITS] = read_data[ENTRY_BITS-1:0];
  end

  // ----------------------------------------------------------------------
  // Read registers
  // ----------------------------------------------------------------------

  // The macro drives X after any cycle without a read, so the registers
  // load only in the cycle after one. Bits 63:44 are always zero and are
  // not kept.
  logic read_done;
  logic read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_done <= 1'b0;
    else
      read_done <= |enable && !write_enable;
  end

  stp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_done || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= sram_word;
  end

endmodule
