// ----------------------------------------------------------------------
// stp_top_tb.sv    Self-checking testbench of the top level
// ----------------------------------------------------------------------

module stp_top_tb;

  import stp_pkg::*;
  import stp_bench_pkg::*;
  import stp_model_pkg::*;
  import stp_skin_model_pkg::*;

  localparam int    PIXEL_LATENCY    = 12;
  localparam int    INVERSION_CYCLES = 64;
  localparam real   REG_PERIOD_NS    = 5.0;
  localparam string CLASSIFIER_FILE  = "tests/cases/reference_classifier.hex";
  localparam string PYRAMID_FILE     = "tests/cases/reference_pyramid.hex";

  // ----------------------------------------------------------------------
  // Clocks, resets and watchdog
  // ----------------------------------------------------------------------

  real    core_period_ns;
  real    reg_phase_ns;
  string  test_name;
  logic   clk_core;
  logic   clk_reg;
  logic   rst_core_n;
  logic   rst_reg_n;
  longint cycle;
  longint watchdog_cycles;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.952;
    clk_core = 1'b0;
    forever #(core_period_ns / 2.0) clk_core = !clk_core;
  end

  // The register clock starts at an odd phase, so that its edges walk
  // across those of clk_core
  initial begin
    clk_reg      = 1'b0;
    reg_phase_ns = 1.37;
    #(reg_phase_ns);
    forever #(REG_PERIOD_NS / 2.0) clk_reg = !clk_reg;
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still busy after %0d cycles", test_name, cycle));
      $finish;
    end
  end

  // ----------------------------------------------------------------------
  // Design and bench models
  // ----------------------------------------------------------------------

  logic         pix_in_valid;
  logic         pix_in_sof;
  logic         pix_in_eol;
  logic         pix_in_eof;
  logic [9:0]   pix_in_y;
  logic [9:0]   pix_in_cb;
  logic [9:0]   pix_in_cr;
  logic         pix_out_valid;
  logic         pix_out_sof;
  logic         pix_out_eol;
  logic         pix_out_eof;
  logic [7:0]   pix_out_weight;
  logic [7:0]   pix_out_hue_limit;
  logic [7:0]   pix_out_sat_cap;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [3:0]   axi_arid;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic [3:0]   axi_rid;
  logic         reg_req;
  logic         reg_wr;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  stp_top dut (
    .clk_core          (clk_core),
    .clk_reg           (clk_reg),
    .rst_core_n        (rst_core_n),
    .rst_reg_n         (rst_reg_n),
    .pix_in_valid      (pix_in_valid),
    .pix_in_sof        (pix_in_sof),
    .pix_in_eol        (pix_in_eol),
    .pix_in_eof        (pix_in_eof),
    .pix_in_y          (pix_in_y),
    .pix_in_cb         (pix_in_cb),
    .pix_in_cr         (pix_in_cr),
    .pix_out_valid     (pix_out_valid),
    .pix_out_sof       (pix_out_sof),
    .pix_out_eol       (pix_out_eol),
    .pix_out_eof       (pix_out_eof),
    .pix_out_weight    (pix_out_weight),
    .pix_out_hue_limit (pix_out_hue_limit),
    .pix_out_sat_cap   (pix_out_sat_cap),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
    .axi_arid          (axi_arid),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast),
    .axi_rid           (axi_rid),
    .reg_req           (reg_req),
    .reg_wr            (reg_wr),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .scan_en           (1'b0),
    .scan_in           (16'd0),
    .scan_out          (scan_out)
  );

  stp_reg_driver u_register (
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .rst_core_n (rst_core_n),
    .reg_req    (reg_req),
    .reg_wr     (reg_wr),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  stp_pixel_source u_source (
    .clk_core     (clk_core),
    .pix_in_valid (pix_in_valid),
    .pix_in_sof   (pix_in_sof),
    .pix_in_eol   (pix_in_eol),
    .pix_in_eof   (pix_in_eof),
    .pix_in_y     (pix_in_y),
    .pix_in_cb    (pix_in_cb),
    .pix_in_cr    (pix_in_cr)
  );

  stp_pixel_checker #(
    .LATENCY (PIXEL_LATENCY)
  ) u_checker (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .pix_in_valid      (pix_in_valid),
    .pix_in_sof        (pix_in_sof),
    .pix_in_eol        (pix_in_eol),
    .pix_in_eof        (pix_in_eof),
    .pix_in_y          (pix_in_y),
    .pix_in_cb         (pix_in_cb),
    .pix_in_cr         (pix_in_cr),
    .pix_out_valid     (pix_out_valid),
    .pix_out_sof       (pix_out_sof),
    .pix_out_eol       (pix_out_eol),
    .pix_out_eof       (pix_out_eof),
    .pix_out_weight    (pix_out_weight),
    .pix_out_hue_limit (pix_out_hue_limit),
    .pix_out_sat_cap   (pix_out_sat_cap)
  );

  stp_axi_slave u_memory (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arid    (axi_arid),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rid     (axi_rid)
  );

  // ----------------------------------------------------------------------
  // Reference data and model server
  // ----------------------------------------------------------------------

  pyramid_t    pyramid;
  classifier_t reference_classifier;
  classifier_t other_classifier;
  classifier_t model_classifier;

  // Requests to the model. Each model function has one call site, as the
  // simulator inlines and unrolls model functions into every caller.
  event        model_request;
  event        model_done;
  int          model_first;
  int          model_last;
  int          model_marked_tile;
  table_t      model_table;
  longint      model_lane_features;
  int          model_tiles;
  int          model_hits;
  tile_t       model_tile_list [$];
  tile_entries_t model_entries;
  int          model_tile_step = 16;

  always begin
    int           groups;
    int           group_features;
    logic [255:0] hits;

    @(model_request);
    pass_tiles(model_first, model_last, model_tile_list);
    model_table         = '0;
    model_lane_features = 0;
    model_hits          = 0;
    model_tiles         = model_tile_list.size();
    for (int index = 0; index < model_tiles; index++) begin
      tile_entries(pyramid, model_tile_list[index], model_entries);
      hits = tile_hit_map(model_classifier, model_entries, model_tile_list[index], groups, group_features);
      if (index == model_marked_tile)
        hits = '0;
      else
        model_lane_features += longint'(LANES) * longint'(group_features);
      model_hits += $countones(hits);

      // Window order as merge_map takes it, written out with variable
      // bounds to keep the merge step out of an unrolled loop
      for (int j = 0; j < model_tile_step; j++)
        for (int i = 0; i < model_tile_step; i++)
          if (hits[16*j + i])
            model_table = merge_step(model_table, hit_box(int'(model_tile_list[index].level),
                                                          int'(model_tile_list[index].tile_x),
                                                          int'(model_tile_list[index].tile_y), i, j));
    end
    -> model_done;
  end

  task automatic run_model(input int first, input int last, input int marked_tile,
                           const ref classifier_t classifier);
    model_first       = first;
    model_last        = last;
    model_marked_tile = marked_tile;
    model_classifier  = classifier;
    -> model_request;
    @(model_done);
  endtask

  task automatic read_inputs();
    int file;
    file = $fopen(CLASSIFIER_FILE, "r");
    if (file == 0)
      fail($sformatf("%s cannot be read", CLASSIFIER_FILE));
    else
      $fclose(file);
    $readmemh(PYRAMID_FILE, pyramid);
    $readmemh(CLASSIFIER_FILE, reference_classifier);
    if (geometry_mismatches() != 0)
      fail("model geometry differs from the package tables");
  endtask

  // A second classifier: leaves swapped in every feature, so that each word
  // differs from the reference, and the cascade cut after stage 3. It finds
  // many windows, enough to fill the box table.
  function automatic void make_other_classifier();
    feature_t feature;
    int       stage = 0;
    for (int index = 0; index < FEATURES; index++) begin
      feature = feature_t'(reference_classifier[index]);
      {feature.leaf_left, feature.leaf_right} = {feature.leaf_right, feature.leaf_left};
      if (feature.stage_last) begin
        stage++;
        if (stage == 3)
          feature.cascade_last = 1'b1;
      end
      other_classifier[index] = FEATURE_BITS'(feature);
    end
  endfunction

  // ----------------------------------------------------------------------
  // Register helpers
  // ----------------------------------------------------------------------

  logic [31:0] ctrl_bits;
  logic [39:0] pyramid_base;
  int          passes_done;
  longint      axi_errors_expected;

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    u_register.write(address, data);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    u_register.read(address, data);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask,
                                 input logic [31:0] value, input string what);
    u_register.expect_bits(address, mask, value, what);
  endtask

  task automatic set_ctrl(input int bit_index, input bit value);
    ctrl_bits[bit_index] = value;
    write_register(REG_CTRL, ctrl_bits);
  endtask

  task automatic expect_status(input int bit_index, input bit value, input string what);
    expect_register(REG_STATUS, 32'(1) << bit_index, 32'(value) << bit_index, what);
  endtask

  task automatic clear_status(input int bit_index);
    write_register(REG_STATUS, 32'(1) << bit_index);
    expect_status(bit_index, 1'b0, "status bit after a write of 1");
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_reg_cycles(input int count);
    repeat (count) @(posedge clk_reg);
  endtask

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  task automatic reset_all();
    u_source.enable = 1'b0;
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    wait_reg_cycles(8);
    #(core_period_ns * 0.3);
    rst_core_n = 1'b1;
    #(REG_PERIOD_NS * 0.45);
    rst_reg_n = 1'b1;
    wait_reg_cycles(4);
    ctrl_bits           = '0;
    passes_done         = 0;
    axi_errors_expected = 0;
    u_register.monitor_enable = 1'b1;
  endtask

  task automatic check_reset_values(input string what);
    expect_register(REG_ID,                   '1,          ID_VALUE,      {what, ": ID"});
    expect_register(REG_CTRL,                 32'hF,       '0,            {what, ": CTRL"});
    expect_register(REG_STATUS,               32'hFF,      '0,            {what, ": STATUS"});
    expect_register(REG_LEVEL_RANGE,          32'h1F1F,    32'h1500,      {what, ": LEVEL_RANGE"});
    expect_register(REG_MASK_LUMA,            32'h03FF03FF, 32'h03AC0040, {what, ": MASK_LUMA"});
    expect_register(REG_PASS_COUNT,           '1,          '0,            {what, ": PASS_COUNT"});
    expect_register(REG_AXI_ERRORS,           '1,          '0,            {what, ": AXI_ERRORS"});
    expect_register(REG_BOX_COUNT,            32'h1F,      '0,            {what, ": BOX_COUNT"});
    expect_register(REG_PERF_LANE_FEATURES,   '1,          '0,            {what, ": PERF_LANE_FEATURES"});
    expect_register(REG_MASK_CFG,             '1,          '0,            {what, ": MASK_CFG"});
    expect_register(REG_DEF_MEAN,             '1,          '0,            {what, ": DEF_MEAN"});
    expect_register(REG_WEIGHT + 12'd4 * 12'd63, '1,       '0,            {what, ": WEIGHT[63]"});
  endtask

  // ----------------------------------------------------------------------
  // Skin model and mask settings
  // ----------------------------------------------------------------------

  mask_config_t settings;
  box_set_t     software_boxes;
  box_set_t     detected_boxes;

  function automatic box_set_t box_set(input box_t list [$]);
    box_set_t set_value = '0;
    foreach (list[index])
      set_value.boxes[index*BOX_BITS +: BOX_BITS] = list[index];
    set_value.count = 5'(list.size());
    return set_value;
  endfunction

  task automatic write_box(input logic [11:0] base, input int index, input box_t box);
    write_register(base + 12'(8 * index), {4'd0, box.y0, 4'd0, box.x0});
    write_register(base + 12'(8 * index + 4), {4'd0, box.y1, 4'd0, box.x1});
  endtask

  // Stage and commit a software box set; the commit becomes active at a
  // frame start that the checker works out from the outputs
  task automatic commit_software_boxes(input box_set_t boxes, input bit streaming);
    for (int index = 0; index < int'(boxes.count) && index < BOXES; index++)
      write_box(REG_SW_BOX, index, box_at(boxes.boxes, index));
    if (ctrl_bits[CTRL_SW_BOX_SELECT] && streaming)
      u_checker.expect_boxes(boxes);
    write_register(REG_SW_BOX_COMMIT, 32'(boxes.count));
    software_boxes = boxes;
    if (ctrl_bits[CTRL_SW_BOX_SELECT]) begin
      if (streaming)
        u_checker.boxes_committed();
      else
        u_checker.set_boxes(boxes);
    end
  endtask

  task automatic write_settings(input mask_config_t value);
    model_t fallback_model;
    fallback_model = model_t'(value.default_model);
    write_register(REG_MASK_CFG, {8'd0, value.sat_scale, value.hue_scale, 3'd0, value.dist_shift});
    write_register(REG_DET_FLOOR, value.det_floor);
    write_register(REG_DEF_MEAN, {6'd0, fallback_model.mean_cr, 6'd0, fallback_model.mean_cb});
    write_register(REG_DEF_INV_BB, {16'd0, fallback_model.inv_bb});
    write_register(REG_DEF_INV_BR, {16'd0, fallback_model.inv_br});
    write_register(REG_DEF_INV_RR, {16'd0, fallback_model.inv_rr});
    write_register(REG_MASK_LUMA, {6'd0, value.luma_max, 6'd0, value.luma_min});
    for (int index = 0; index < WEIGHTS; index++)
      write_register(REG_WEIGHT + 12'(4 * index), {24'd0, value.weight_table[8*index +: 8]});
    ctrl_bits[CTRL_MASK_ENABLE] = value.mask_enable;
    write_register(REG_CTRL, ctrl_bits);
    settings = value;
    u_checker.config_now = value;
  endtask

  function automatic mask_config_t random_settings();
    mask_config_t value;
    model_t       fallback_model;
    value.mask_enable = 1'b1;
    value.dist_shift  = 5'($urandom_range(14, 6));
    value.hue_scale   = 8'($urandom_range(255, 0));
    value.sat_scale   = 8'($urandom_range(255, 0));
    value.luma_min    = 10'($urandom_range(120, 16));
    value.luma_max    = 10'($urandom_range(1000, 800));
    value.det_floor   = 32'($urandom_range(400, 1));
    fallback_model.mean_cb = 10'($urandom_range(560, 380));
    fallback_model.mean_cr = 10'($urandom_range(660, 480));
    fallback_model.inv_bb  = 16'($urandom_range(6000, 200));
    fallback_model.inv_rr  = 16'($urandom_range(6000, 200));
    fallback_model.inv_br  = 16'($urandom_range(400, 0)) - 16'd200;
    value.default_model    = fallback_model;
    for (int index = 0; index < WEIGHTS; index++)
      value.weight_table[8*index +: 8] = 8'(255 - 4 * index + $urandom_range(3, 0));
    return value;
  endfunction

  // Frames stop at a frame boundary; the pipeline then drains
  task automatic pause_pixels();
    u_source.enable = 1'b0;
    while (u_source.in_frame)
      @(posedge clk_core);
    wait_core_cycles(PIXEL_LATENCY + 4);
  endtask

  task automatic resume_pixels();
    u_source.enable = 1'b1;
  endtask

  // Selects the software set or the detected set for the frames to come
  task automatic select_boxes(input bit software);
    pause_pixels();
    set_ctrl(CTRL_SW_BOX_SELECT, software);
    u_checker.set_boxes(software ? software_boxes : detected_boxes);
    resume_pixels();
  endtask

  // ----------------------------------------------------------------------
  // Classifier load
  // ----------------------------------------------------------------------

  task automatic write_classifier_words(const ref classifier_t classifier, input int first_word,
                                        input int count);
    for (int word = first_word; word < first_word + count; word++)
      write_register(REG_CLS_DATA, classifier[word / 4][32 * (word % 4) +: 32]);
  endtask

  task automatic load_classifier(const ref classifier_t classifier);
    write_register(REG_CLS_START, 32'd0);
    expect_register(REG_STATUS, 32'h86, 32'h80, "STATUS after CLS_START");
    write_classifier_words(classifier, 0, CLASSIFIER_WORDS);
    write_register(REG_CLS_COMMIT, 32'd0);
    expect_register(REG_STATUS, 32'h86, 32'h02, "STATUS after CLS_COMMIT");
  endtask

  // ----------------------------------------------------------------------
  // Passes
  // ----------------------------------------------------------------------

  logic [31:0] pass_cycles;
  logic [31:0] conflict_cycles;
  logic [31:0] lane_features;

  task automatic set_pass_registers(input int first, input int last, input logic [39:0] base);
    write_register(REG_PYR_BASE_LO, {base[31:4], 4'd0});
    write_register(REG_PYR_BASE_HI, {24'd0, base[39:32]});
    write_register(REG_LEVEL_RANGE, {19'd0, 5'(last), 3'd0, 5'(first)});
    pyramid_base = base;
  endtask

  // The pass starts at the next frame start. pass_enable is cleared as soon
  // as the pass runs, so that no second pass follows.
  task automatic start_pass(input int first, input int last, input logic [39:0] base,
                            input bit check_fetch);
    logic [31:0] status;
    int          polls;

    set_pass_registers(first, last, base);
    u_memory.base_address = base;
    if (check_fetch)
      u_memory.begin_pass_check(first, last);
    pause_pixels();
    set_ctrl(CTRL_PASS_ENABLE, 1'b1);
    resume_pixels();
    polls = 0;
    do begin
      read_register(REG_STATUS, status);
      polls++;
    end while (!status[STATUS_PASS_RUNNING] && polls < 400);
    if (!status[STATUS_PASS_RUNNING])
      fail("pass did not start at the frame start");
    set_ctrl(CTRL_PASS_ENABLE, 1'b0);
  endtask

  task automatic wait_pass_end(input int limit_cycles);
    logic [31:0] status;
    longint      start = cycle;
    do begin
      wait_core_cycles(200);
      read_register(REG_STATUS, status);
    end while (status[STATUS_PASS_RUNNING] && cycle - start < limit_cycles);
    if (status[STATUS_PASS_RUNNING])
      fail($sformatf("pass still running after %0d cycles", limit_cycles));
    u_memory.end_pass_check();
  endtask

  // Committed boxes, counters and status against the model
  task automatic check_pass(input string what, input bit check_lane_features);
    logic [31:0] value;
    logic [31:0] word0;
    logic [31:0] word1;
    box_t        box;

    passes_done++;
    expect_register(REG_PASS_COUNT, '1, 32'(passes_done), {what, ": PASS_COUNT"});
    expect_register(REG_BOX_COUNT, 32'h1F, 32'(model_table.count), {what, ": BOX_COUNT"});
    for (int index = 0; index < int'(model_table.count); index++) begin
      box = box_at(model_table.boxes, index);
      read_register(REG_BOX + 12'(8 * index), word0);
      read_register(REG_BOX + 12'(8 * index + 4), word1);
      if (word0 !== {4'd0, box.y0, 4'd0, box.x0} || word1 !== {4'd0, box.y1, 4'd0, box.x1})
        fail($sformatf("%s: BOX[%0d] reads (%0d, %0d)-(%0d, %0d), model (%0d, %0d)-(%0d, %0d)", what, index,
                       word0[11:0], word0[27:16], word1[11:0], word1[27:16], box.x0, box.y0, box.x1, box.y1));
    end
    expect_status(STATUS_BOX_OVERFLOW, model_table.dropped != 0, {what, ": box_overflow"});
    if (model_table.dropped != 0)
      clear_status(STATUS_BOX_OVERFLOW);
    expect_register(REG_AXI_ERRORS, '1, 32'(axi_errors_expected), {what, ": AXI_ERRORS"});

    read_register(REG_PERF_PASS_CYCLES, pass_cycles);
    read_register(REG_PERF_CONFLICT_CYCLES, conflict_cycles);
    read_register(REG_PERF_LANE_FEATURES, lane_features);
    if (check_lane_features && longint'(lane_features) != model_lane_features)
      fail($sformatf("%s: PERF_LANE_FEATURES %0d, model %0d", what, lane_features, model_lane_features));
    if (pass_cycles == 0 || longint'(conflict_cycles) > 4 * longint'(pass_cycles))
      fail($sformatf("%s: PERF_PASS_CYCLES %0d and PERF_CONFLICT_CYCLES %0d", what, pass_cycles,
                     conflict_cycles));
    $display("%s: %0d tiles, %0d hits, %0d boxes, %0d lane-features in %0d cycles, %0d conflict cycles",
             what, model_tiles, model_hits, model_table.count, lane_features, pass_cycles, conflict_cycles);

    detected_boxes = '{boxes: model_table.boxes, count: model_table.count};
  endtask

  // A whole pass with pixels flowing. The committed detected set reaches
  // the checker at a frame start that it works out from the outputs.
  task automatic run_pass(input string what, input int first, input int last,
                          input logic [39:0] base, const ref classifier_t classifier,
                          input int marked_tile, input int limit_cycles);
    run_model(first, last, marked_tile, classifier);
    if (!ctrl_bits[CTRL_SW_BOX_SELECT])
      u_checker.expect_boxes('{boxes: model_table.boxes, count: model_table.count});
    start_pass(first, last, base, marked_tile < 0);
    wait_pass_end(limit_cycles);
    if (!ctrl_bits[CTRL_SW_BOX_SELECT])
      u_checker.boxes_committed();
    check_pass(what, marked_tile < 0);
  endtask

  // ----------------------------------------------------------------------
  // Frames for the runs with passes
  // ----------------------------------------------------------------------

  task automatic start_frames();
    u_source.width       = 32;
    u_source.height      = 6;
    u_source.line_blank  = 2;
    u_source.frame_blank = INVERSION_CYCLES + 40;
    u_source.gap_permille = 60;
    u_source.pattern     = u_source.PATTERN_SKIN;
    write_settings(random_settings());
    commit_software_boxes(box_set('{make_box(4, 1, 28, 5), make_box(0, 0, 3, 2)}), 1'b0);
    set_ctrl(CTRL_SW_BOX_SELECT, 1'b1);
    u_checker.set_boxes(software_boxes);
    resume_pixels();
  endtask

  // ----------------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------------

  // Base address of the runs that need no particular page position
  localparam logic [39:0] PLAIN_BASE = 40'h12_3456_7000;

  task automatic test_workload();
    real features_per_kcycle;
    real conflict_permille;

    watchdog_cycles = 400000;
    check_reset_values("after reset");
    start_frames();
    load_classifier(reference_classifier);
    u_memory.latency_max    = 16;
    u_memory.ready_permille = 800;
    run_pass("workload pass, level 12", 12, 12, PLAIN_BASE, reference_classifier, -1, 200000);

    features_per_kcycle = 1000.0 * real'(lane_features) / real'(pass_cycles);
    conflict_permille   = 1000.0 * real'(conflict_cycles) / (4.0 * real'(pass_cycles));
    $display("FIGURE lane_features_per_kcycle %0d", int'(features_per_kcycle));
    $display("FIGURE bank_conflict_permille %0d", int'(conflict_permille));
    $display("FIGURE pixel_latency_cycles %0d", u_checker.latency_measured);
    if (u_checker.latency_measured != PIXEL_LATENCY)
      fail($sformatf("pixel latency at the pins is %0d cycles, the datasheet gives %0d",
                     u_checker.latency_measured, PIXEL_LATENCY));
  endtask

  // ----------------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------------

  initial begin
    $timeformat(-9, 3, " ns", 0);
    cycle           = 0;
    watchdog_cycles = 100000;
    rst_core_n      = 1'b0;
    rst_reg_n       = 1'b0;
    ctrl_bits       = '0;
    pyramid_base    = '0;
    passes_done     = 0;
    settings        = reset_config();
    software_boxes  = '0;
    detected_boxes  = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    read_inputs();
    make_other_classifier();
    reset_all();

    case (test_name)
      "workload": test_workload();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    pause_pixels();
    $display("run %s: %0d pixels checked in %0d frames, %0d register accesses, %0d AXI bursts, %0d cycles",
             test_name, u_checker.pixels_checked, u_checker.frames_checked, u_register.accesses,
             u_memory.bursts, cycle);
    if (u_checker.pixels_checked == 0 && test_name != "none")
      fail("no pixel was checked");
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
