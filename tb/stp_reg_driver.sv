// ----------------------------------------------------------------------
// stp_reg_driver.sv    Register port host with four-phase handshake
// ----------------------------------------------------------------------

module stp_reg_driver
  import stp_bench_pkg::*;
(
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        rst_core_n,
  output logic        reg_req,
  output logic        reg_wr,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  // Bench controls
  int unsigned timeout_cycles = 4000;
  bit          monitor_enable = 1'b0;
  int unsigned accesses       = 0;

  logic        ack_seen;
  logic        req_seen;
  logic        wr_seen;
  int unsigned quiet_cycles;
  logic [31:0] rdata_seen;
  int unsigned core_reset_cycles;
  int unsigned reg_reset_cycles;

  initial begin
    reg_req   = 1'b0;
    reg_wr    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
  end

  // ----------------------------------------------------------------------
  // Access task
  // ----------------------------------------------------------------------

  // The host drives and samples on the falling edge of clk_reg, half a
  // cycle away from the block's flops. Returns completed = 0 when rst_reg_n
  // cuts the access short, because the host is reset with the port.
  task automatic access(input  bit          write,
                        input  logic [11:0] address,
                        input  logic [31:0] data,
                        output logic [31:0] read_data,
                        output bit          completed);
    int unsigned waited;

    completed = 1'b0;
    read_data = '0;
    @(negedge clk_reg);
    if (!rst_reg_n)
      return;

    reg_req   <= 1'b1;
    reg_wr    <= write;
    reg_addr  <= address;
    reg_wdata <= write ? data : $urandom();

    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
      if (!rst_reg_n) begin
        reg_req <= 1'b0;
        return;
      end
      if (waited > timeout_cycles) begin
        fail($sformatf("register access to 0x%03h got no acknowledge", address));
        reg_req <= 1'b0;
        return;
      end
    end while (!reg_ack);
    read_data = reg_rdata;

    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
      if (!rst_reg_n)
        return;
      if (waited > timeout_cycles) begin
        fail($sformatf("register access to 0x%03h kept its acknowledge", address));
        return;
      end
    end while (reg_ack);

    accesses++;
    completed = 1'b1;
  endtask

  // ----------------------------------------------------------------------
  // Handshake monitor
  // ----------------------------------------------------------------------

  // The acknowledge may only follow the request. Both resets pass through
  // two-flop synchronizers, so the checks hold off for a few cycles around
  // each reset edge.
  always @(posedge clk_reg) begin
    if (!rst_core_n)
      core_reset_cycles <= core_reset_cycles + 1;
    else
      core_reset_cycles <= 0;
    if (!rst_reg_n)
      reg_reset_cycles <= reg_reset_cycles + 1;
    else
      reg_reset_cycles <= 0;

    ack_seen   <= reg_ack;
    req_seen   <= reg_req;
    wr_seen    <= reg_wr;
    rdata_seen <= reg_rdata;

    // reg_rdata may change only with a rising reg_ack, and is cleared by a
    // register reset
    if (!rst_reg_n)
      quiet_cycles <= 0;
    else if (quiet_cycles <= 3)
      quiet_cycles <= quiet_cycles + 1;

    // reg_ack changed at the previous edge, so it answers reg_req as it
    // stood then
    if (monitor_enable && rst_reg_n) begin
      if (reg_ack && !ack_seen && !req_seen)
        fail("reg_ack rose without reg_req");
      if (!reg_ack && ack_seen && req_seen)
        fail("reg_ack fell while reg_req was still high");
      if (reg_rdata !== rdata_seen && !(reg_ack && !ack_seen) && quiet_cycles > 3)
        fail("reg_rdata changed without an access completing");
      if (reg_ack && !ack_seen && wr_seen && reg_rdata !== '0)
        fail($sformatf("reg_rdata reads 0x%08h after a write", reg_rdata));
      if (reg_ack && !ack_seen && core_reset_cycles > 4)
        fail("reg_ack rose while rst_core_n was asserted");
    end

    if (monitor_enable && reg_reset_cycles > 2 && reg_ack)
      fail("reg_ack high while rst_reg_n was asserted");
  end

  initial begin
    ack_seen          = 1'b0;
    req_seen          = 1'b0;
    wr_seen           = 1'b0;
    quiet_cycles      = 0;
    rdata_seen        = '0;
    core_reset_cycles = 0;
    reg_reset_cycles  = 0;
  end

endmodule
