// ----------------------------------------------------------------------
// stp_top_xcheck_tb.sv    Four-state reset check of the control outputs
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module stp_top_xcheck_tb;

  localparam real CORE_HALF_NS  = 0.476;
  localparam real REG_HALF_NS   = 2.5;
  localparam int  RESET_NS      = 200;
  localparam int  SETTLE_NS     = 30;
  localparam int  AFTER_NS      = 400;

  reg          clk_core;
  reg          clk_reg;
  reg          rst_core_n;
  reg          rst_reg_n;
  reg          checking;
  integer      failures;
  integer      samples;

  wire         pix_out_valid;
  wire         pix_out_sof;
  wire         pix_out_eol;
  wire         pix_out_eof;
  wire [7:0]   pix_out_weight;
  wire [7:0]   pix_out_hue_limit;
  wire [7:0]   pix_out_sat_cap;
  wire         axi_arvalid;
  wire [39:0]  axi_araddr;
  wire [7:0]   axi_arlen;
  wire [3:0]   axi_arid;
  wire         axi_rready;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [15:0]  scan_out;

  // Inputs are held at known idle values, so that any unknown control
  // output comes from a register that the reset did not reach.
  stp_top dut (
    .clk_core          (clk_core),
    .clk_reg           (clk_reg),
    .rst_core_n        (rst_core_n),
    .rst_reg_n         (rst_reg_n),
    .pix_in_valid      (1'b0),
    .pix_in_sof        (1'b0),
    .pix_in_eol        (1'b0),
    .pix_in_eof        (1'b0),
    .pix_in_y          (10'd0),
    .pix_in_cb         (10'd0),
    .pix_in_cr         (10'd0),
    .pix_out_valid     (pix_out_valid),
    .pix_out_sof       (pix_out_sof),
    .pix_out_eol       (pix_out_eol),
    .pix_out_eof       (pix_out_eof),
    .pix_out_weight    (pix_out_weight),
    .pix_out_hue_limit (pix_out_hue_limit),
    .pix_out_sat_cap   (pix_out_sat_cap),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (1'b0),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
    .axi_arid          (axi_arid),
    .axi_rvalid        (1'b0),
    .axi_rready        (axi_rready),
    .axi_rdata         (128'd0),
    .axi_rresp         (2'd0),
    .axi_rlast         (1'b0),
    .axi_rid           (4'd0),
    .reg_req           (1'b0),
    .reg_wr            (1'b0),
    .reg_addr          (12'd0),
    .reg_wdata         (32'd0),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .scan_en           (1'b0),
    .scan_in           (16'd0),
    .scan_out          (scan_out)
  );

  // ----------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------

  initial begin
    clk_core = 1'b0;
    forever #(CORE_HALF_NS) clk_core = !clk_core;
  end

  initial begin
    clk_reg = 1'b0;
    #1.3;
    forever #(REG_HALF_NS) clk_reg = !clk_reg;
  end

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  task check_output;
    input [255:0] name;
    input         value;
    begin
      if (value !== 1'b0 && value !== 1'b1) begin
        failures = failures + 1;
        if (failures <= 20)
          $display("XCHECK FAIL %t: %0s is %b", $realtime, name, value);
      end
    end
  endtask

  always @(posedge clk_core) begin
    if (checking) begin
      samples = samples + 1;
      check_output("pix_out_valid", pix_out_valid);
      check_output("pix_out_sof", pix_out_sof);
      check_output("pix_out_eol", pix_out_eol);
      check_output("pix_out_eof", pix_out_eof);
      check_output("axi_arvalid", axi_arvalid);
      check_output("axi_rready", axi_rready);
    end
  end

  always @(posedge clk_reg) begin
    if (checking)
      check_output("reg_ack", reg_ack);
  end

  // Checking starts once both resets have held for a few cycles of the
  // slower clock and goes on past their release.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    failures   = 0;
    samples    = 0;
    checking   = 1'b0;
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;

    #(RESET_NS - SETTLE_NS);
    checking = 1'b1;
    #(SETTLE_NS);
    rst_core_n = 1'b1;
    #3.7;
    rst_reg_n  = 1'b1;
    #(AFTER_NS);

    if (samples == 0)
      failures = failures + 1;
    if (failures == 0)
      $display("XCHECK PASS %0d core samples", samples);
    else
      $display("XCHECK FAIL %0d unknown control outputs", failures);
    $finish;
  end

endmodule
