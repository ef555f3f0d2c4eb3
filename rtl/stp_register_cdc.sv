// ----------------------------------------------------------------------
// stp_register_cdc.sv    Register port handshake from clk_reg to clk_core
// ----------------------------------------------------------------------

module stp_register_cdc (
  input  logic        clk_reg,
  input  logic        reg_rst_n,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_wr,
  // Bits 1:0 select a byte within the word and are not decoded
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] reg_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic        request_level;
  logic        flush_level;
  logic        ack_level;
  logic        flush_ack_level;

  logic        request_seen;
  logic        flush_seen;
  logic        ack_seen;
  logic        flush_ack_seen;

  logic        access_start;
  logic        access_finish;
  logic        held_clk;
  logic        held_write;
  logic [9:0]  held_address;
  logic [31:0] held_wdata;
  logic        rdata_clk;

  logic        busy;
  logic        capture;
  logic        completion;
  logic        capture_clk;
  logic        response_clk;
  logic [31:0] response_data;

  // ----------------------------------------------------------------------
  // clk_reg side
  // ----------------------------------------------------------------------

  // An access starts only when both return levels are low, so that an
  // acknowledge left over from an earlier access can never complete it.
  assign access_start  = reg_req
                      && !reg_ack
                      && !request_level
                      && !flush_level
                      && !ack_seen
                      && !flush_ack_seen;
  assign access_finish = request_level && ack_seen;

  // Handshake levels
  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      request_level <= 1'b0;
      flush_level   <= 1'b1;
      reg_ack       <= 1'b0;
    end else begin
      if (access_start) begin
        request_level <= 1'b1;
      end else if (access_finish) begin
        request_level <= 1'b0;
      end

      if (flush_ack_seen) begin
        flush_level <= 1'b0;
      end

      if (access_finish) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Held access
  // These flops have no reset and load only when an access starts. A
  // clk_reg reset therefore cannot change fields that the core may still
  // be sampling for a request it saw just before the reset.
  stp_clock_gate u_held_gate (
    .clk         (clk_reg),
    .enable      (access_start),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write   <= reg_wr;
    held_address <= reg_addr[11:2];
    held_wdata   <= reg_wdata;
  end

  // Read data
  stp_clock_gate u_rdata_gate (
    .clk         (clk_reg),
    .enable      (access_finish || !reg_rst_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!reg_rst_n) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= response_data;
    end
  end

  // Return levels
  stp_sync u_ack_sync (
    .clk   (clk_reg),
    .rst_n (reg_rst_n),
    .d     (ack_level),
    .q     (ack_seen)
  );

  stp_sync u_flush_ack_sync (
    .clk   (clk_reg),
    .rst_n (reg_rst_n),
    .d     (flush_ack_level),
    .q     (flush_ack_seen)
  );

  // ----------------------------------------------------------------------
  // clk_core side
  // ----------------------------------------------------------------------

  // The request synchronizer is not reset by core_rst_n. The core must see
  // a request that is still raised when its own reset ends, and must keep
  // an acknowledge given before that reset until the request falls.
  stp_sync u_request_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (request_level),
    .q     (request_seen)
  );

  stp_sync u_flush_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (flush_level),
    .q     (flush_seen)
  );

  assign capture    = request_seen && !busy && !ack_level;
  assign completion = core_rst_n && busy && access_done;

  // Access sequencing
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      busy            <= 1'b0;
      access_valid    <= 1'b0;
      flush_ack_level <= 1'b0;
    end else begin
      access_valid <= capture;

      if (capture) begin
        busy <= 1'b1;
      end else if (access_done) begin
        busy <= 1'b0;
      end

      flush_ack_level <= flush_seen
                      && (flush_ack_level || (!request_seen && !busy && !ack_level));
    end
  end

  // Acknowledge level
  // Cleared by the falling request rather than by core_rst_n, so that an
  // access acknowledged before a core reset completes with its own data
  // and is not performed a second time.
  always_ff @(posedge clk_core) begin
    if (!request_seen) begin
      ack_level <= 1'b0;
    end else if (completion) begin
      ack_level <= 1'b1;
    end
  end

  // Captured access
  stp_clock_gate u_capture_gate (
    .clk         (clk_core),
    .enable      (capture || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!core_rst_n) begin
      access_write   <= 1'b0;
      access_address <= 10'd0;
      access_wdata   <= 32'd0;
    end else begin
      access_write   <= held_write;
      access_address <= held_address;
      access_wdata   <= held_wdata;
    end
  end

  // Response data
  // No reset, for the same reason as the acknowledge level.
  stp_clock_gate u_response_gate (
    .clk         (clk_core),
    .enable      (completion),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= access_rdata;
  end

endmodule
