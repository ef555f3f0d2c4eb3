// ----------------------------------------------------------------------
// stp_bank_model.sv    Behavioural bank array for one engine
// ----------------------------------------------------------------------

module stp_bank_model
  import stp_pkg::*;
  import stp_bench_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_n,
  input  logic                        bank_req_valid,
  input  logic                        bank_req_half,
  input  logic [5:0]                  bank_req_x,
  input  logic [5:0]                  bank_req_y,
  input  logic [5:0]                  bank_req_tag,
  output logic                        bank_credit,
  output logic                        bank_rsp_valid,
  output logic [5:0]                  bank_rsp_tag,
  output logic [LANES*ENTRY_BITS-1:0] bank_rsp_data
);

  // ----------------------------------------------------------------------
  // Bench controls
  // ----------------------------------------------------------------------

  // Grant probability per cycle, and whether the grant takes a random
  // queued request rather than the oldest one
  int unsigned grant_permille = 600;
  bit          out_of_order   = 1'b1;

  int unsigned requests       = 0;
  int unsigned tags_peak      = 0;

  logic [ENTRY_BITS-1:0] entries [2][TILE_ENTRIES][TILE_ENTRIES];

  function automatic void load_entry(input int half, input int x, input int y,
                                     input logic [ENTRY_BITS-1:0] value);
    entries[half][x][y] = value;
  endfunction

  // ----------------------------------------------------------------------
  // Queue, grant and return pipeline
  // ----------------------------------------------------------------------

  // A request registered at edge 1 may be granted in the cycle before
  // edge 2. The credit leaves a flop at that edge and the data two edges
  // later, which is the top's timing without contention.
  typedef struct {
    logic       half;
    logic [5:0] x;
    logic [5:0] y;
    logic [5:0] tag;
  } request_t;

  localparam int RETURN_STAGES = 2;

  request_t    queue [$];
  bit          tag_busy [64];
  int unsigned tags_in_flight;
  bit          stage_valid [RETURN_STAGES];
  request_t    stage       [RETURN_STAGES];
  int          credits;
  bit          credit_sent;
  bit          credit_counted;
  bit          credit_taken;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      queue.delete();
      for (int s = 0; s < RETURN_STAGES; s++)
        stage_valid[s] = 1'b0;
      for (int t = 0; t < 64; t++)
        tag_busy[t] = 1'b0;
      tags_in_flight = 0;
      credits         = BANK_CREDITS;
      credit_sent     = 1'b0;
      credit_counted  = 1'b0;
      credit_taken    = 1'b0;
      bank_credit    <= 1'b0;
      bank_rsp_valid <= 1'b0;
      bank_rsp_tag   <= '0;
      bank_rsp_data  <= '0;
    end else begin
      request_t granted;
      request_t done;
      request_t request;
      bit       grant;
      int       index;

      // Return stage
      if (stage_valid[RETURN_STAGES-1]) begin
        done = stage[RETURN_STAGES-1];
        tag_busy[done.tag] = 1'b0;
        tags_in_flight--;
        bank_rsp_valid <= 1'b1;
        bank_rsp_tag   <= done.tag;
        for (int k = 0; k < LANES; k++)
          bank_rsp_data[ENTRY_BITS*k +: ENTRY_BITS] <= entries[done.half][int'(done.x) + k][done.y];
      end else begin
        bank_rsp_valid <= 1'b0;
        bank_rsp_tag   <= 6'($urandom_range(63, 0));
        bank_rsp_data  <= {LANES{44'($urandom()) ^ {$urandom(), 12'h0}}};
      end
      for (int s = RETURN_STAGES - 1; s > 0; s--) begin
        stage_valid[s] = stage_valid[s-1];
        stage[s]       = stage[s-1];
      end

      // Grant
      grant = (queue.size() != 0) && ($urandom_range(999, 0) < grant_permille);
      if (grant) begin
        index   = out_of_order ? $urandom_range(queue.size() - 1, 0) : 0;
        granted = queue[index];
        queue.delete(index);
      end
      stage_valid[0] = grant;
      stage[0]       = granted;
      bank_credit   <= grant;

      // A credit granted at edge G pulses in the cycle after G, reaches the
      // engine's counter at G+1 and carries a request flop loaded from G+2
      // on, which is sampled here from G+3 on.
      if (credit_taken)
        credits++;
      credit_taken   = credit_counted;
      credit_counted = credit_sent;
      credit_sent    = grant;

      // Request
      if (bank_req_valid) begin
        requests++;
        if (credits == 0)
          fail("engine sent a bank request without a credit");
        else
          credits--;
        if (int'(bank_req_x) + LANES > TILE_ENTRIES || int'(bank_req_y) >= TILE_ENTRIES)
          fail($sformatf("bank request at x %0d y %0d outside the tile", bank_req_x, bank_req_y));
        // A tag names the slot and corner that the data is added to, so it
        // may not be reused before its response
        if (tag_busy[bank_req_tag])
          fail($sformatf("bank request with tag %0d, which is still in flight", bank_req_tag));
        tag_busy[bank_req_tag] = 1'b1;
        tags_in_flight++;
        if (tags_in_flight > tags_peak)
          tags_peak = tags_in_flight;
        request.half = bank_req_half;
        request.x    = bank_req_x;
        request.y    = bank_req_y;
        request.tag  = bank_req_tag;
        queue.push_back(request);
        if (queue.size() > BANK_CREDITS)
          fail("top request queue of the engine overflowed");
      end
    end
  end

  // Requests queued or on their way back, the response register included
  function automatic int unsigned outstanding();
    int unsigned count = queue.size() + (bank_rsp_valid ? 1 : 0);
    for (int s = 0; s < RETURN_STAGES; s++)
      count += stage_valid[s] ? 1 : 0;
    return count;
  endfunction

  initial begin
    for (int t = 0; t < 64; t++)
      tag_busy[t] = 1'b0;
    tags_in_flight = 0;
    bank_credit    = 1'b0;
    bank_rsp_valid = 1'b0;
    bank_rsp_tag   = '0;
    bank_rsp_data  = '0;
    credits        = BANK_CREDITS;
    credit_sent    = 1'b0;
    credit_counted = 1'b0;
    credit_taken   = 1'b0;
    for (int s = 0; s < RETURN_STAGES; s++)
      stage_valid[s] = 1'b0;
  end

endmodule
