// ----------------------------------------------------------------------
// stp_reset_async_sync.sv    Reset synchronizer for asynchronous assertion
//                            and synchronized release
// ----------------------------------------------------------------------

module stp_reset_async_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_async_n
);

  // Both flops clear as soon as the pin falls, so the output falls with the
  // pin, without a clock edge. The release passes through the two flops, so
  // the output rises after the second edge that samples the pin high, at the
  // same edge as stp_reset_sync.
  logic release_stage1;
  logic release_stage2;

  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      release_stage1 <= 1'b0;
      release_stage2 <= 1'b0;
    end else begin
      release_stage1 <= 1'b1;
      release_stage2 <= release_stage1;
    end
  end

  assign rst_async_n = release_stage2;

endmodule
