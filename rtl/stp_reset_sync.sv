// ----------------------------------------------------------------------
// stp_reset_sync.sv    Reset synchronizer for assertion and release
// ----------------------------------------------------------------------

module stp_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_sync_n
);

  // Assertion is synchronized too, so that a reset edge close to a clock
  // edge can never reach only part of a multi-bit register.
  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= rst_pin_n;
    sync_stage2 <= sync_stage1;
  end

  assign rst_sync_n = sync_stage2;

endmodule
