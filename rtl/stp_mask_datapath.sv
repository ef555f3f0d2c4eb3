// ----------------------------------------------------------------------
// stp_mask_datapath.sv    Skin distance, weight lookup and limits
// ----------------------------------------------------------------------

module stp_mask_datapath (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         pixel_valid,
  input  logic         pixel_sof,
  input  logic         pixel_eol,
  input  logic         pixel_eof,
  input  logic [9:0]   pixel_luma,
  input  logic [9:0]   pixel_cb,
  input  logic [9:0]   pixel_cr,

  input  logic [9:0]   active_mean_cb,
  input  logic [9:0]   active_mean_cr,
  input  logic [15:0]  active_inv_bb,
  input  logic [15:0]  active_inv_br,
  input  logic [15:0]  active_inv_rr,

  input  logic         ctrl_mask_enable,
  input  logic [4:0]   dist_shift,
  input  logic [7:0]   hue_scale,
  input  logic [7:0]   sat_scale,
  input  logic [9:0]   luma_min,
  input  logic [9:0]   luma_max,
  input  logic [511:0] weight_table,

  output logic         pix_out_valid,
  output logic         pix_out_sof,
  output logic         pix_out_eol,
  output logic         pix_out_eof,
  output logic [7:0]   pix_out_weight,
  output logic [7:0]   pix_out_hue_limit,
  output logic [7:0]   pix_out_sat_cap
);

  // ----------------------------------------------------------------------
  // Markers of stages 1 to 9 (valid, sof, eol, eof)
  // ----------------------------------------------------------------------

  logic [9:1][3:0] markers;

  always_ff @(posedge clk) begin
    if (!rst_n)
      markers <= '0;
    else
      markers <= {markers[8:1], {pixel_valid, pixel_sof, pixel_eol, pixel_eof}};
  end

  // ----------------------------------------------------------------------
  // Stage 1: deltas and model snapshot
  // ----------------------------------------------------------------------

  // The inverse travels with the pixel for one stage, so that the mean and
  // the inverse of a pixel always come from the same frame start.
  logic signed [10:0] s1_delta_cb;
  logic signed [10:0] s1_delta_cr;
  logic        [15:0] s1_inv_bb;
  logic signed [15:0] s1_inv_br;
  logic        [15:0] s1_inv_rr;
  logic               s1_luma_ok;

  always_ff @(posedge clk) begin
    s1_delta_cb <= $signed({1'b0, pixel_cb}) - $signed({1'b0, active_mean_cb});
    s1_delta_cr <= $signed({1'b0, pixel_cr}) - $signed({1'b0, active_mean_cr});
    s1_inv_bb   <= active_inv_bb;
    s1_inv_br   <= active_inv_br;
    s1_inv_rr   <= active_inv_rr;
    s1_luma_ok  <= (pixel_luma >= luma_min) && (pixel_luma <= luma_max);
  end

  // ----------------------------------------------------------------------
  // Stage 2: inverse times delta, split at delta bit 6
  // ----------------------------------------------------------------------

  logic signed [6:0] s1_cb_low;
  logic signed [4:0] s1_cb_high;
  logic signed [6:0] s1_cr_low;
  logic signed [4:0] s1_cr_high;
  logic signed [16:0] s1_inv_bb_signed;
  logic signed [16:0] s1_inv_rr_signed;

  assign s1_cb_low        = $signed({1'b0, s1_delta_cb[5:0]});
  assign s1_cb_high       = s1_delta_cb[10:6];
  assign s1_cr_low        = $signed({1'b0, s1_delta_cr[5:0]});
  assign s1_cr_high       = s1_delta_cr[10:6];
  assign s1_inv_bb_signed = $signed({1'b0, s1_inv_bb});
  assign s1_inv_rr_signed = $signed({1'b0, s1_inv_rr});

  logic signed [23:0] s2_bb_low;
  logic signed [23:0] s2_bb_high;
  logic signed [23:0] s2_br_cr_low;
  logic signed [23:0] s2_br_cr_high;
  logic signed [23:0] s2_br_cb_low;
  logic signed [23:0] s2_br_cb_high;
  logic signed [23:0] s2_rr_low;
  logic signed [23:0] s2_rr_high;
  logic signed [10:0] s2_delta_cb;
  logic signed [10:0] s2_delta_cr;
  logic               s2_luma_ok;

  always_ff @(posedge clk) begin
    s2_bb_low     <= s1_inv_bb_signed * s1_cb_low;
    s2_bb_high    <= s1_inv_bb_signed * s1_cb_high;
    s2_br_cr_low  <= s1_inv_br * s1_cr_low;
    s2_br_cr_high <= s1_inv_br * s1_cr_high;
    s2_br_cb_low  <= s1_inv_br * s1_cb_low;
    s2_br_cb_high <= s1_inv_br * s1_cb_high;
    s2_rr_low     <= s1_inv_rr_signed * s1_cr_low;
    s2_rr_high    <= s1_inv_rr_signed * s1_cr_high;
    s2_delta_cb   <= s1_delta_cb;
    s2_delta_cr   <= s1_delta_cr;
    s2_luma_ok    <= s1_luma_ok;
  end

  // ----------------------------------------------------------------------
  // Stage 3: row terms of the inverse product
  // ----------------------------------------------------------------------

  // term_cb = inv_bb * delta_cb + inv_br * delta_cr
  // term_cr = inv_br * delta_cb + inv_rr * delta_cr
  logic signed [27:0] s3_term_cb;
  logic signed [27:0] s3_term_cr;
  logic signed [10:0] s3_delta_cb;
  logic signed [10:0] s3_delta_cr;
  logic               s3_luma_ok;

  always_ff @(posedge clk) begin
    s3_term_cb  <= 28'(s2_bb_low) + (28'(s2_bb_high) <<< 6)
                 + 28'(s2_br_cr_low) + (28'(s2_br_cr_high) <<< 6);
    s3_term_cr  <= 28'(s2_br_cb_low) + (28'(s2_br_cb_high) <<< 6)
                 + 28'(s2_rr_low) + (28'(s2_rr_high) <<< 6);
    s3_delta_cb <= s2_delta_cb;
    s3_delta_cr <= s2_delta_cr;
    s3_luma_ok  <= s2_luma_ok;
  end

  // ----------------------------------------------------------------------
  // Stage 4: delta times row term, split into 4, 4 and 3 delta bits
  // ----------------------------------------------------------------------

  logic signed [4:0] s3_cb_digit0;
  logic signed [4:0] s3_cb_digit1;
  logic signed [2:0] s3_cb_digit2;
  logic signed [4:0] s3_cr_digit0;
  logic signed [4:0] s3_cr_digit1;
  logic signed [2:0] s3_cr_digit2;

  assign s3_cb_digit0 = $signed({1'b0, s3_delta_cb[3:0]});
  assign s3_cb_digit1 = $signed({1'b0, s3_delta_cb[7:4]});
  assign s3_cb_digit2 = s3_delta_cb[10:8];
  assign s3_cr_digit0 = $signed({1'b0, s3_delta_cr[3:0]});
  assign s3_cr_digit1 = $signed({1'b0, s3_delta_cr[7:4]});
  assign s3_cr_digit2 = s3_delta_cr[10:8];

  logic signed [32:0] s4_cb_part0;
  logic signed [32:0] s4_cb_part1;
  logic signed [32:0] s4_cb_part2;
  logic signed [32:0] s4_cr_part0;
  logic signed [32:0] s4_cr_part1;
  logic signed [32:0] s4_cr_part2;
  logic               s4_luma_ok;

  always_ff @(posedge clk) begin
    s4_cb_part0 <= s3_term_cb * s3_cb_digit0;
    s4_cb_part1 <= s3_term_cb * s3_cb_digit1;
    s4_cb_part2 <= s3_term_cb * s3_cb_digit2;
    s4_cr_part0 <= s3_term_cr * s3_cr_digit0;
    s4_cr_part1 <= s3_term_cr * s3_cr_digit1;
    s4_cr_part2 <= s3_term_cr * s3_cr_digit2;
    s4_luma_ok  <= s3_luma_ok;
  end

  // ----------------------------------------------------------------------
  // Stage 5: quadratic form
  // ----------------------------------------------------------------------

  // Both axes' partial products are summed here in one carry-save tree, so
  // that the next cycle has no carry chain. The capture flops of the index
  // sit by the weight lookup, and its cycle also carries the wire there.
  logic signed [38:0] s5_distance;
  logic               s5_luma_ok;

  always_ff @(posedge clk) begin
    s5_distance <= 39'(s4_cb_part0) + (39'(s4_cb_part1) <<< 4) + (39'(s4_cb_part2) <<< 8)
                 + 39'(s4_cr_part0) + (39'(s4_cr_part1) <<< 4) + (39'(s4_cr_part2) <<< 8);
    s5_luma_ok  <= s4_luma_ok;
  end

  // ----------------------------------------------------------------------
  // Stage 6: distance index
  // ----------------------------------------------------------------------

  // A negative form (possible only with an indefinite default model) takes
  // index 0.
  logic [37:0] s5_shifted;
  logic [5:0]  s5_index;

  assign s5_shifted = s5_distance[37:0] >> dist_shift;

  always_comb begin
    if (s5_distance[38])
      s5_index = 6'd0;
    else if (|s5_shifted[37:6])
      s5_index = 6'd63;
    else
      s5_index = s5_shifted[5:0];
  end

  logic [5:0] s6_index;
  logic       s6_luma_ok;

  always_ff @(posedge clk) begin
    s6_index   <= s5_index;
    s6_luma_ok <= s5_luma_ok;
  end

  // ----------------------------------------------------------------------
  // Stage 7: weight lookup
  // ----------------------------------------------------------------------

  logic [7:0] s7_weight;

  always_ff @(posedge clk) begin
    s7_weight  <= (ctrl_mask_enable && s6_luma_ok) ? weight_table[{s6_index, 3'b000} +: 8] : 8'd0;
  end

  // ----------------------------------------------------------------------
  // Stage 8: weight times scales, split at scale bit 4
  // ----------------------------------------------------------------------

  logic [11:0] s8_hue_low;
  logic [11:0] s8_hue_high;
  logic [11:0] s8_sat_low;
  logic [11:0] s8_sat_high;
  logic [7:0]  s8_weight;

  always_ff @(posedge clk) begin
    s8_hue_low  <= s7_weight * hue_scale[3:0];
    s8_hue_high <= s7_weight * hue_scale[7:4];
    s8_sat_low  <= s7_weight * sat_scale[3:0];
    s8_sat_high <= s7_weight * sat_scale[7:4];
    s8_weight   <= s7_weight;
  end

  // ----------------------------------------------------------------------
  // Stage 9: limits
  // ----------------------------------------------------------------------

  // 255 - p equals ~p for an 8-bit p
  logic [7:0] s8_hue_product;
  logic [7:0] s8_sat_product;

  assign s8_hue_product = 8'((16'(s8_hue_low) + (16'(s8_hue_high) << 4)) >> 8);
  assign s8_sat_product = 8'((16'(s8_sat_low) + (16'(s8_sat_high) << 4)) >> 8);

  logic [7:0] s9_weight;
  logic [7:0] s9_hue_limit;
  logic [7:0] s9_sat_cap;

  always_ff @(posedge clk) begin
    s9_weight    <= s8_weight;
    s9_hue_limit <= ~s8_hue_product;
    s9_sat_cap   <= ~s8_sat_product;
  end

  // ----------------------------------------------------------------------
  // Stage 10: output registers
  // ----------------------------------------------------------------------

  // The data stages have no reset, so the outputs are forced to zero
  // without a valid pixel. Nothing else lies in front of the output
  // registers, which sit at the pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_out_valid     <= 1'b0;
      pix_out_sof       <= 1'b0;
      pix_out_eol       <= 1'b0;
      pix_out_eof       <= 1'b0;
      pix_out_weight    <= '0;
      pix_out_hue_limit <= '0;
      pix_out_sat_cap   <= '0;
    end else begin
      pix_out_valid     <= markers[9][3];
      pix_out_sof       <= markers[9][2];
      pix_out_eol       <= markers[9][1];
      pix_out_eof       <= markers[9][0];
      pix_out_weight    <= markers[9][3] ? s9_weight : 8'd0;
      pix_out_hue_limit <= markers[9][3] ? s9_hue_limit : 8'd0;
      pix_out_sat_cap   <= markers[9][3] ? s9_sat_cap : 8'd0;
    end
  end

endmodule
