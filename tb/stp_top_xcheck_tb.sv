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
  localparam int  ALONE_NS      = 100;

  // A reset takes effect at the third edge of its clock, so outputs are
  // held to 0 from three clk_reg periods and a margin after the pin falls.
  localparam int  ZERO_NS       = 25;

  reg          clk_core;
  reg          clk_reg;
  reg          rst_core_n;
  reg          rst_reg_n;
  reg          check_core;
  reg          check_reg;
  reg          zero_core;
  reg          zero_reg;
  reg  [95:0]  scenario;
  integer      failures;
  integer      core_samples;
  integer      reg_samples;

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

  task check_known;
    input [255:0] name;
    input [31:0]  value;
    begin
      if (^value === 1'bx) begin
        failures = failures + 1;
        if (failures <= 20)
          $display("XCHECK FAIL %t %0s: %0s is %0b", $realtime, scenario, name, value);
      end
    end
  endtask

  task check_zero;
    input [255:0] name;
    input         value;
    begin
      if (value !== 1'b0) begin
        failures = failures + 1;
        if (failures <= 20)
          $display("XCHECK FAIL %t %0s: %0s is %b during its reset", $realtime, scenario, name, value);
      end
    end
  endtask

  always @(posedge clk_core) begin
    if (check_core) begin
      core_samples = core_samples + 1;
      check_known("pix_out_valid", pix_out_valid);
      check_known("pix_out_sof", pix_out_sof);
      check_known("pix_out_eol", pix_out_eol);
      check_known("pix_out_eof", pix_out_eof);
      check_known("pix_out_weight", pix_out_weight);
      check_known("pix_out_hue_limit", pix_out_hue_limit);
      check_known("pix_out_sat_cap", pix_out_sat_cap);
      check_known("axi_arvalid", axi_arvalid);
      check_known("axi_rready", axi_rready);
    end
    if (zero_core) begin
      check_zero("pix_out_valid", pix_out_valid);
      check_zero("axi_arvalid", axi_arvalid);
      check_zero("axi_rready", axi_rready);
    end
  end

  always @(posedge clk_reg) begin
    if (check_reg) begin
      reg_samples = reg_samples + 1;
      check_known("reg_ack", reg_ack);
      check_known("reg_rdata", reg_rdata);
    end
    if (zero_reg)
      check_zero("reg_ack", reg_ack);
  end

  // ----------------------------------------------------------------------
  // Scenarios
  // ----------------------------------------------------------------------

  // Power-on (both pins together) is checked while the resets hold and
  // after their release, and then each reset is applied alone with the
  // other domain running. A domain that starts unknown and is reset alone
  // (core_alone, reg_alone) is checked only while its pin holds, since its
  // outputs may follow the other, unreset domain after the release.
  task power_on;
    begin
      rst_core_n = 1'b0;
      rst_reg_n  = 1'b0;
      #(RESET_NS - SETTLE_NS);
      check_core = 1'b1;
      check_reg  = 1'b1;
      zero_core  = 1'b1;
      zero_reg   = 1'b1;
      #(SETTLE_NS);
      zero_core  = 1'b0;
      rst_core_n = 1'b1;
      #3.7;
      zero_reg   = 1'b0;
      rst_reg_n  = 1'b1;
      #(AFTER_NS);
    end
  endtask

  task reset_core_alone;
    begin
      rst_core_n = 1'b0;
      #(ZERO_NS);
      zero_core  = 1'b1;
      #(ALONE_NS - ZERO_NS);
      zero_core  = 1'b0;
      rst_core_n = 1'b1;
      #(AFTER_NS);
    end
  endtask

  task reset_reg_alone;
    begin
      rst_reg_n  = 1'b0;
      #(ZERO_NS);
      zero_reg   = 1'b1;
      #(ALONE_NS - ZERO_NS);
      zero_reg   = 1'b0;
      rst_reg_n  = 1'b1;
      #(AFTER_NS);
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    failures     = 0;
    core_samples = 0;
    reg_samples  = 0;
    check_core   = 1'b0;
    check_reg    = 1'b0;
    zero_core    = 1'b0;
    zero_reg     = 1'b0;
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "power_on";

    if (scenario == "power_on") begin
      power_on;
      reset_core_alone;
      reset_reg_alone;
    end else if (scenario == "core_alone") begin
      rst_reg_n  = 1'b1;
      rst_core_n = 1'b0;
      #(RESET_NS - SETTLE_NS);
      check_core = 1'b1;
      zero_core  = 1'b1;
      #(SETTLE_NS);
    end else if (scenario == "reg_alone") begin
      rst_core_n = 1'b1;
      rst_reg_n  = 1'b0;
      #(RESET_NS - SETTLE_NS);
      check_reg  = 1'b1;
      zero_reg   = 1'b1;
      #(SETTLE_NS);
    end else begin
      $display("XCHECK FAIL unknown scenario %0s", scenario);
      failures = failures + 1;
    end

    if ((scenario != "reg_alone" && core_samples == 0) || (scenario != "core_alone" && reg_samples == 0))
      failures = failures + 1;
    if (failures == 0)
      $display("XCHECK PASS %0s: %0d core and %0d register samples", scenario, core_samples, reg_samples);
    else
      $display("XCHECK FAIL %0s: %0d unknown or wrong control outputs", scenario, failures);
    $finish;
  end

endmodule
