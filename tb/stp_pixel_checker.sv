// ----------------------------------------------------------------------
// stp_pixel_checker.sv    Pixel port checker against the skin model
// ----------------------------------------------------------------------

module stp_pixel_checker
  import stp_bench_pkg::*;
  import stp_skin_model_pkg::*;
#(
  parameter int LATENCY = 12
) (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       pix_in_valid,
  input  logic       pix_in_sof,
  input  logic       pix_in_eol,
  input  logic       pix_in_eof,
  input  logic [9:0] pix_in_y,
  input  logic [9:0] pix_in_cb,
  input  logic [9:0] pix_in_cr,
  input  logic       pix_out_valid,
  input  logic       pix_out_sof,
  input  logic       pix_out_eol,
  input  logic       pix_out_eof,
  input  logic [7:0] pix_out_weight,
  input  logic [7:0] pix_out_hue_limit,
  input  logic [7:0] pix_out_sat_cap
);

  localparam int CANDIDATES = 4;
  localparam int FRAME_RING = 8;

  // Why a model is in use: the inversion status codes, then two of the
  // bench's own
  localparam int CAUSE_COMPUTED = 0;
  localparam int CAUSE_LATE     = 4;
  localparam int CAUSE_NO_RUN   = 5;
  localparam int CAUSE_RESET    = 6;

  // Cycles from pix_in_eof to the next pix_in_sof at the pins that still
  // give the computed model
  int unsigned inversion_cycles = 285;

  // ----------------------------------------------------------------------
  // Bench controls
  // ----------------------------------------------------------------------

  // Register values that the mask and the model use. The bench changes them
  // only while no frame is streaming, after the register write completed.
  mask_config_t config_now;

  // Box sets: the one in use, and one that a commit will bring in at some
  // frame start that the bench cannot predict to the cycle
  box_set_t    boxes_now;
  box_set_t    boxes_next;
  bit          boxes_pending   = 1'b0;
  longint      boxes_settle_at = 0;

  int unsigned pixels_checked  = 0;
  int unsigned frames_checked  = 0;
  int unsigned latency_measured = 0;
  int unsigned mismatch_reports = 0;
  int unsigned ambiguous_frames = 0;

  // Racing commits that the frame before the candidates took, or left to
  // the frame after
  int unsigned commits_taken_early = 0;
  int unsigned commits_taken_late  = 0;

  // ----------------------------------------------------------------------
  // Reset model
  // ----------------------------------------------------------------------

  // The block's flops are reset on every edge at which the second stage of
  // its reset synchronizer is low.
  logic   core_sync1;
  logic   core_sync2;
  longint cycle;
  int     reset_edges;
  int     quiet_cycles;
  bit     armed;

  // ----------------------------------------------------------------------
  // Frames and candidate models
  // ----------------------------------------------------------------------

  // A frame may be masked with one of up to four models: the box set before
  // or after a pending commit, each computed or replaced by the default
  // when the inversion time is within a cycle or two of the frame gap. The
  // outputs of the frame rule candidates out; none may be left.
  typedef struct {
    int           count;
    model_t       model    [CANDIDATES];
    int           cause    [CANDIDATES];
    bit           new_set  [CANDIDATES];
    bit           alive    [CANDIDATES];
  } frame_record_t;

  frame_record_t frames [FRAME_RING];
  int unsigned   frame_in;

  // Accumulation of the frame in progress, one per box-set hypothesis
  bit            accumulating;
  int            hypotheses;
  box_set_t      hypothesis_boxes [2];
  bit            hypothesis_new   [2];
  sums_t         stats            [2];
  int unsigned   pixel_x;
  int unsigned   pixel_y;

  // Result of the last finished frame, taken at the next frame start
  bit            result_ready;
  longint        result_eof_cycle;
  int            result_count;
  sums_t         result_stats [2];
  bit            result_new   [2];

  // Model in use before any frame finished, after reset
  frame_record_t current;

  typedef struct {
    bit          valid;
    bit          sof;
    bit          eol;
    bit          eof;
    int unsigned frame;
    logic [9:0]  luma;
    logic [9:0]  cb;
    logic [9:0]  cr;
    logic [7:0]  weight    [CANDIDATES];
    logic [7:0]  hue_limit [CANDIDATES];
    logic [7:0]  sat_cap   [CANDIDATES];
  } expected_t;

  expected_t     pipe [LATENCY];

  // Latency measurement at the pins
  longint        sof_in_cycle;
  bit            sof_in_seen;

  // ----------------------------------------------------------------------
  // Functions
  // ----------------------------------------------------------------------

  function automatic void reset_state();
    config_now        = reset_config();
    boxes_now         = '{default: '0};
    boxes_next        = '{default: '0};
    boxes_pending     = 1'b0;
    accumulating      = 1'b0;
    result_ready      = 1'b0;
    current.count     = 1;
    current.model[0]  = '0;
    current.cause[0]  = CAUSE_RESET;
    current.new_set[0]  = 1'b0;
    current.alive[0]    = 1'b1;
    frames[frame_in % FRAME_RING] = current;
    for (int s = 0; s < LATENCY; s++)
      pipe[s].valid = 1'b0;
  endfunction

  // Bench call: a commit of this box set is on its way
  function automatic void expect_boxes(input box_set_t boxes);
    if (boxes_pending)
      boxes_now = boxes_next;
    boxes_next      = boxes;
    boxes_pending   = 1'b1;
    boxes_settle_at = 0;
  endfunction

  // Bench call: the commit happens within margin cycles from now; frames
  // that start later use the new set
  function automatic void boxes_committed(input int margin);
    if (boxes_pending && boxes_settle_at == 0)
      boxes_settle_at = cycle + margin;
  endfunction

  // Bench call: a box set that takes effect at once (no frame streaming)
  function automatic void set_boxes(input box_set_t boxes);
    boxes_now     = boxes;
    boxes_pending = 1'b0;
  endfunction

  // The single candidate left for the frame at the pins, or for the frame
  // that many frames before it, for status checks
  function automatic bit settled_model(output model_t model, output int cause,
                                       input int unsigned back = 0);
    frame_record_t record = frames[(frame_in - back) % FRAME_RING];
    int            alive  = 0;
    for (int c = 0; c < record.count; c++)
      if (record.alive[c]) begin
        alive++;
        model = record.model[c];
        cause = record.cause[c];
      end
    return alive == 1;
  endfunction

  function automatic void start_frame();
    frame_record_t record;
    int            gap;

    // Model for this frame: the result of the frame before if its inversion
    // finished in time, else the default registers
    record.count = 0;
    if (result_ready) begin
      gap = int'(cycle - result_eof_cycle);
      for (int h = 0; h < result_count; h++) begin
        invert_result_t result;
        result = invert(result_stats[h], config_now.det_floor);
        if (gap < int'(inversion_cycles))
          record.cause[h] = CAUSE_LATE;
        else
          record.cause[h] = int'(result.status);
        record.model[h]   = (record.cause[h] == CAUSE_COMPUTED) ? result.model
                                                                : model_t'(config_now.default_model);
        record.new_set[h] = result_new[h];
        record.alive[h]   = 1'b1;
      end
      record.count = result_count;
      result_ready = 1'b0;
    end else begin
      record.count      = 1;
      record.model[0]   = model_t'(config_now.default_model);
      record.cause[0]   = CAUSE_NO_RUN;
      record.new_set[0] = 1'b0;
      record.alive[0]   = 1'b1;
    end
    frame_in++;
    frames[frame_in % FRAME_RING] = record;

    // Accumulation for this frame
    if (boxes_pending && boxes_settle_at != 0 && cycle >= boxes_settle_at) begin
      boxes_now     = boxes_next;
      boxes_pending = 1'b0;
    end
    hypotheses          = boxes_pending ? 2 : 1;
    hypothesis_boxes[0] = boxes_now;
    hypothesis_new[0]   = 1'b0;
    hypothesis_boxes[1] = boxes_next;
    hypothesis_new[1]   = 1'b1;
    for (int h = 0; h < 2; h++)
      stats[h] = '{default: '0};
    accumulating = 1'b1;
    pixel_x      = 0;
    pixel_y      = 0;
  endfunction

  function automatic void end_frame();
    result_ready     = 1'b1;
    result_eof_cycle = cycle;
    result_count     = hypotheses;
    for (int h = 0; h < hypotheses; h++) begin
      result_stats[h] = stats[h];
      result_new[h]   = hypothesis_new[h];
    end
    accumulating = 1'b0;
  endfunction

  // The outputs of a frame tell which box set the frame before it used. A
  // frame that is known to have used the new set settles the commit.
  function automatic void settle_frame(input int unsigned frame);
    frame_record_t record = frames[frame % FRAME_RING];
    bit            old_alive = 1'b0;
    bit            new_alive = 1'b0;
    for (int c = 0; c < record.count; c++)
      if (record.alive[c]) begin
        if (record.new_set[c])
          new_alive = 1'b1;
        else
          old_alive = 1'b1;
      end
    if (record.count > 1 && new_alive != old_alive) begin
      if (new_alive)
        commits_taken_early++;
      else
        commits_taken_late++;
    end
    if (new_alive && !old_alive && boxes_pending) begin
      boxes_now     = boxes_next;
      boxes_pending = 1'b0;
      if (accumulating && hypotheses == 2) begin
        hypotheses          = 1;
        stats[0]            = stats[1];
        hypothesis_boxes[0] = hypothesis_boxes[1];
        hypothesis_new[0]   = 1'b0;
      end
    end
  endfunction

  // ----------------------------------------------------------------------
  // Per-cycle check
  // ----------------------------------------------------------------------

  always @(posedge clk_core) begin
    bit            reset_edge;
    bit            matched;
    expected_t     oldest;
    expected_t     entry;
    frame_record_t record;
    mask_t         result;

    reset_edge = !core_sync2;
    core_sync1 <= rst_core_n;
    core_sync2 <= core_sync1;
    cycle      <= cycle + 1;

    // Outputs are judged only once a reset has surely reached every flop
    if (reset_edge) begin
      reset_edges++;
      if (reset_edges >= 3)
        armed = 1'b1;
    end else begin
      reset_edges = 0;
    end

    // Output side
    oldest = pipe[LATENCY-1];
    if (oldest.valid) begin
      record  = frames[oldest.frame % FRAME_RING];
      matched = 1'b0;
      if (!pix_out_valid)
        fail_pixel("pix_out_valid low where a pixel was due", oldest);
      else if (pix_out_sof !== oldest.sof || pix_out_eol !== oldest.eol || pix_out_eof !== oldest.eof)
        fail_pixel($sformatf("markers sof %b eol %b eof %b, expected %b %b %b", pix_out_sof, pix_out_eol,
                             pix_out_eof, oldest.sof, oldest.eol, oldest.eof), oldest);
      else begin
        for (int c = 0; c < record.count; c++) begin
          if (!record.alive[c])
            continue;
          if (pix_out_weight == oldest.weight[c] && pix_out_hue_limit == oldest.hue_limit[c]
              && pix_out_sat_cap == oldest.sat_cap[c])
            matched = 1'b1;
          else
            record.alive[c] = 1'b0;
        end
        if (!matched)
          fail_pixel($sformatf("weight %0d hue_limit %0d sat_cap %0d match no model of the frame",
                               pix_out_weight, pix_out_hue_limit, pix_out_sat_cap), oldest);
        else begin
          frames[oldest.frame % FRAME_RING] = record;
          pixels_checked++;
        end
        if (oldest.eof) begin
          frames_checked++;
          if (record.count > 1)
            ambiguous_frames++;
          settle_frame(oldest.frame);
        end
      end
      if (oldest.sof && sof_in_seen && latency_measured == 0)
        latency_measured = int'(cycle - sof_in_cycle);
    end else if (armed && pix_out_valid) begin
      fail("pix_out_valid high where no pixel was due");
    end else if (armed && (pix_out_weight != 0 || pix_out_hue_limit != 0 || pix_out_sat_cap != 0)) begin
      fail($sformatf("result fields %0d %0d %0d without pix_out_valid", pix_out_weight,
                     pix_out_hue_limit, pix_out_sat_cap));
    end else if (armed && quiet_cycles > LATENCY
                 && (pix_out_sof !== oldest.sof || pix_out_eol !== oldest.eol || pix_out_eof !== oldest.eof)) begin
      // Markers travel with every cycle, valid or not; the first cycles
      // after a reset depend on which stages it clears
      fail($sformatf("markers %b %b %b without pix_out_valid, presented %b %b %b 12 cycles before",
                     pix_out_sof, pix_out_eol, pix_out_eof, oldest.sof, oldest.eol, oldest.eof));
    end

    // Pipeline
    for (int s = LATENCY - 1; s > 0; s--)
      pipe[s] = pipe[s-1];
    entry.valid = 1'b0;
    entry.sof   = pix_in_sof;
    entry.eol   = pix_in_eol;
    entry.eof   = pix_in_eof;
    if (reset_edge)
      quiet_cycles = 0;
    else if (quiet_cycles <= LATENCY)
      quiet_cycles++;

    // Input side
    if (reset_edge) begin
      reset_state();
    end else if (pix_in_valid) begin
      if (pix_in_sof) begin
        start_frame();
        if (!sof_in_seen) begin
          sof_in_seen  = 1'b1;
          sof_in_cycle = cycle;
        end
      end

      entry.valid = 1'b1;
      entry.sof   = pix_in_sof;
      entry.eol   = pix_in_eol;
      entry.eof   = pix_in_eof;
      entry.frame = frame_in;
      entry.luma  = pix_in_y;
      entry.cb    = pix_in_cb;
      entry.cr    = pix_in_cr;
      begin
        record = frames[frame_in % FRAME_RING];
        for (int c = 0; c < record.count; c++) begin
          result = mask(record.model[c], pix_in_y, pix_in_cb, pix_in_cr, config_now.mask_enable,
                        config_now.dist_shift, config_now.hue_scale, config_now.sat_scale,
                        config_now.luma_min, config_now.luma_max, config_now.weight_table);
          entry.weight[c]    = result.weight;
          entry.hue_limit[c] = result.hue_limit;
          entry.sat_cap[c]   = result.sat_cap;
        end
      end

      if (accumulating) begin
        for (int h = 0; h < hypotheses; h++)
          stats[h] = accumulate(stats[h], 1'b0,
                                pixel_in_boxes(hypothesis_boxes[h].boxes, hypothesis_boxes[h].count,
                                               coordinate(pixel_x), coordinate(pixel_y))
                                && luma_in_range(pix_in_y, config_now.luma_min, config_now.luma_max),
                                pix_in_cb, pix_in_cr);
        if (pix_in_eol) begin
          pixel_x = 0;
          pixel_y++;
        end else begin
          pixel_x++;
        end
        if (pix_in_eof)
          end_frame();
      end
    end
    pipe[0] = entry;
  end

  // Coordinates stop at 4095, which lies outside every box
  function automatic logic [11:0] coordinate(input int unsigned value);
    return (value > 4095) ? 12'd4095 : 12'(value);
  endfunction

  function automatic void fail_pixel(input string text, input expected_t expected);
    frame_record_t record = frames[expected.frame % FRAME_RING];
    fail($sformatf("pixel (y %0d, cb %0d, cr %0d) of frame %0d: %s; first model gives %0d %0d %0d",
                   expected.luma, expected.cb, expected.cr, expected.frame, text,
                   expected.weight[0], expected.hue_limit[0], expected.sat_cap[0]));
    if (mismatch_reports++ == 0)
      for (int c = 0; c < record.count; c++)
        $display("  model %0d: mean %0d %0d inverse %0d %0d %0d cause %0d", c,
                 record.model[c].mean_cb, record.model[c].mean_cr, record.model[c].inv_bb,
                 $signed(record.model[c].inv_br), record.model[c].inv_rr, record.cause[c]);
  endfunction

  initial begin
    core_sync1   = 1'b1;
    core_sync2   = 1'b1;
    reset_edges  = 0;
    quiet_cycles = 0;
    armed        = 1'b0;
    cycle        = 0;
    frame_in     = 0;
    sof_in_seen  = 1'b0;
    sof_in_cycle = 0;
    pixel_x      = 0;
    pixel_y      = 0;
    hypotheses   = 1;
    result_count = 0;
    result_eof_cycle = 0;
    reset_state();
  end

endmodule
