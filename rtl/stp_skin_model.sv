// ----------------------------------------------------------------------
// stp_skin_model.sv    Box sets, chroma statistics and active model
// ----------------------------------------------------------------------

module stp_skin_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         frame_start,
  input  logic         pixel_valid,
  input  logic         pixel_sof,
  input  logic         pixel_eof,
  input  logic [9:0]   pixel_luma,
  input  logic [9:0]   pixel_cb,
  input  logic [9:0]   pixel_cr,
  input  logic [11:0]  pixel_x,
  input  logic [11:0]  pixel_y,

  input  logic         ctrl_sw_box_select,
  input  logic         sw_box_commit,
  input  logic [4:0]   sw_box_count,
  input  logic [767:0] sw_boxes,
  input  logic [4:0]   detected_count,
  input  logic [767:0] detected_boxes,

  input  logic [9:0]   luma_min,
  input  logic [9:0]   luma_max,
  input  logic [31:0]  det_floor,
  input  logic [9:0]   default_mean_cb,
  input  logic [9:0]   default_mean_cr,
  input  logic [15:0]  default_inv_bb,
  input  logic [15:0]  default_inv_br,
  input  logic [15:0]  default_inv_rr,

  output logic         model_active,
  output logic         model_fallback,
  output logic [9:0]   active_mean_cb,
  output logic [9:0]   active_mean_cr,
  output logic [15:0]  active_inv_bb,
  output logic [15:0]  active_inv_br,
  output logic [15:0]  active_inv_rr
);

  localparam int BOXES = 16;

  // ----------------------------------------------------------------------
  // Software box set
  // ----------------------------------------------------------------------

  logic         software_clk;
  logic [4:0]   software_count;
  logic [767:0] software_boxes;

  stp_clock_gate u_software_gate (
    .clk         (clk),
    .enable      (sw_box_commit | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (software_clk)
  );

  // Boxes beyond the count are never used, so only the count is reset
  always_ff @(posedge software_clk) begin
    if (!rst_n)
      software_count <= '0;
    else
      software_count <= sw_box_count;
  end

  always_ff @(posedge software_clk) begin
    software_boxes <= sw_boxes;
  end

  // ----------------------------------------------------------------------
  // Frame-start registers: active box set and active model
  // ----------------------------------------------------------------------

  logic         frame_clk;
  logic [4:0]   selected_count;
  logic [15:0]  active_used;
  logic [767:0] active_boxes;
  logic         result_ready;
  logic [9:0]   result_mean_cb;
  logic [9:0]   result_mean_cr;
  logic [15:0]  result_inv_bb;
  logic [15:0]  result_inv_br;
  logic [15:0]  result_inv_rr;

  assign selected_count = ctrl_sw_box_select ? software_count : detected_count;

  stp_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  // A count above 16 uses all 16 boxes
  always_ff @(posedge frame_clk) begin
    if (!rst_n)
      active_used <= '0;
    else
      for (int i = 0; i < BOXES; i++)
        active_used[i] <= (5'(i) < selected_count);
  end

  always_ff @(posedge frame_clk) begin
    active_boxes <= ctrl_sw_box_select ? software_boxes : detected_boxes;
  end

  always_ff @(posedge frame_clk) begin
    if (!rst_n) begin
      model_active   <= 1'b0;
      model_fallback <= 1'b0;
      active_mean_cb <= '0;
      active_mean_cr <= '0;
      active_inv_bb  <= '0;
      active_inv_br  <= '0;
      active_inv_rr  <= '0;
    end else if (result_ready) begin
      model_active   <= 1'b1;
      model_fallback <= 1'b0;
      active_mean_cb <= result_mean_cb;
      active_mean_cr <= result_mean_cr;
      active_inv_bb  <= result_inv_bb;
      active_inv_br  <= result_inv_br;
      active_inv_rr  <= result_inv_rr;
    end else begin
      model_active   <= 1'b0;
      model_fallback <= 1'b1;
      active_mean_cb <= default_mean_cb;
      active_mean_cr <= default_mean_cr;
      active_inv_bb  <= default_inv_bb;
      active_inv_br  <= default_inv_br;
      active_inv_rr  <= default_inv_rr;
    end
  end

  // ----------------------------------------------------------------------
  // Frame tracking
  // ----------------------------------------------------------------------

  logic frame_open;
  logic in_frame;

  assign in_frame = pixel_valid & (pixel_sof | frame_open);

  always_ff @(posedge clk) begin
    if (!rst_n)
      frame_open <= 1'b0;
    else if (pixel_valid)
      frame_open <= (pixel_sof | frame_open) & ~pixel_eof;
  end

  // ----------------------------------------------------------------------
  // Accumulation stage 1: box tests and partial squares
  // ----------------------------------------------------------------------

  // A frame start cancels an end-of-frame marker still in this pipeline,
  // because the sums of that frame are about to be restarted.
  logic [15:0] in_box;

  always_comb begin
    for (int i = 0; i < BOXES; i++)
      in_box[i] = active_used[i]
                & (pixel_x >= active_boxes[48*i +: 12])
                & (pixel_y >= active_boxes[48*i + 12 +: 12])
                & (pixel_x <  active_boxes[48*i + 24 +: 12])
                & (pixel_y <  active_boxes[48*i + 36 +: 12]);
  end

  logic        a1_luma_taken;
  logic [15:0] a1_in_box;
  logic        a1_first;
  logic        a1_last;
  logic [9:0]  a1_cb;
  logic [9:0]  a1_cr;
  logic [14:0] a1_cb2_low;
  logic [14:0] a1_cb2_high;
  logic [14:0] a1_cr2_low;
  logic [14:0] a1_cr2_high;
  logic [14:0] a1_cbcr_low;
  logic [14:0] a1_cbcr_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a1_luma_taken <= 1'b0;
      a1_in_box     <= '0;
      a1_first      <= 1'b0;
      a1_last       <= 1'b0;
    end else begin
      a1_luma_taken <= in_frame && (pixel_luma >= luma_min) && (pixel_luma <= luma_max);
      a1_in_box     <= in_box;
      a1_first      <= pixel_valid & pixel_sof;
      a1_last       <= in_frame & pixel_eof & ~frame_start;
    end
  end

  always_ff @(posedge clk) begin
    a1_cb        <= pixel_cb;
    a1_cr        <= pixel_cr;
    a1_cb2_low   <= pixel_cb * pixel_cb[4:0];
    a1_cb2_high  <= pixel_cb * pixel_cb[9:5];
    a1_cr2_low   <= pixel_cr * pixel_cr[4:0];
    a1_cr2_high  <= pixel_cr * pixel_cr[9:5];
    a1_cbcr_low  <= pixel_cb * pixel_cr[4:0];
    a1_cbcr_high <= pixel_cb * pixel_cr[9:5];
  end

  // ----------------------------------------------------------------------
  // Accumulation stage 2: take decision and squares
  // ----------------------------------------------------------------------

  logic        a2_take;
  logic        a2_first;
  logic        a2_last;
  logic [9:0]  a2_cb;
  logic [9:0]  a2_cr;
  logic [19:0] a2_cb2;
  logic [19:0] a2_cr2;
  logic [19:0] a2_cbcr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a2_take  <= 1'b0;
      a2_first <= 1'b0;
      a2_last  <= 1'b0;
    end else begin
      a2_take  <= a1_luma_taken & (a1_in_box != '0);
      a2_first <= a1_first;
      a2_last  <= a1_last & ~frame_start;
    end
  end

  always_ff @(posedge clk) begin
    a2_cb   <= a1_cb;
    a2_cr   <= a1_cr;
    a2_cb2  <= 20'(a1_cb2_low) + (20'(a1_cb2_high) << 5);
    a2_cr2  <= 20'(a1_cr2_low) + (20'(a1_cr2_high) << 5);
    a2_cbcr <= 20'(a1_cbcr_low) + (20'(a1_cbcr_high) << 5);
  end

  // ----------------------------------------------------------------------
  // Accumulation stage 3: sums
  // ----------------------------------------------------------------------

  // Widths hold 4095 x 4095 pixels of 10-bit chroma, the most that the
  // saturating coordinates can place inside boxes in one frame. The sums
  // need no reset because every frame start restarts them.
  logic        sums_clk;
  logic [23:0] pixel_count;
  logic [33:0] sum_cb;
  logic [33:0] sum_cr;
  logic [43:0] sum_cb2;
  logic [43:0] sum_cr2;
  logic [43:0] sum_cbcr;
  logic        inversion_start;

  stp_clock_gate u_sums_gate (
    .clk         (clk),
    .enable      (a2_take | a2_first),
    .test_enable (scan_en),
    .gated_clk   (sums_clk)
  );

  always_ff @(posedge sums_clk) begin
    pixel_count <= (a2_first ? 24'd0 : pixel_count) + 24'(a2_take);
    sum_cb      <= (a2_first ? 34'd0 : sum_cb)      + (a2_take ? 34'(a2_cb)   : 34'd0);
    sum_cr      <= (a2_first ? 34'd0 : sum_cr)      + (a2_take ? 34'(a2_cr)   : 34'd0);
    sum_cb2     <= (a2_first ? 44'd0 : sum_cb2)     + (a2_take ? 44'(a2_cb2)  : 44'd0);
    sum_cr2     <= (a2_first ? 44'd0 : sum_cr2)     + (a2_take ? 44'(a2_cr2)  : 44'd0);
    sum_cbcr    <= (a2_first ? 44'd0 : sum_cbcr)    + (a2_take ? 44'(a2_cbcr) : 44'd0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      inversion_start <= 1'b0;
    else
      inversion_start <= a2_last & ~frame_start;
  end

  // ----------------------------------------------------------------------
  // Inversion
  // ----------------------------------------------------------------------

  stp_skin_inverter u_inverter (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (inversion_start),
    .cancel       (frame_start),
    .pixel_count  (pixel_count),
    .sum_cb       (sum_cb),
    .sum_cr       (sum_cr),
    .sum_cb2      (sum_cb2),
    .sum_cr2      (sum_cr2),
    .sum_cbcr     (sum_cbcr),
    .det_floor    (det_floor),
    .result_ready (result_ready),
    .mean_cb      (result_mean_cb),
    .mean_cr      (result_mean_cr),
    .inv_bb       (result_inv_bb),
    .inv_br       (result_inv_br),
    .inv_rr       (result_inv_rr)
  );

endmodule
