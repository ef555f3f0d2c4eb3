// ----------------------------------------------------------------------
// stp_top.sv    Skin-tone protection block, top level
// ----------------------------------------------------------------------

module stp_top
  import stp_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_reg,
  // rst_core_n is sampled by the domain's synchronizer and clears the AXI
  // read port's reset synchronizer at once.
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rst_core_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         rst_reg_n,

  input  logic         pix_in_valid,
  input  logic         pix_in_sof,
  input  logic         pix_in_eol,
  input  logic         pix_in_eof,
  input  logic [9:0]   pix_in_y,
  input  logic [9:0]   pix_in_cb,
  input  logic [9:0]   pix_in_cr,

  output logic         pix_out_valid,
  output logic         pix_out_sof,
  output logic         pix_out_eol,
  output logic         pix_out_eof,
  output logic [7:0]   pix_out_weight,
  output logic [7:0]   pix_out_hue_limit,
  output logic [7:0]   pix_out_sat_cap,

  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [3:0]   axi_arid,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic [3:0]   axi_rid,

  input  logic         reg_req,
  input  logic         reg_wr,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int DATA_BITS = LANES * ENTRY_BITS;

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  logic core_rst_n;
  logic reg_rst_n;

  stp_reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_pin_n  (rst_core_n),
    .rst_sync_n (core_rst_n)
  );

  // The AXI read port's own reset: axi_arvalid falls with the pin
  // (Interface, section 3.2)
  logic axi_rst_n;

  stp_reset_async_sync u_axi_reset (
    .clk         (clk_core),
    .rst_pin_n   (rst_core_n),
    .rst_async_n (axi_rst_n)
  );

  stp_reset_sync u_reg_reset (
    .clk        (clk_reg),
    .rst_pin_n  (rst_reg_n),
    .rst_sync_n (reg_rst_n)
  );

  // ----------------------------------------------------------------------
  // Register port and register block
  // ----------------------------------------------------------------------

  logic                    access_valid;
  logic                    access_write;
  logic [9:0]              access_address;
  logic [31:0]             access_wdata;
  logic                    access_done;
  logic [31:0]             access_rdata;

  logic                    ctrl_pass_enable;
  logic                    ctrl_mask_enable;
  logic                    ctrl_sw_box_select;
  logic                    ctrl_stop;
  logic [39:4]             pyramid_base;
  logic [4:0]              level_first;
  logic [4:0]              level_last;
  logic [4:0]              dist_shift;
  logic [7:0]              hue_scale;
  logic [7:0]              sat_scale;
  logic [31:0]             det_floor;
  logic [9:0]              default_mean_cb;
  logic [9:0]              default_mean_cr;
  logic [15:0]             default_inv_bb;
  logic [15:0]             default_inv_br;
  logic [15:0]             default_inv_rr;
  logic [9:0]              luma_min;
  logic [9:0]              luma_max;
  logic [64*8-1:0]         weight_table;
  logic                    sw_box_commit;
  logic [4:0]              sw_box_count;
  logic [16*48-1:0]        sw_boxes;
  logic                    feat_wr_valid;
  logic [8:0]              feat_wr_addr;
  logic [FEATURE_BITS-1:0] feat_wr_data;
  logic                    classifier_loaded;

  stp_register_cdc u_register_cdc (
    .clk_reg        (clk_reg),
    .reg_rst_n      (reg_rst_n),
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_wr         (reg_wr),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  // Pass, skin and engine status
  logic                    pass_running;
  logic                    pass_start;
  logic                    pass_stopping;
  logic                    pass_commit;
  logic                    axi_error;
  logic                    box_overflow;
  logic                    model_fallback;
  logic                    model_active;
  logic [4:0]              detected_count;
  logic [16*48-1:0]        detected_boxes;
  logic [9:0]              active_mean_cb;
  logic [9:0]              active_mean_cr;
  logic [15:0]             active_inv_bb;
  logic [15:0]             active_inv_br;
  logic [15:0]             active_inv_rr;
  logic [ENGINES-1:0]      conflict;
  logic [ENGINES-1:0]      feature_step;

  stp_register_block u_register_block (
    .clk_core           (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .access_done        (access_done),
    .access_rdata       (access_rdata),
    .ctrl_pass_enable   (ctrl_pass_enable),
    .ctrl_mask_enable   (ctrl_mask_enable),
    .ctrl_sw_box_select (ctrl_sw_box_select),
    .ctrl_stop          (ctrl_stop),
    .pyramid_base       (pyramid_base),
    .level_first        (level_first),
    .level_last         (level_last),
    .dist_shift         (dist_shift),
    .hue_scale          (hue_scale),
    .sat_scale          (sat_scale),
    .det_floor          (det_floor),
    .default_mean_cb    (default_mean_cb),
    .default_mean_cr    (default_mean_cr),
    .default_inv_bb     (default_inv_bb),
    .default_inv_br     (default_inv_br),
    .default_inv_rr     (default_inv_rr),
    .luma_min           (luma_min),
    .luma_max           (luma_max),
    .weight_table       (weight_table),
    .sw_box_commit      (sw_box_commit),
    .sw_box_count       (sw_box_count),
    .sw_boxes           (sw_boxes),
    .feat_wr_valid      (feat_wr_valid),
    .feat_wr_addr       (feat_wr_addr),
    .feat_wr_data       (feat_wr_data),
    .classifier_loaded  (classifier_loaded),
    .pass_running       (pass_running),
    .pass_start         (pass_start),
    .pass_commit        (pass_commit),
    .axi_error          (axi_error),
    .box_overflow       (box_overflow),
    .model_fallback     (model_fallback),
    .model_active       (model_active),
    .detected_count     (detected_count),
    .detected_boxes     (detected_boxes),
    .active_mean_cb     (active_mean_cb),
    .active_mean_cr     (active_mean_cr),
    .active_inv_bb      (active_inv_bb),
    .active_inv_br      (active_inv_br),
    .active_inv_rr      (active_inv_rr),
    .conflict           (conflict),
    .feature_step       (feature_step)
  );

  // ----------------------------------------------------------------------
  // Pixel input, skin model and mask
  // ----------------------------------------------------------------------

  logic        frame_start;
  logic        pixel_valid;
  logic        pixel_sof;
  logic        pixel_eol;
  logic        pixel_eof;
  logic [9:0]  pixel_luma;
  logic [9:0]  pixel_cb;
  logic [9:0]  pixel_cr;
  logic [11:0] pixel_x;
  logic [11:0] pixel_y;

  stp_pixel_input u_pixel_input (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .pix_in_valid (pix_in_valid),
    .pix_in_sof   (pix_in_sof),
    .pix_in_eol   (pix_in_eol),
    .pix_in_eof   (pix_in_eof),
    .pix_in_y     (pix_in_y),
    .pix_in_cb    (pix_in_cb),
    .pix_in_cr    (pix_in_cr),
    .frame_start  (frame_start),
    .pixel_valid  (pixel_valid),
    .pixel_sof    (pixel_sof),
    .pixel_eol    (pixel_eol),
    .pixel_eof    (pixel_eof),
    .pixel_luma   (pixel_luma),
    .pixel_cb     (pixel_cb),
    .pixel_cr     (pixel_cr),
    .pixel_x      (pixel_x),
    .pixel_y      (pixel_y)
  );

  stp_skin_model u_skin_model (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .frame_start        (frame_start),
    .pixel_valid        (pixel_valid),
    .pixel_sof          (pixel_sof),
    .pixel_eof          (pixel_eof),
    .pixel_luma         (pixel_luma),
    .pixel_cb           (pixel_cb),
    .pixel_cr           (pixel_cr),
    .pixel_x            (pixel_x),
    .pixel_y            (pixel_y),
    .ctrl_sw_box_select (ctrl_sw_box_select),
    .sw_box_commit      (sw_box_commit),
    .sw_box_count       (sw_box_count),
    .sw_boxes           (sw_boxes),
    .detected_count     (detected_count),
    .detected_boxes     (detected_boxes),
    .luma_min           (luma_min),
    .luma_max           (luma_max),
    .det_floor          (det_floor),
    .default_mean_cb    (default_mean_cb),
    .default_mean_cr    (default_mean_cr),
    .default_inv_bb     (default_inv_bb),
    .default_inv_br     (default_inv_br),
    .default_inv_rr     (default_inv_rr),
    .model_active       (model_active),
    .model_fallback     (model_fallback),
    .active_mean_cb     (active_mean_cb),
    .active_mean_cr     (active_mean_cr),
    .active_inv_bb      (active_inv_bb),
    .active_inv_br      (active_inv_br),
    .active_inv_rr      (active_inv_rr)
  );

  stp_mask_datapath u_mask_datapath (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .pixel_valid       (pixel_valid),
    .pixel_sof         (pixel_sof),
    .pixel_eol         (pixel_eol),
    .pixel_eof         (pixel_eof),
    .pixel_luma        (pixel_luma),
    .pixel_cb          (pixel_cb),
    .pixel_cr          (pixel_cr),
    .active_mean_cb    (active_mean_cb),
    .active_mean_cr    (active_mean_cr),
    .active_inv_bb     (active_inv_bb),
    .active_inv_br     (active_inv_br),
    .active_inv_rr     (active_inv_rr),
    .ctrl_mask_enable  (ctrl_mask_enable),
    .dist_shift        (dist_shift),
    .hue_scale         (hue_scale),
    .sat_scale         (sat_scale),
    .luma_min          (luma_min),
    .luma_max          (luma_max),
    .weight_table      (weight_table),
    .pix_out_valid     (pix_out_valid),
    .pix_out_sof       (pix_out_sof),
    .pix_out_eol       (pix_out_eol),
    .pix_out_eof       (pix_out_eof),
    .pix_out_weight    (pix_out_weight),
    .pix_out_hue_limit (pix_out_hue_limit),
    .pix_out_sat_cap   (pix_out_sat_cap)
  );

  // ----------------------------------------------------------------------
  // Pass control, tile fetch and integral builder
  // ----------------------------------------------------------------------

  logic         walk_start;
  logic [39:4]  pass_base;
  logic [4:0]   pass_level_first;
  logic [4:0]   pass_level_last;
  logic         fetch_idle;
  logic         halves_free;
  logic         tile_built;
  logic         tile_error;
  logic         last_hitmap_taken;

  stp_pass_control u_pass_control (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .frame_start       (frame_start),
    .pass_enable       (ctrl_pass_enable),
    .classifier_loaded (classifier_loaded),
    .stop              (ctrl_stop),
    .pyramid_base      (pyramid_base),
    .level_first       (level_first),
    .level_last        (level_last),
    .fetch_idle        (fetch_idle),
    .halves_free       (halves_free),
    .tile_built        (tile_built),
    .tile_error        (tile_error),
    .last_hitmap_taken (last_hitmap_taken),
    .pass_running      (pass_running),
    .pass_start        (pass_start),
    .pass_stopping     (pass_stopping),
    .pass_commit       (pass_commit),
    .walk_start        (walk_start),
    .axi_error         (axi_error),
    .pass_base         (pass_base),
    .pass_level_first  (pass_level_first),
    .pass_level_last   (pass_level_last)
  );

  logic         fill_free;
  logic         fill_half;
  logic         tile_claim;
  logic [4:0]   claim_level;
  logic [4:0]   claim_tile_x;
  logic [3:0]   claim_tile_y;
  logic         claim_last;
  logic [5:0]   tile_rows;
  logic [5:0]   tile_bytes;
  logic         beat_valid;
  logic [1:0]   beat_slice;
  logic         beat_row_end;
  logic [127:0] beat_data;
  logic         row_free;

  stp_tile_fetch u_tile_fetch (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .ar_rst_n         (axi_rst_n),
    .scan_en          (scan_en),
    .walk_start       (walk_start),
    .pass_stopping    (pass_stopping),
    .pass_base        (pass_base),
    .pass_level_first (pass_level_first),
    .pass_level_last  (pass_level_last),
    .fill_free        (fill_free),
    .tile_claim       (tile_claim),
    .claim_level      (claim_level),
    .claim_tile_x     (claim_tile_x),
    .claim_tile_y     (claim_tile_y),
    .claim_last       (claim_last),
    .tile_built       (tile_built),
    .tile_error       (tile_error),
    .fetch_idle       (fetch_idle),
    .tile_rows        (tile_rows),
    .tile_bytes       (tile_bytes),
    .beat_valid       (beat_valid),
    .beat_slice       (beat_slice),
    .beat_row_end     (beat_row_end),
    .beat_data        (beat_data),
    .row_free         (row_free),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arid         (axi_arid),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .axi_rid          (axi_rid)
  );

  logic                 write_valid;
  logic                 write_half;
  logic [5:0]           write_y;
  logic [3:0]           write_quad;
  logic [DATA_BITS-1:0] write_data;
  logic                 write_urgent;
  logic                 write_accept;

  stp_integral_builder u_integral_builder (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .pass_stopping (pass_stopping),
    .tile_claim    (tile_claim),
    .fill_half     (fill_half),
    .tile_rows     (tile_rows),
    .tile_bytes    (tile_bytes),
    .beat_valid    (beat_valid),
    .beat_slice    (beat_slice),
    .beat_row_end  (beat_row_end),
    .beat_data     (beat_data),
    .row_free      (row_free),
    .write_valid   (write_valid),
    .write_half    (write_half),
    .write_y       (write_y),
    .write_quad    (write_quad),
    .write_data    (write_data),
    .write_urgent  (write_urgent),
    .write_accept  (write_accept),
    .tile_built    (tile_built)
  );

  // ----------------------------------------------------------------------
  // Buffer halves, dispatch and box merge
  // ----------------------------------------------------------------------

  logic         dispatch_valid;
  logic         dispatch_half;
  logic [4:0]   dispatch_level;
  logic [4:0]   dispatch_tile_x;
  logic [3:0]   dispatch_tile_y;
  logic         dispatch_error;
  logic         group_sent;
  logic         group_sent_half;
  logic         tile_closed;
  logic [5:0]   finish_count;
  logic [511:0] hit_set;
  logic         hitmap_valid;
  logic         hitmap_ready;
  logic [4:0]   hitmap_level;
  logic [4:0]   hitmap_tile_x;
  logic [3:0]   hitmap_tile_y;
  logic [255:0] hitmap_bits;

  stp_half_control u_half_control (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .pass_start        (pass_start),
    .pass_stopping     (pass_stopping),
    .fill_half         (fill_half),
    .fill_free         (fill_free),
    .tile_claim        (tile_claim),
    .claim_level       (claim_level),
    .claim_tile_x      (claim_tile_x),
    .claim_tile_y      (claim_tile_y),
    .claim_last        (claim_last),
    .tile_built        (tile_built),
    .tile_error        (tile_error),
    .dispatch_valid    (dispatch_valid),
    .dispatch_half     (dispatch_half),
    .dispatch_level    (dispatch_level),
    .dispatch_tile_x   (dispatch_tile_x),
    .dispatch_tile_y   (dispatch_tile_y),
    .dispatch_error    (dispatch_error),
    .group_sent        (group_sent),
    .group_sent_half   (group_sent_half),
    .tile_closed       (tile_closed),
    .finish_count      (finish_count),
    .hit_set           (hit_set),
    .hitmap_valid      (hitmap_valid),
    .hitmap_ready      (hitmap_ready),
    .hitmap_level      (hitmap_level),
    .hitmap_tile_x     (hitmap_tile_x),
    .hitmap_tile_y     (hitmap_tile_y),
    .hitmap_bits       (hitmap_bits),
    .halves_free       (halves_free),
    .last_hitmap_taken (last_hitmap_taken)
  );

  logic [ENGINES-1:0]       grp_valid;
  logic [ENGINES-1:0]       grp_ready;
  logic [ENGINES-1:0]       grp_half;
  logic [4*ENGINES-1:0]     grp_row;
  logic [4*ENGINES-1:0]     grp_col;
  logic [LANES*ENGINES-1:0] grp_mask;
  logic [ENGINES-1:0]       done_valid;
  logic [ENGINES-1:0]       done_half;
  logic [4*ENGINES-1:0]     done_row;
  logic [4*ENGINES-1:0]     done_col;
  logic [LANES*ENGINES-1:0] hit_mask;

  stp_dispatcher u_dispatcher (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .pass_stopping   (pass_stopping),
    .dispatch_valid  (dispatch_valid),
    .dispatch_half   (dispatch_half),
    .dispatch_level  (dispatch_level),
    .dispatch_tile_x (dispatch_tile_x),
    .dispatch_tile_y (dispatch_tile_y),
    .dispatch_error  (dispatch_error),
    .group_sent      (group_sent),
    .group_sent_half (group_sent_half),
    .tile_closed     (tile_closed),
    .finish_count    (finish_count),
    .hit_set         (hit_set),
    .grp_valid       (grp_valid),
    .grp_ready       (grp_ready),
    .grp_half        (grp_half),
    .grp_row         (grp_row),
    .grp_col         (grp_col),
    .grp_mask        (grp_mask),
    .done_valid      (done_valid),
    .done_half       (done_half),
    .done_row        (done_row),
    .done_col        (done_col),
    .hit_mask        (hit_mask)
  );

  stp_box_merge u_box_merge (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .hitmap_valid   (hitmap_valid),
    .hitmap_ready   (hitmap_ready),
    .hitmap_level   (hitmap_level),
    .hitmap_tile_x  (hitmap_tile_x),
    .hitmap_tile_y  (hitmap_tile_y),
    .hitmap_bits    (hitmap_bits),
    .pass_start     (pass_start),
    .pass_commit    (pass_commit),
    .box_overflow   (box_overflow),
    .detected_count (detected_count),
    .detected_boxes (detected_boxes)
  );

  // ----------------------------------------------------------------------
  // Bank array
  // ----------------------------------------------------------------------

  logic [ENGINES-1:0]               bank_req_valid;
  logic [ENGINES-1:0]               bank_req_half;
  logic [6*ENGINES-1:0]             bank_req_x;
  logic [6*ENGINES-1:0]             bank_req_y;
  logic [BANK_TAG_BITS*ENGINES-1:0] bank_req_tag;
  logic [ENGINES-1:0]               bank_credit;
  logic [ENGINES-1:0]               bank_rsp_valid;
  logic [BANK_TAG_BITS*ENGINES-1:0] bank_rsp_tag;
  logic [DATA_BITS*ENGINES-1:0]     bank_rsp_data;

  stp_bank_array u_bank_array (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .req_valid    (bank_req_valid),
    .req_half     (bank_req_half),
    .req_x        (bank_req_x),
    .req_y        (bank_req_y),
    .req_tag      (bank_req_tag),
    .credit       (bank_credit),
    .rsp_valid    (bank_rsp_valid),
    .rsp_tag      (bank_rsp_tag),
    .rsp_data     (bank_rsp_data),
    .conflict     (conflict),
    .write_valid  (write_valid),
    .write_half   (write_half),
    .write_y      (write_y),
    .write_quad   (write_quad),
    .write_data   (write_data),
    .write_urgent (write_urgent),
    .write_accept (write_accept)
  );

  // ----------------------------------------------------------------------
  // Cascade engines
  // ----------------------------------------------------------------------

  // Top chain k enters engine k / 4 as its chain k % 4. The flow puts
  // the top's own scan segments ahead of each partition chain.
  stp_engine u_engine0 (
    .clk_core          (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0]),
    .grp_valid         (grp_valid[0]),
    .grp_ready         (grp_ready[0]),
    .grp_half          (grp_half[0]),
    .grp_row           (grp_row[4*0 +: 4]),
    .grp_col           (grp_col[4*0 +: 4]),
    .grp_mask          (grp_mask[LANES*0 +: LANES]),
    .done_valid        (done_valid[0]),
    .done_half         (done_half[0]),
    .done_row          (done_row[4*0 +: 4]),
    .done_col          (done_col[4*0 +: 4]),
    .hit_mask          (hit_mask[LANES*0 +: LANES]),
    .bank_req_valid    (bank_req_valid[0]),
    .bank_req_half     (bank_req_half[0]),
    .bank_req_x        (bank_req_x[6*0 +: 6]),
    .bank_req_y        (bank_req_y[6*0 +: 6]),
    .bank_req_tag      (bank_req_tag[BANK_TAG_BITS*0 +: BANK_TAG_BITS]),
    .bank_credit       (bank_credit[0]),
    .bank_rsp_valid    (bank_rsp_valid[0]),
    .bank_rsp_tag      (bank_rsp_tag[BANK_TAG_BITS*0 +: BANK_TAG_BITS]),
    .bank_rsp_data     (bank_rsp_data[DATA_BITS*0 +: DATA_BITS]),
    .feat_wr_valid     (feat_wr_valid),
    .feat_wr_addr      (feat_wr_addr),
    .feat_wr_data      (feat_wr_data),
    .perf_feature_step (feature_step[0])
  );

  stp_engine u_engine1 (
    .clk_core          (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4]),
    .grp_valid         (grp_valid[1]),
    .grp_ready         (grp_ready[1]),
    .grp_half          (grp_half[1]),
    .grp_row           (grp_row[4*1 +: 4]),
    .grp_col           (grp_col[4*1 +: 4]),
    .grp_mask          (grp_mask[LANES*1 +: LANES]),
    .done_valid        (done_valid[1]),
    .done_half         (done_half[1]),
    .done_row          (done_row[4*1 +: 4]),
    .done_col          (done_col[4*1 +: 4]),
    .hit_mask          (hit_mask[LANES*1 +: LANES]),
    .bank_req_valid    (bank_req_valid[1]),
    .bank_req_half     (bank_req_half[1]),
    .bank_req_x        (bank_req_x[6*1 +: 6]),
    .bank_req_y        (bank_req_y[6*1 +: 6]),
    .bank_req_tag      (bank_req_tag[BANK_TAG_BITS*1 +: BANK_TAG_BITS]),
    .bank_credit       (bank_credit[1]),
    .bank_rsp_valid    (bank_rsp_valid[1]),
    .bank_rsp_tag      (bank_rsp_tag[BANK_TAG_BITS*1 +: BANK_TAG_BITS]),
    .bank_rsp_data     (bank_rsp_data[DATA_BITS*1 +: DATA_BITS]),
    .feat_wr_valid     (feat_wr_valid),
    .feat_wr_addr      (feat_wr_addr),
    .feat_wr_data      (feat_wr_data),
    .perf_feature_step (feature_step[1])
  );

  stp_engine u_engine2 (
    .clk_core          (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8]),
    .grp_valid         (grp_valid[2]),
    .grp_ready         (grp_ready[2]),
    .grp_half          (grp_half[2]),
    .grp_row           (grp_row[4*2 +: 4]),
    .grp_col           (grp_col[4*2 +: 4]),
    .grp_mask          (grp_mask[LANES*2 +: LANES]),
    .done_valid        (done_valid[2]),
    .done_half         (done_half[2]),
    .done_row          (done_row[4*2 +: 4]),
    .done_col          (done_col[4*2 +: 4]),
    .hit_mask          (hit_mask[LANES*2 +: LANES]),
    .bank_req_valid    (bank_req_valid[2]),
    .bank_req_half     (bank_req_half[2]),
    .bank_req_x        (bank_req_x[6*2 +: 6]),
    .bank_req_y        (bank_req_y[6*2 +: 6]),
    .bank_req_tag      (bank_req_tag[BANK_TAG_BITS*2 +: BANK_TAG_BITS]),
    .bank_credit       (bank_credit[2]),
    .bank_rsp_valid    (bank_rsp_valid[2]),
    .bank_rsp_tag      (bank_rsp_tag[BANK_TAG_BITS*2 +: BANK_TAG_BITS]),
    .bank_rsp_data     (bank_rsp_data[DATA_BITS*2 +: DATA_BITS]),
    .feat_wr_valid     (feat_wr_valid),
    .feat_wr_addr      (feat_wr_addr),
    .feat_wr_data      (feat_wr_data),
    .perf_feature_step (feature_step[2])
  );

  stp_engine u_engine3 (
    .clk_core          (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12]),
    .grp_valid         (grp_valid[3]),
    .grp_ready         (grp_ready[3]),
    .grp_half          (grp_half[3]),
    .grp_row           (grp_row[4*3 +: 4]),
    .grp_col           (grp_col[4*3 +: 4]),
    .grp_mask          (grp_mask[LANES*3 +: LANES]),
    .done_valid        (done_valid[3]),
    .done_half         (done_half[3]),
    .done_row          (done_row[4*3 +: 4]),
    .done_col          (done_col[4*3 +: 4]),
    .hit_mask          (hit_mask[LANES*3 +: LANES]),
    .bank_req_valid    (bank_req_valid[3]),
    .bank_req_half     (bank_req_half[3]),
    .bank_req_x        (bank_req_x[6*3 +: 6]),
    .bank_req_y        (bank_req_y[6*3 +: 6]),
    .bank_req_tag      (bank_req_tag[BANK_TAG_BITS*3 +: BANK_TAG_BITS]),
    .bank_credit       (bank_credit[3]),
    .bank_rsp_valid    (bank_rsp_valid[3]),
    .bank_rsp_tag      (bank_rsp_tag[BANK_TAG_BITS*3 +: BANK_TAG_BITS]),
    .bank_rsp_data     (bank_rsp_data[DATA_BITS*3 +: DATA_BITS]),
    .feat_wr_valid     (feat_wr_valid),
    .feat_wr_addr      (feat_wr_addr),
    .feat_wr_data      (feat_wr_data),
    .perf_feature_step (feature_step[3])
  );

endmodule
