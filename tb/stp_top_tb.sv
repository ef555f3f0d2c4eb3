// ----------------------------------------------------------------------
// stp_top_tb.sv    Self-checking testbench of the top level
// ----------------------------------------------------------------------

module stp_top_tb;

  import stp_pkg::*;
  import stp_bench_pkg::*;
  import stp_model_pkg::*;
  import stp_skin_model_pkg::*;

  localparam int    PIXEL_LATENCY    = 12;
  localparam int    INVERSION_CYCLES = 285;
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
  classifier_t probe_classifier;
  classifier_t order_classifier;
  classifier_t rate_classifier;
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
  int          model_last_hits;
  tile_t       model_tile_list [$];
  tile_entries_t model_entries;
  int          model_tile_step = 16;

  // Merge orders. Order 0 is the design's: tiles in pass order, windows
  // row by row from the left. The others are orders that a merge out of
  // order would take, for a run that must show the difference: neighbouring
  // tiles swapped, tiles reversed, windows column by column, windows
  // reversed, each row from the right, rows from the bottom.
  localparam int MERGE_ORDERS = 7;

  int           model_orders = 1;
  table_t       order_tables [MERGE_ORDERS];
  logic [255:0] model_maps [$];

  function automatic int tile_in_order(input int order, input int position, input int count);
    if (order == 1 && (position ^ 1) < count)
      return position ^ 1;
    if (order == 2)
      return count - 1 - position;
    return position;
  endfunction

  function automatic int window_in_order(input int order, input int step);
    if (order == 3)
      return 16 * (step % 16) + step / 16;
    if (order == 4)
      return 255 - step;
    if (order == 5)
      return step + 15 - 2 * (step % 16);
    if (order == 6)
      return 240 - step + 2 * (step % 16);
    return step;
  endfunction

  always begin
    int           groups;
    int           group_features;
    int           index;
    int           window;
    logic [255:0] hits;
    table_t       work;
    tile_t        tile;

    @(model_request);
    pass_tiles(model_first, model_last, model_tile_list);
    model_maps.delete();
    model_lane_features = 0;
    model_hits          = 0;
    model_last_hits     = 0;
    model_tiles         = model_tile_list.size();
    for (int position = 0; position < model_tiles; position++) begin
      tile_entries(pyramid, model_tile_list[position], model_entries);
      hits = tile_hit_map(model_classifier, model_entries, model_tile_list[position], groups, group_features);
      if (position == model_marked_tile)
        hits = '0;
      else
        model_lane_features += longint'(LANES) * longint'(group_features);
      model_hits += $countones(hits);
      model_last_hits = $countones(hits);
      model_maps.push_back(hits);
    end

    // Window order as merge_map takes it, written out with variable
    // bounds to keep the merge step out of an unrolled loop
    for (int order = 0; order < model_orders; order++) begin
      work = '0;
      for (int position = 0; position < model_tiles; position++) begin
        index = tile_in_order(order, position, model_tiles);
        tile  = model_tile_list[index];
        for (int step = 0; step < model_tile_step * model_tile_step; step++) begin
          window = window_in_order(order, step);
          if (model_maps[index][window])
            work = merge_step(work, hit_box(int'(tile.level), int'(tile.tile_x), int'(tile.tile_y),
                                            window % 16, window / 16));
        end
      end
      order_tables[order] = work;
    end
    model_table = order_tables[0];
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

  function automatic void make_probe_classifier();
    for (int index = 0; index < FEATURES; index++)
      probe_classifier[index] = probe_feature(index);
  endfunction

  // The probe cascade stretched to one gate stage and 31 stages of 16
  // features, so that a hit group runs 497 features. Two such groups on
  // one engine share its request port and take about 1.5 times as long as
  // one group alone, which the merge_order run uses to make groups finish
  // out of window order.
  localparam int ORDER_STAGES   = 31;
  localparam int ORDER_FEATURES = 16;

  function automatic void make_order_classifier();
    feature_t feature;
    int       index = 1;

    for (int word = 0; word < FEATURES; word++)
      order_classifier[word] = probe_feature(PROBE_STAGES + word);
    feature = feature_t'(probe_feature(0));
    feature.cascade_last = 1'b0;
    order_classifier[0] = FEATURE_BITS'(feature);
    for (int stage = 0; stage < ORDER_STAGES; stage++) begin
      for (int step = 0; step < ORDER_FEATURES; step++) begin
        feature.stage_last      = (step == ORDER_FEATURES - 1);
        feature.stage_threshold = 16'(ORDER_FEATURES);
        feature.cascade_last    = feature.stage_last && (stage == ORDER_STAGES - 1);
        order_classifier[index] = FEATURE_BITS'(feature);
        index++;
      end
    end
  endfunction

  // Rate classifier. A gate stage and five stages of 16 edge-x features 1 x 4
  // pixels in size, whose corners all lie in the row group of the window row
  // as the window's own corners do. Then a gate on the pixel eight rows
  // below the origin and three stages of 16 line-y features of 1 x 1 pixel,
  // whose eight corners step through the four row groups, and a last stage
  // that no window passes. A gate lets a window on when its pixel is lit,
  // and every other feature adds 1 on either side.
  localparam int RATE_SHARED_STAGES = 5;
  localparam int RATE_SPREAD_STAGES = 3;
  localparam int RATE_FEATURES      = 16;
  localparam int RATE_GATE_ROW      = 8;
  localparam int WINDOW_CORNERS     = 4;
  localparam int EDGE_CORNERS       = 6;
  localparam int LINE_CORNERS       = 8;

  function automatic logic [FEATURE_BITS-1:0] rate_feature(input int kind, input int height,
                                                         input int row, input bit gate,
                                                         input bit stage_last, input int threshold);
    feature_t feature = '0;
    feature.kind            = 3'(kind);
    feature.unit_width      = 5'd1;
    feature.unit_height     = 5'(height);
    feature.origin_y        = 5'(row);
    feature.weight0         = gate ? 4'hF : 4'h1;
    feature.leaf_left       = 12'd1;
    feature.leaf_right      = gate ? 12'hFFF : 12'd1;
    feature.stage_last      = stage_last;
    feature.stage_threshold = 16'(threshold);
    return FEATURE_BITS'(feature);
  endfunction

  function automatic void make_rate_classifier();
    feature_t feature;
    int       index = 0;

    for (int word = 0; word < FEATURES; word++)
      rate_classifier[word] = probe_feature(PROBE_STAGES + word);
    rate_classifier[index++] = rate_feature(FEATURE_TYPE_EDGE_X, 4, 0, 1'b1, 1'b1, 1);
    for (int stage = 0; stage < RATE_SHARED_STAGES; stage++)
      for (int step = 0; step < RATE_FEATURES; step++)
        rate_classifier[index++] = rate_feature(FEATURE_TYPE_EDGE_X, 4, 0, 1'b0, step == RATE_FEATURES - 1,
                                                RATE_FEATURES);
    rate_classifier[index++] = rate_feature(FEATURE_TYPE_LINE_Y, 1, RATE_GATE_ROW, 1'b1, 1'b1, 1);
    for (int stage = 0; stage < RATE_SPREAD_STAGES; stage++)
      for (int step = 0; step < RATE_FEATURES; step++)
        rate_classifier[index++] = rate_feature(FEATURE_TYPE_LINE_Y, 1, 0, 1'b0, step == RATE_FEATURES - 1,
                                                RATE_FEATURES);
    feature = feature_t'(rate_feature(FEATURE_TYPE_LINE_Y, 1, 0, 1'b0, 1'b1, 16'h7FFF));
    feature.cascade_last = 1'b1;
    rate_classifier[index] = FEATURE_BITS'(feature);
  endfunction

  // Levels for the probe classifier are blanked and lit in the model's
  // copy of the pyramid and in the slave's alike
  localparam logic [7:0] LIT_PIXEL = 8'd200;

  function automatic void blank_level(input int level);
    int first = level_offset(level) / 16;
    int last  = (level_offset(level) + level_stride(level) * level_height(level)) / 16;
    for (int index = first; index < last; index++) begin
      pyramid[index]          = '0;
      u_memory.pyramid[index] = '0;
    end
  endfunction

  function automatic void light_pixel(input int level, input int x, input int y);
    int offset = level_offset(level) + y * level_stride(level) + x;
    pyramid[offset / 16][8 * (offset % 16) +: 8] = LIT_PIXEL;
    u_memory.pyramid[offset / 16] = pyramid[offset / 16];
  endfunction

  // Procedures and their arguments, see the procedure server below
  typedef enum int {
    DO_COMMIT_BOXES,
    DO_SETTINGS,
    DO_LOAD,
    DO_START_PASS,
    DO_WAIT_PASS,
    DO_CHECK_PASS,
    DO_RUN_PASS
  } procedure_t;

  event         procedure_request;
  event         procedure_done;
  procedure_t   procedure;
  box_set_t     procedure_boxes;
  bit           procedure_flag;
  mask_config_t procedure_settings;
  classifier_t  procedure_classifier;
  string        procedure_what;
  int           procedure_first;
  int           procedure_last;
  logic [39:0]  procedure_base;
  int           procedure_marked;
  int           procedure_limit;

  // ----------------------------------------------------------------------
  // Register access
  // ----------------------------------------------------------------------

  logic [31:0] ctrl_bits;
  int          passes_done;
  longint      axi_errors_expected;

  // Every access goes through one process that works off a queue, so that
  // the host's handshake task has one call site. Bulk writes only queue;
  // the tasks below also wait until the queue is empty.
  register_command_t register_queue [$];
  bit                register_busy = 1'b0;
  logic [31:0]       register_value;
  bit                register_completed;

  always begin
    register_command_t command;
    while (register_queue.size() == 0)
      @(negedge clk_reg);
    command       = register_queue.pop_front();
    register_busy = 1'b1;
    u_register.access(command.write, command.address, command.data, register_value, register_completed);
    if (!register_completed && !command.may_abort)
      fail($sformatf("register access to 0x%03h did not complete", command.address));
    else if (register_completed && !command.write && (register_value & command.mask) !== (command.data & command.mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     command.what, command.address, register_value, command.data, command.mask));
    register_busy = 1'b0;
  end

  function automatic void reg_write(input logic [11:0] address, input logic [31:0] data);
    queue_access(register_queue, 1'b1, address, data, '0, "", 1'b0);
  endfunction

  task automatic register_sync();
    while (register_queue.size() != 0 || register_busy)
      @(negedge clk_reg);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    queue_access(register_queue, 1'b1, address, data, '0, "", 1'b0);
    register_sync();
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    queue_access(register_queue, 1'b0, address, '0, '0, "", 1'b0);
    register_sync();
    data = register_value;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask,
                                 input logic [31:0] value, input string what);
    queue_access(register_queue, 1'b0, address, value, mask, what, 1'b0);
    register_sync();
  endtask

  // An access that a register reset may cut short
  task automatic register_access(input bit write, input logic [11:0] address,
                                 input logic [31:0] data, output bit completed);
    queue_access(register_queue, write, address, data, '0, "", 1'b1);
    register_sync();
    completed = register_completed;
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

  int           weight_count = WEIGHTS;
  box_set_t     software_boxes;
  box_set_t     detected_boxes;

  function automatic void write_box(input logic [11:0] base, input int index, input box_t box);
    reg_write(base + 12'(8 * index), {4'd0, box.y0, 4'd0, box.x0});
    reg_write(base + 12'(8 * index + 4), {4'd0, box.y1, 4'd0, box.x1});
  endfunction

  // Stage and commit a software box set; the commit becomes active at a
  // frame start that the checker works out from the outputs
  task automatic commit_software_boxes_body(input box_set_t boxes, input bit streaming);
    for (int index = 0; index < int'(boxes.count) && index < BOXES; index++)
      write_box(REG_SW_BOX, index, box_at(boxes.boxes, index));
    if (ctrl_bits[CTRL_SW_BOX_SELECT] && streaming)
      u_checker.expect_boxes(boxes);
    write_register(REG_SW_BOX_COMMIT, 32'(boxes.count));
    software_boxes = boxes;
    if (ctrl_bits[CTRL_SW_BOX_SELECT]) begin
      if (streaming)
        u_checker.boxes_committed(8);
      else
        u_checker.set_boxes(boxes);
    end
  endtask

  task automatic write_settings_body(input mask_config_t value);
    model_t fallback_model;
    fallback_model = model_t'(value.default_model);
    write_register(REG_MASK_CFG, {8'd0, value.sat_scale, value.hue_scale, 3'd0, value.dist_shift});
    write_register(REG_DET_FLOOR, value.det_floor);
    write_register(REG_DEF_MEAN, {6'd0, fallback_model.mean_cr, 6'd0, fallback_model.mean_cb});
    write_register(REG_DEF_INV_BB, {16'd0, fallback_model.inv_bb});
    write_register(REG_DEF_INV_BR, {16'd0, fallback_model.inv_br});
    write_register(REG_DEF_INV_RR, {16'd0, fallback_model.inv_rr});
    write_register(REG_MASK_LUMA, {6'd0, value.luma_max, 6'd0, value.luma_min});
    for (int index = 0; index < weight_count; index++)
      reg_write(REG_WEIGHT + 12'(4 * index), {24'd0, value.weight_table[8*index +: 8]});
    ctrl_bits[CTRL_MASK_ENABLE] = value.mask_enable;
    write_register(REG_CTRL, ctrl_bits);
    u_checker.config_now = value;
  endtask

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
      reg_write(REG_CLS_DATA, classifier[word / 4][32 * (word % 4) +: 32]);
    register_sync();
  endtask

  task automatic load_classifier_body(const ref classifier_t classifier);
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
  endtask

  // The pass starts at the next frame start. pass_enable is cleared as soon
  // as the pass runs, so that no second pass follows.
  task automatic start_pass_body(input int first, input int last, input logic [39:0] base,
                                 input bit check_fetch);
    logic [31:0] status;
    int          polls;

    set_pass_registers(first, last, base);
    u_memory.set_base(base);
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

  task automatic wait_pass_end_body(input int limit_cycles);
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
  task automatic check_pass_body(input string what, input bit check_lane_features);
    logic [31:0] value;
    logic [31:0] word0;
    logic [31:0] word1;
    box_t        box;

    // The box merge takes in the last hit map after the pass has ended, in
    // 16 cycles and 5 a hit, and commits two cycles later
    passes_done++;
    expect_register(REG_PASS_COUNT, '1, 32'(passes_done), {what, ": PASS_COUNT"});
    wait_core_cycles(16 + 5 * model_last_hits + 8);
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
  task automatic run_pass_body(input string what, input int first, input int last,
                               input logic [39:0] base, input int marked_tile,
                               input int limit_cycles);
    run_model(first, last, marked_tile, procedure_classifier);
    if (!ctrl_bits[CTRL_SW_BOX_SELECT])
      u_checker.expect_boxes('{boxes: model_table.boxes, count: model_table.count});
    start_pass_body(first, last, base, marked_tile < 0);
    wait_pass_end_body(limit_cycles);
    if (!ctrl_bits[CTRL_SW_BOX_SELECT])
      u_checker.boxes_committed(16 + 5 * model_last_hits + 40);
    check_pass_body(what, marked_tile < 0);
  endtask

  // ----------------------------------------------------------------------
  // Procedure server
  // ----------------------------------------------------------------------

  // The larger procedures run in one process and are called through thin
  // tasks, so that each is compiled once rather than at every call site.
  always begin
    @(procedure_request);
    case (procedure)
      DO_COMMIT_BOXES: commit_software_boxes_body(procedure_boxes, procedure_flag);
      DO_SETTINGS:     write_settings_body(procedure_settings);
      DO_LOAD:         load_classifier_body(procedure_classifier);
      DO_START_PASS:   start_pass_body(procedure_first, procedure_last, procedure_base, procedure_flag);
      DO_WAIT_PASS:    wait_pass_end_body(procedure_limit);
      DO_CHECK_PASS:   check_pass_body(procedure_what, procedure_flag);
      DO_RUN_PASS:     run_pass_body(procedure_what, procedure_first, procedure_last, procedure_base,
                                     procedure_marked, procedure_limit);
      default: ;
    endcase
    -> procedure_done;
  end

  task automatic call_procedure(input procedure_t which);
    procedure = which;
    -> procedure_request;
    @(procedure_done);
  endtask

  task automatic commit_software_boxes(input box_set_t boxes, input bit streaming);
    procedure_boxes = boxes;
    procedure_flag  = streaming;
    call_procedure(DO_COMMIT_BOXES);
  endtask

  task automatic write_settings(input mask_config_t value);
    procedure_settings = value;
    call_procedure(DO_SETTINGS);
  endtask

  task automatic load_classifier(const ref classifier_t classifier);
    procedure_classifier = classifier;
    call_procedure(DO_LOAD);
  endtask

  task automatic start_pass(input int first, input int last, input logic [39:0] base,
                            input bit check_fetch);
    procedure_first = first;
    procedure_last  = last;
    procedure_base  = base;
    procedure_flag  = check_fetch;
    call_procedure(DO_START_PASS);
  endtask

  task automatic wait_pass_end(input int limit_cycles);
    procedure_limit = limit_cycles;
    call_procedure(DO_WAIT_PASS);
  endtask

  task automatic check_pass(input string what, input bit check_lane_features);
    procedure_what = what;
    procedure_flag = check_lane_features;
    call_procedure(DO_CHECK_PASS);
  endtask

  task automatic run_pass(input string what, input int first, input int last,
                          input logic [39:0] base, const ref classifier_t classifier,
                          input int marked_tile, input int limit_cycles);
    procedure_what       = what;
    procedure_first      = first;
    procedure_last       = last;
    procedure_base       = base;
    procedure_classifier = classifier;
    procedure_marked     = marked_tile;
    procedure_limit      = limit_cycles;
    call_procedure(DO_RUN_PASS);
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

    // A stop while the second tile waits in its half for the groups of the
    // first, which only full tiles under the deep reference cascade give
    stop_pass("stop with the next tile built", 12, 12, 2800);
  endtask

  // Reset of the core alone in mid-pass, with pixels flowing and a register
  // access waiting, then accesses in the first cycle after the reset and a
  // complete pass on state that the reset alone set up
  bit held_write_done = 1'b0;

  task automatic test_reset_core();
    int unsigned bursts_at_reset;

    watchdog_cycles = 600000;
    start_frames();
    load_classifier(reference_classifier);
    u_memory.latency_max = 24;
    start_pass(19, 21, PLAIN_BASE, 1'b0);
    wait_core_cycles(1200);

    // A write raised while the core is in reset must wait for the release
    #(core_period_ns * 0.37);
    rst_core_n = 1'b0;
    wait_core_cycles(6);
    held_write_done = 1'b0;
    fork
      begin
        write_register(REG_MASK_CFG, 32'h00A5_5A0B);
        held_write_done = 1'b1;
      end
    join_none
    wait_core_cycles(60);
    bursts_at_reset = u_memory.bursts;

    // The frame in progress is cut and a new one starts in the first cycle
    // in which the block is out of reset. The held write is the register
    // access that the core sees at once.
    u_source.gap_permille = 0;
    #(core_period_ns * 0.41);
    rst_core_n = 1'b1;
    @(posedge clk_core);
    @(posedge clk_core);
    u_source.abort_frame = 1'b1;
    wait (held_write_done);
    expect_register(REG_ID, '1, ID_VALUE, "ID after the core reset");
    ctrl_bits   = '0;
    passes_done = 0;
    expect_register(REG_MASK_CFG, '1, 32'h00A5_5A0B, "write held through the core reset");
    expect_register(REG_STATUS, 32'hFF, 32'h10, "STATUS after the core reset and a frame start");
    expect_register(REG_PASS_COUNT, '1, '0, "PASS_COUNT after the core reset");
    expect_register(REG_BOX_COUNT, 32'h1F, '0, "BOX_COUNT after the core reset");
    expect_register(REG_LEVEL_RANGE, 32'h1F1F, 32'h1500, "LEVEL_RANGE after the core reset");
    wait_core_cycles(400);
    if (u_memory.bursts != bursts_at_reset)
      fail($sformatf("%0d AXI bursts after the core reset with no pass",
                     u_memory.bursts - bursts_at_reset));

    // No pass may start on the untrusted classifier
    pause_pixels();
    set_ctrl(CTRL_PASS_ENABLE, 1'b1);
    u_source.gap_permille = 60;
    resume_pixels();
    wait_core_cycles(1500);
    expect_status(STATUS_PASS_RUNNING, 1'b0, "pass after the core reset without a classifier");
    set_ctrl(CTRL_PASS_ENABLE, 1'b0);

    // A complete pass needs every gated register to have seen the reset. The
    // second classifier differs from the first in every word, so the pass
    // also shows that the reload replaced the feature stores.
    pause_pixels();
    start_frames();
    load_classifier(other_classifier);
    run_pass("pass after the core reset", 16, 18, PLAIN_BASE, other_classifier, -1, 60000);

    // Its detected set, which covers the frame, then feeds the skin model
    select_boxes(1'b0);
    send_frames(4);
    select_boxes(1'b1);

    // Stops in the first fetch and with groups in flight, with slow memory;
    // the passes after them must not see anything of the stopped ones
    u_memory.latency_max  = 60;
    u_memory.gap_permille = 300;
    stop_pass("stop in the first fetch", 19, 21, 60);
    stop_pass("stop with groups in flight", 16, 18, 2500);
    // A stop and the next pass in one CTRL write, with reads of up to 300
    // cycles outstanding at the stop. The next pass starts at the first
    // frame start after the drain and reuses the IDs of the stopped one.
    u_memory.latency_max  = 300;
    u_memory.gap_permille = 300;
    start_pass(16, 18, EDGE_BASE, 1'b0);
    wait_core_cycles(1800);
    run_model(19, 21, -1, other_classifier);
    set_pass_registers(19, 21, PLAIN_BASE);
    u_memory.set_base(PLAIN_BASE);
    u_memory.begin_pass_check(19, 21, 1'b1);
    ctrl_bits[CTRL_PASS_ENABLE] = 1'b1;
    write_register(REG_CTRL, ctrl_bits | (32'd1 << CTRL_STOP));
    while (u_memory.fetch_wait_start)
      @(posedge clk_core);
    u_memory.latency_max  = 8;
    u_memory.gap_permille = 50;
    set_ctrl(CTRL_PASS_ENABLE, 1'b0);
    wait_pass_end(60000);
    check_pass("pass started by the write that stopped the one before", 1'b1);

    // Base and range written during a pass apply to the next pass only
    run_model(19, 21, -1, other_classifier);
    start_pass(19, 21, PLAIN_BASE, 1'b1);
    set_pass_registers(20, 21, EDGE_BASE);
    wait_pass_end(60000);
    check_pass("pass with its registers rewritten", 1'b1);
    run_model(20, 21, -1, other_classifier);
    u_memory.set_base(EDGE_BASE);
    u_memory.begin_pass_check(20, 21);
    pause_pixels();
    set_ctrl(CTRL_PASS_ENABLE, 1'b1);
    send_frames(1);
    set_ctrl(CTRL_PASS_ENABLE, 1'b0);
    resume_pixels();
    wait_pass_end(60000);
    check_pass("pass with the registers written before", 1'b1);
  endtask

  // Resets of the register domain alone in mid-access while a pass runs
  // and pixels flow. Each is followed by an access in the first clk_reg
  // cycle after the release.
  logic [31:0] staged_words [2*BOXES];

  task automatic stage_box_words();
    for (int index = 0; index < 2 * BOXES; index++) begin
      staged_words[index] = 32'($urandom()) & 32'h0FFF_0FFF;
      reg_write(REG_SW_BOX + 12'(4 * index), staged_words[index]);
    end
    register_sync();
  endtask

  task automatic register_resets(input int rounds);
    logic [31:0] value;
    logic [31:0] written;
    int          target;
    bit          completed;

    for (int round = 0; round < rounds; round++) begin
      target  = 5 * round + 3;
      written = 32'($urandom()) & 32'h0FFF_0FFF;

      // The reset falls at a different point of the access each round:
      // before the core sees it, while it is performed, during reg_ack
      fork
        register_access(1'b1, REG_SW_BOX + 12'(4 * target), written, completed);
        begin
          #(1.0 + 7.3 * round);
          rst_reg_n = 1'b0;
        end
      join
      wait_reg_cycles(5);
      #(REG_PERIOD_NS * (0.2 + 0.15 * round));
      rst_reg_n = 1'b1;
      expect_register(REG_ID, '1, ID_VALUE, "ID read in the first cycle after the register reset");
      if (round == 0)
        expect_status(STATUS_PASS_RUNNING, 1'b1, "pass running through a register reset");

      // The access was performed with its own fields or not at all
      read_register(REG_SW_BOX + 12'(4 * target), value);
      if (value !== staged_words[target] && value !== written)
        fail($sformatf("register reset in mid-access left 0x%08h in SW_BOX word %0d, neither 0x%08h nor 0x%08h",
                       value, target, staged_words[target], written));
      staged_words[target] = value;
      for (int index = 0; index < 2 * BOXES; index++) begin
        read_register(REG_SW_BOX + 12'(4 * index), value);
        if (value !== staged_words[index])
          fail($sformatf("SW_BOX word %0d reads 0x%08h after a register reset, expected 0x%08h",
                         index, value, staged_words[index]));
      end
    end
  endtask

  // Rows at 0xFE0 and 0xFF0 of a page, the two level-21 tiles, a slave
  // error and a wrong read ID
  localparam logic [39:0] EDGE_BASE = 40'hA5_4321_0F60;

  task automatic test_axi_edges();
    watchdog_cycles = 400000;
    start_frames();
    stage_box_words();
    load_classifier(other_classifier);
    u_memory.latency_max = 30;

    // The first pass also runs through resets of the register domain
    run_model(19, 21, -1, other_classifier);
    start_pass(19, 21, EDGE_BASE, 1'b1);
    register_resets(4);
    wait_pass_end(60000);
    check_pass("pass over levels 19 to 21 through register resets", 1'b1);
    if (u_memory.page_tail_fe0 == 0 || u_memory.page_tail_ff0 == 0)
      fail($sformatf("no burst split at 0xFE0 (%0d) or 0xFF0 (%0d)", u_memory.page_tail_fe0,
                     u_memory.page_tail_ff0));
    expect_status(STATUS_AXI_ERROR, 1'b0, "axi_error after a clean pass");

    // SLVERR on the second level-21 tile
    u_memory.error_armed    = 1'b1;
    u_memory.error_id       = 4'd1;
    u_memory.error_wrong_id = 1'b0;
    axi_errors_expected++;
    run_pass("pass with a slave error", 21, 21, EDGE_BASE, other_classifier, 1, 40000);
    if (u_memory.errors_sent != 1)
      fail("the slave error was not sent");
    expect_status(STATUS_AXI_ERROR, 1'b1, "axi_error after a slave error");
    clear_status(STATUS_AXI_ERROR);

    // Wrong rid on the first level-21 tile of a two-level pass
    u_memory.error_armed    = 1'b1;
    u_memory.error_id       = 4'd2;
    u_memory.error_wrong_id = 1'b1;
    axi_errors_expected++;
    run_pass("pass with a wrong read ID", 20, 21, EDGE_BASE, other_classifier, 2, 40000);
    expect_status(STATUS_AXI_ERROR, 1'b1, "axi_error after a wrong read ID");
    clear_status(STATUS_AXI_ERROR);

    // Level ranges that give no tile: the pass reads nothing and commits
    // an empty box set
    empty_pass("first level above the last", 21, 20);
    empty_pass("last level above 21", 3, 25);
  endtask

  task automatic empty_pass(input string what, input int first, input int last);
    int unsigned bursts = u_memory.bursts;

    // Exactly one frame start while pass_enable is set
    set_pass_registers(first, last, EDGE_BASE);
    pause_pixels();
    set_ctrl(CTRL_PASS_ENABLE, 1'b1);
    send_frames(1);
    set_ctrl(CTRL_PASS_ENABLE, 1'b0);
    resume_pixels();
    passes_done++;
    wait_core_cycles(200);
    expect_register(REG_PASS_COUNT, '1, 32'(passes_done), {what, ": PASS_COUNT"});
    expect_register(REG_BOX_COUNT, 32'h1F, '0, {what, ": BOX_COUNT"});
    expect_status(STATUS_PASS_RUNNING, 1'b0, {what, ": pass_running"});
    if (u_memory.bursts != bursts)
      fail($sformatf("%s: %0d bursts", what, u_memory.bursts - bursts));
    detected_boxes = '0;
  endtask

  // Core resets while the first burst of a pass waits on axi_arvalid. A
  // pulse falls 0.3 cycles after an edge E0 and is sampled low by the edges
  // E1 to E(length), and the slave numbers the edges the same way.
  task automatic hold_first_burst();
    logic [31:0] status;
    int          waited = 0;

    u_memory.ready_permille   = 0;
    u_memory.ready_at_release = 1'b0;
    pause_pixels();
    start_frames();
    read_register(REG_STATUS, status);
    if (!status[STATUS_CLASSIFIER_LOADED])
      load_classifier(other_classifier);
    start_pass(20, 21, PLAIN_BASE, 1'b0);
    while (!axi_arvalid && waited < 1000) begin
      @(negedge clk_core);
      waited++;
    end
    if (!axi_arvalid)
      fail("the first burst of the pass did not come");
    pause_pixels();
  endtask

  task automatic pulse_core_reset(input int length);
    @(posedge clk_core);
    #(core_period_ns * 0.3);
    rst_core_n = 1'b0;
    repeat (length) @(posedge clk_core);
    #(core_period_ns * 0.4);
    rst_core_n = 1'b1;

    // The domain works again from E(length + 3)
    wait_core_cycles(3);
    @(negedge clk_core);
    ctrl_bits           = '0;
    passes_done         = 0;
    axi_errors_expected = 0;
    software_boxes      = '0;
    detected_boxes      = '0;
  endtask

  task automatic arvalid_through_reset(input int length);
    int unsigned failures_before = failures;
    string       result;

    hold_first_burst();
    pulse_core_reset(length);
    if (u_memory.arvalid_edges.size() == 0)
      result = (length == 1) ? "axi_arvalid low at E1" : $sformatf("axi_arvalid low at E1 to E%0d", length);
    else
      result = $sformatf("axi_arvalid high at %s", u_memory.edge_names(u_memory.arvalid_edges));
    $display("axi_reset burst waiting, %0d-cycle pulse: %s, %s", length,
             (failures == failures_before) ? "PASS" : "FAIL", result);
  endtask

  // The slave is reset by the pin and raises axi_arready as the pin rises,
  // so a burst still on axi_arvalid is taken at E(length + 1)
  task automatic burst_after_slave_reset(input int length);
    int unsigned failures_before = failures;
    int unsigned beats_before;
    int unsigned accepted_before;
    int unsigned taken;
    int unsigned accepted;
    string       result;

    hold_first_burst();
    u_memory.ready_at_release = 1'b1;
    beats_before = u_memory.beats;
    fork
      pulse_core_reset(length);
      begin
        @(negedge rst_core_n);
        u_memory.ready_permille = 1000;
      end
    join
    accepted_before = u_memory.burst_beats;

    start_frames();
    load_classifier(other_classifier);
    run_pass($sformatf("pass after a %0d-cycle pulse", length), 20, 21, PLAIN_BASE,
             other_classifier, -1, 40000);
    taken    = u_memory.beats - beats_before;
    accepted = u_memory.burst_beats - accepted_before;
    if (taken != accepted)
      fail($sformatf("%0d beats taken since a %0d-cycle pulse, %0d in the bursts accepted after the reset",
                     taken, length, accepted));

    if (u_memory.forgotten_edges.size() == 0)
      result = "no burst accepted before the release";
    else
      result = $sformatf("%0s accepted at %s", (u_memory.forgotten_edges.size() == 1) ? "burst" : "bursts",
                         u_memory.edge_names(u_memory.forgotten_edges));
    $display("axi_reset slave reset with the pin, %0d-cycle pulse: %s, %s, %0d beats taken, %0d accepted after the reset",
             length, (failures == failures_before) ? "PASS" : "FAIL", result, taken, accepted);
  endtask

  // Pulses of one to four cycles, then of one and two cycles with the slave
  // reset by the pin
  task automatic test_axi_reset();
    watchdog_cycles = 800000;
    for (int length = 1; length <= 4; length++)
      arvalid_through_reset(length);
    for (int length = 1; length <= 2; length++)
      burst_after_slave_reset(length);
  endtask

  // Covariance fallbacks and the mask settings, frame by frame
  task automatic send_frames(input int count);
    int unsigned target = u_source.frames + count;
    u_source.enable = 1'b1;
    while (u_source.frames < target)
      @(posedge clk_core);
    pause_pixels();
  endtask

  // The model of the frame last masked, against the status and active
  // model registers
  task automatic check_active(input string what, input int expected_cause);
    model_t model;
    int     cause;

    if (!u_checker.settled_model(model, cause)) begin
      fail($sformatf("%s: the outputs leave more than one model", what));
      return;
    end
    if (expected_cause >= 0 && cause != expected_cause)
      fail($sformatf("%s: the model came from case %0d, the run meant case %0d", what, cause,
                     expected_cause));
    expect_status(STATUS_MODEL_ACTIVE, cause == u_checker.CAUSE_COMPUTED, {what, ": model_active"});
    expect_status(STATUS_MODEL_FALLBACK, cause != u_checker.CAUSE_COMPUTED, {what, ": model_fallback"});
    expect_register(REG_ACTIVE_MEAN, 32'h03FF03FF, {6'd0, model.mean_cr, 6'd0, model.mean_cb},
                    {what, ": ACTIVE_MEAN"});
    expect_register(REG_ACTIVE_INV_BB, 32'hFFFF, {16'd0, model.inv_bb}, {what, ": ACTIVE_INV_BB"});
    expect_register(REG_ACTIVE_INV_BR, 32'hFFFF, {16'd0, model.inv_br}, {what, ": ACTIVE_INV_BR"});
    expect_register(REG_ACTIVE_INV_RR, 32'hFFFF, {16'd0, model.inv_rr}, {what, ": ACTIVE_INV_RR"});
  endtask

  // A frame of one pattern, then a frame masked with its model
  task automatic skin_case(input string what, input int pattern, input int expected_cause);
    u_source.pattern = pattern;
    send_frames(1);
    u_source.pattern = u_source.PATTERN_RANDOM;
    send_frames(1);
    check_active(what, expected_cause);
  endtask

  // A skin frame of the given size, then a small frame masked with its model
  task automatic long_frame(input string what, input int width, input int height);
    int unsigned small_width  = u_source.width;
    int unsigned small_height = u_source.height;
    int unsigned small_blank  = u_source.line_blank;

    u_source.width      = width;
    u_source.height     = height;
    u_source.line_blank = 1;
    u_source.pattern    = u_source.PATTERN_SKIN;
    send_frames(1);
    u_source.width      = small_width;
    u_source.height     = small_height;
    u_source.line_blank = small_blank;
    u_source.pattern    = u_source.PATTERN_RANDOM;
    send_frames(1);
    check_active(what, u_checker.CAUSE_COMPUTED);
  endtask

  // A skin frame inverted in time, a skin frame masked with its model, and
  // a frame that starts before the second frame's inversion can finish,
  // either blank idle cycles after its eof or at once after it is cut
  // before its eof. The last frame must take the default model, because a
  // frame start drops a finished result as well as a run.
  task automatic result_dropped(input string what, input int unsigned blank, input bit cut);
    model_t      model;
    int          cause;
    int unsigned target;

    u_source.frame_blank = INVERSION_CYCLES + 30;
    u_source.pattern     = u_source.PATTERN_SKIN;
    send_frames(1);
    target = u_source.frames + 1;
    if (!cut)
      u_source.frame_blank = blank;
    resume_pixels();
    if (cut) begin
      while (!u_source.in_frame)
        @(posedge clk_core);
      wait_core_cycles(40);
      u_source.abort_frame = 1'b1;
    end

    // The source reads the gap at the end of each frame, so the long gap
    // is set again before the last frame ends, or a frame would follow it
    while (u_source.frames < target)
      @(posedge clk_core);
    u_source.frame_blank = INVERSION_CYCLES + 30;
    send_frames(1);
    if (!u_checker.settled_model(model, cause, 1) || cause != u_checker.CAUSE_COMPUTED)
      fail($sformatf("%s: the frame before did not take the computed model", what));
    check_active(what, cut ? u_checker.CAUSE_NO_RUN : u_checker.CAUSE_LATE);
  endtask

  localparam logic [11:0] UNMAPPED [8] = '{
    12'h05C, 12'h070, 12'h0FC, 12'h180, 12'h300, 12'h3FC, 12'h480, 12'hFFC
  };

  task automatic check_register_map();

    // Read/write fields
    write_register(REG_PYR_BASE_LO, 32'hFFFF_FFFF);
    expect_register(REG_PYR_BASE_LO, '1, 32'hFFFF_FFF0, "PYR_BASE_LO fields");
    write_register(REG_PYR_BASE_HI, 32'hFFFF_FFFF);
    expect_register(REG_PYR_BASE_HI, '1, 32'h0000_00FF, "PYR_BASE_HI fields");
    write_register(REG_LEVEL_RANGE, 32'hFFFF_FFFF);
    expect_register(REG_LEVEL_RANGE, '1, 32'h0000_1F1F, "LEVEL_RANGE fields");
    write_register(REG_MASK_CFG, 32'hFFFF_FFFF);
    expect_register(REG_MASK_CFG, '1, 32'h00FF_FF1F, "MASK_CFG fields");
    write_register(REG_DEF_MEAN, 32'hFFFF_FFFF);
    expect_register(REG_DEF_MEAN, '1, 32'h03FF_03FF, "DEF_MEAN fields");
    write_register(REG_DEF_INV_BR, 32'hFFFF_FFFF);
    expect_register(REG_DEF_INV_BR, '1, 32'h0000_FFFF, "DEF_INV_BR fields");
    write_register(REG_MASK_LUMA, 32'hFFFF_FFFF);
    expect_register(REG_MASK_LUMA, '1, 32'h03FF_03FF, "MASK_LUMA fields");
    write_register(REG_SW_BOX + 12'd120, 32'hFFFF_FFFF);
    expect_register(REG_SW_BOX + 12'd120, '1, 32'h0FFF_0FFF, "SW_BOX fields");
    write_register(REG_WEIGHT + 12'd252, 32'hFFFF_FFFF);
    expect_register(REG_WEIGHT + 12'd252, '1, 32'h0000_00FF, "WEIGHT fields");
    write_register(REG_DET_FLOOR, 32'h8765_4321);
    expect_register(REG_DET_FLOOR, '1, 32'h8765_4321, "DET_FLOOR");

    // Byte address bits 1:0 are ignored
    write_register(REG_DEF_INV_BB + 12'd3, 32'h0000_1357);
    expect_register(REG_DEF_INV_BB + 12'd1, '1, 32'h0000_1357, "address bits 1:0");

    // Read-only, write-only and unmapped addresses
    write_register(REG_ID, 32'h0);
    expect_register(REG_ID, '1, ID_VALUE, "ID after a write");
    write_register(REG_PASS_COUNT, 32'hFFFF_FFFF);
    expect_register(REG_PASS_COUNT, '1, '0, "PASS_COUNT after a write");
    expect_register(REG_CLS_DATA, '1, '0, "CLS_DATA reads 0");
    expect_register(REG_SW_BOX_COMMIT, '1, '0, "SW_BOX_COMMIT reads 0");
    foreach (UNMAPPED[index]) begin
      write_register(UNMAPPED[index], 32'hFFFF_FFFF);
      expect_register(UNMAPPED[index], '1, '0, $sformatf("unmapped 0x%03h", UNMAPPED[index]));
    end

    // CTRL.stop reads 0 and a stop with no pass does nothing
    write_register(REG_CTRL, 32'h0000_000E);
    expect_register(REG_CTRL, '1, 32'h0000_0006, "CTRL with stop");
    write_register(REG_CTRL, 32'h0);

    // Load writes without an open load are refused
    write_register(REG_CLS_DATA, 32'h1234_5678);
    expect_register(REG_STATUS, 32'h86, 32'h04, "CLS_DATA with no load open");
    clear_status(STATUS_LOAD_REFUSED);
    write_register(REG_CLS_COMMIT, 32'h0);
    expect_register(REG_STATUS, 32'h86, 32'h04, "CLS_COMMIT with no load open");
    clear_status(STATUS_LOAD_REFUSED);
    write_register(REG_CLS_START, 32'h0);
    write_register(REG_CLS_COMMIT, 32'h0);
    expect_register(REG_STATUS, 32'h86, 32'h04, "CLS_COMMIT with no word written");
    clear_status(STATUS_LOAD_REFUSED);
  endtask

  task automatic test_skin_fallback();
    mask_config_t value;

    watchdog_cycles = 300000;
    check_reset_values("after reset");
    check_register_map();

    u_source.width        = 24;
    u_source.height       = 6;
    u_source.line_blank   = 3;
    u_source.frame_blank  = INVERSION_CYCLES + 30;
    u_source.gap_permille = 80;
    value = random_settings();
    value.det_floor = 32'd1000;
    value.luma_min  = 10'd100;
    write_settings(value);
    commit_software_boxes(box_set('{make_box(2, 1, 22, 5)}), 1'b0);
    select_boxes(1'b1);

    skin_case("skin patch", u_source.PATTERN_SKIN, u_checker.CAUSE_COMPUTED);
    skin_case("constant Cr", u_source.PATTERN_FLAT_CR, int'(INVERT_SINGULAR));
    skin_case("Cr following Cb", u_source.PATTERN_ALIGNED, int'(INVERT_SINGULAR));
    skin_case("dark pixels only", u_source.PATTERN_DARK, int'(INVERT_NO_PIXELS));

    // A tiny spread passes a zero floor but gives inverse entries out of range
    value.det_floor = 32'd0;
    write_settings(value);
    u_source.skin_spread = 2;
    skin_case("spread of two codes", u_source.PATTERN_SKIN, int'(INVERT_RANGE));
    u_source.skin_spread = 40;
    skin_case("skin patch again", u_source.PATTERN_SKIN, u_checker.CAUSE_COMPUTED);

    // A one-pixel software box
    commit_software_boxes(box_set('{make_box(5, 2, 6, 3)}), 1'b0);
    skin_case("one-pixel box", u_source.PATTERN_SKIN, int'(INVERT_SINGULAR));

    // No box at all, and a box outside the frame
    commit_software_boxes(box_set('{}), 1'b0);
    skin_case("no software box", u_source.PATTERN_SKIN, int'(INVERT_NO_PIXELS));
    commit_software_boxes(box_set('{make_box(100, 100, 200, 200)}), 1'b0);
    skin_case("box outside the frame", u_source.PATTERN_SKIN, int'(INVERT_NO_PIXELS));

    // Sixteen boxes on the edges of the frame
    begin
      logic [47:0] list [$];
      for (int index = 0; index < BOXES; index++)
        list.push_back(make_box(index, index % 6, index + 3, index % 6 + 1));
      commit_software_boxes(box_set(list), 1'b0);
    end
    skin_case("sixteen boxes", u_source.PATTERN_SKIN, -1);

    // The next frame starts five or more cycles after the last pixel, which
    // cancels the inversion in progress
    commit_software_boxes(box_set('{make_box(0, 0, 24, 6)}), 1'b0);
    u_source.frame_blank = 1;
    u_source.pattern     = u_source.PATTERN_SKIN;
    send_frames(2);
    check_active("frame start during the inversion", u_checker.CAUSE_LATE);
    u_source.frame_blank = INVERSION_CYCLES + 30;
    skin_case("frame after a short gap", u_source.PATTERN_SKIN, u_checker.CAUSE_COMPUTED);

    // Frame starts 1 to 5 cycles after the eof, with no idle cycle in the
    // frames: the first three stop the run before it starts, the fourth
    // meets its start, the fifth cancels it. Then a frame cut before its eof.
    u_source.line_blank   = 0;
    u_source.gap_permille = 0;
    for (int unsigned blank = 0; blank <= 4; blank++)
      result_dropped($sformatf("frame start %0d cycles after the eof", blank + 1), blank, 1'b0);
    result_dropped("frame after a frame without eof", 0, 1'b1);
    u_source.line_blank   = 3;
    u_source.gap_permille = 80;
    u_source.frame_blank  = INVERSION_CYCLES + 30;

    // A default model that is not positive definite gives negative
    // distances, which take index 0
    value.default_model = {10'd430, 10'd610, 16'd400, 16'h8000, 16'd400};
    write_settings(value);
    skin_case("indefinite default model", u_source.PATTERN_DARK, int'(INVERT_NO_PIXELS));

    // Mask off, and a narrow luma window
    value.mask_enable = 1'b0;
    write_settings(value);
    skin_case("mask disabled", u_source.PATTERN_SKIN, u_checker.CAUSE_COMPUTED);
    value = random_settings();
    value.luma_min = 10'd400;
    value.luma_max = 10'd600;
    write_settings(value);
    skin_case("narrow luma window", u_source.PATTERN_SKIN, -1);

    // Coordinates stop at 4095 in a line of 4,100 pixels and in a frame of
    // 4,100 lines. Counters that wrapped would bring pixels into the boxes
    // at 0, and the box that ends at 4095 takes seven pixels of each frame.
    value = random_settings();
    value.det_floor = 32'd1;
    write_settings(value);
    commit_software_boxes(box_set('{make_box(0, 0, 8, 8), make_box(4088, 0, 4095, 1),
                                    make_box(0, 4088, 1, 4095)}), 1'b0);
    u_source.gap_permille = 0;
    long_frame("line of 4,100 pixels", 4100, 1);
    long_frame("frame of 4,100 lines", 1, 4100);
  endtask

  // Software box commits racing frame starts: the commit lands at offsets
  // from a few cycles before to a few cycles after the frame start
  task automatic test_sw_boxes();
    box_set_t left_boxes;
    box_set_t right_boxes;
    box_set_t next;

    watchdog_cycles = 400000;
    u_source.width        = 24;
    u_source.height       = 4;
    u_source.line_blank   = 2;
    u_source.frame_blank  = INVERSION_CYCLES + 24;
    u_source.gap_permille = 0;
    u_source.pattern      = u_source.PATTERN_SPLIT;
    write_settings(random_settings());
    left_boxes  = box_set('{make_box(0, 0, 12, 4)});
    right_boxes = box_set('{make_box(12, 0, 24, 2), make_box(14, 2, 24, 4)});
    commit_software_boxes(left_boxes, 1'b0);
    select_boxes(1'b1);

    for (int round = 0; round < 24; round++) begin
      int unsigned frame = u_source.frames;
      next = (round % 2 == 0) ? right_boxes : left_boxes;

      // Staging words change in mid-frame and must not count before a commit
      while (u_source.frames == frame)
        @(posedge clk_core);
      for (int index = 0; index < 3; index++)
        write_box(REG_SW_BOX, index, make_box(1, 1, 2, 2));
      register_sync();
      while (u_source.frames == frame + 1)
        @(posedge clk_core);
      for (int index = 0; index < int'(next.count); index++)
        write_box(REG_SW_BOX, index, box_at(next.boxes, index));
      register_sync();

      // The commit write is performed 7 to 17 cycles after it is queued
      frame = u_source.frames;
      while (u_source.frames == frame)
        @(posedge clk_core);
      wait_core_cycles(u_source.frame_blank - 30 + round);
      u_checker.expect_boxes(next);
      write_register(REG_SW_BOX_COMMIT, 32'(next.count));
      u_checker.boxes_committed(8);
      software_boxes = next;
    end
    send_frames(3);
    $display("sw_boxes: %0d racing commits taken by the frame they raced, %0d by the frame after",
             u_checker.commits_taken_early, u_checker.commits_taken_late);

    // Counts above 16 are taken as 16
    pause_pixels();
    commit_software_boxes(left_boxes, 1'b0);
    write_register(REG_SW_BOX_COMMIT, 32'd31);
    next       = left_boxes;
    next.count = 5'd16;
    u_checker.set_boxes(next);
    send_frames(2);
  endtask

  // A frame start in mid-load, refused load writes around a pass end, and a
  // pass on the classifier that the refused load left in place
  task automatic test_load_race();
    logic [31:0] status;

    watchdog_cycles = 400000;
    start_frames();
    set_pass_registers(20, 21, PLAIN_BASE);
    set_ctrl(CTRL_PASS_ENABLE, 1'b1);

    // Frames start with pass_enable set while the load is open, and no pass
    // may start on the half-loaded classifier
    write_register(REG_CLS_START, 32'd0);
    write_classifier_words(reference_classifier, 0, 1000);
    expect_register(REG_STATUS, 32'h87, 32'h80, "STATUS in mid-load with frames starting");
    write_classifier_words(reference_classifier, 1000, CLASSIFIER_WORDS - 1000);
    expect_register(REG_STATUS, 32'h87, 32'h80, "STATUS with every word written");
    set_ctrl(CTRL_PASS_ENABLE, 1'b0);
    write_register(REG_CLS_COMMIT, 32'd0);
    expect_register(REG_STATUS, 32'h87, 32'h02, "STATUS after CLS_COMMIT");
    run_pass("pass after the load", 20, 21, PLAIN_BASE, reference_classifier, -1, 40000);

    // A load of the second classifier straddles the end of a pass: its start
    // write is refused, so all its words and its commit are refused too
    run_model(19, 21, -1, reference_classifier);
    start_pass(19, 21, PLAIN_BASE, 1'b1);
    write_register(REG_CLS_START, 32'd0);
    expect_register(REG_STATUS, 32'h87, 32'h07, "STATUS after CLS_START during a pass");
    for (int word = 0; word < 2 * CLASSIFIER_WORDS; word++) begin
      write_register(REG_CLS_DATA, other_classifier[word / 4 % FEATURES][32 * (word % 4) +: 32]);
      if (word % 64 == 63) begin
        read_register(REG_STATUS, status);
        if (!status[STATUS_PASS_RUNNING])
          break;
      end
    end
    wait_pass_end(40000);
    check_pass("pass under refused load writes", 1'b1);
    write_classifier_words(other_classifier, 0, 400);
    write_register(REG_CLS_COMMIT, 32'd0);
    expect_register(REG_STATUS, 32'h87, 32'h06, "STATUS after the refused load");
    clear_status(STATUS_LOAD_REFUSED);
    run_pass("pass on the classifier kept", 19, 21, PLAIN_BASE, reference_classifier, -1, 40000);
  endtask

  // Nine hits in seven tiles of levels 14 to 16, as (level, x, y), three of
  // them in one tile and two of those in one window row. Their boxes
  // overlap so that each of the other merge orders gives other boxes.
  localparam int MERGE_HITS = 9;
  localparam int MERGE_HIT_LIST [MERGE_HITS][3] = '{
    '{14, 1, 19}, '{14, 34, 9}, '{14, 44, 17}, '{14, 58, 0}, '{15, 0, 2},
    '{15, 1, 9},  '{15, 13, 2}, '{15, 52, 2},  '{16, 44, 11}
  };

  task automatic test_box_merge();
    watchdog_cycles = 300000;
    start_frames();
    load_classifier(probe_classifier);

    // Overlapping boxes in several tiles and levels under random latency.
    // Their groups still finish in window order, which merge_order breaks.
    for (int level = 14; level <= 16; level++)
      blank_level(level);
    for (int index = 0; index < MERGE_HITS; index++)
      light_pixel(MERGE_HIT_LIST[index][0], MERGE_HIT_LIST[index][1], MERGE_HIT_LIST[index][2]);
    u_memory.latency_max    = 24;
    u_memory.ready_permille = 700;
    u_memory.gap_permille   = 150;
    model_orders = MERGE_ORDERS;
    run_pass("overlapping boxes over levels 14 to 16", 14, 16, PLAIN_BASE, probe_classifier, -1, 60000);
    model_orders = 1;
    if (model_hits != MERGE_HITS)
      fail($sformatf("the lit pixels give %0d hits, not %0d", model_hits, MERGE_HITS));
    for (int order = 1; order < MERGE_ORDERS; order++)
      if (order_tables[order] == order_tables[0])
        fail($sformatf("merge order %0d gives the same boxes, so the pass would not show it", order));

    // Eighteen separate boxes at level 8, of which the last two are dropped
    u_memory.latency_max    = 6;
    u_memory.ready_permille = 900;
    u_memory.gap_permille   = 50;
    blank_level(8);
    for (int y = 0; y < 3; y++)
      for (int x = 0; x < 6; x++)
        light_pixel(8, 24 * x, 24 * y);
    run_pass("eighteen separate boxes at level 8", 8, 8, PLAIN_BASE, probe_classifier, -1, 60000);
    if (int'(model_table.count) != BOXES || model_table.dropped != 9'd2)
      fail($sformatf("level-8 pass: the model keeps %0d boxes and drops %0d", model_table.count,
                     model_table.dropped));

    measure_round_trip();
    measure_engine_rates();
  endtask

  // Hits as (level, x, y). Level 13: one hit in tile (0, 0), which leaves
  // an entry, and three in tile (2, 0), two in its first two groups and one
  // in window row 7. Level 14: one hit in each of the first two groups of
  // tile (2, 0) and two in row 4 of tile (3, 0).
  localparam int ORDER_HITS = 8;
  localparam int ORDER_HIT_LIST [ORDER_HITS][3] = '{
    '{13, 11, 9}, '{13, 35, 0}, '{13, 33, 1}, '{13, 37, 7},
    '{14, 32, 0}, '{14, 34, 1}, '{14, 57, 4}, '{14, 58, 4}
  };

  // Order in which the groups of these hits finish. Both tiles with two
  // hits in their first groups start with every engine idle, so groups 0
  // and 4 go to one engine and share it, while the group of row 7 and the
  // group of the next tile each run alone and finish first.
  localparam int ORDER_FINISH [ORDER_HITS] = '{0, 3, 1, 2, 6, 7, 4, 5};

  task automatic test_merge_order();
    table_t finish_table;
    int     hit;

    watchdog_cycles = 300000;
    start_frames();
    load_classifier(order_classifier);
    blank_level(13);
    blank_level(14);
    for (int index = 0; index < ORDER_HITS; index++)
      light_pixel(ORDER_HIT_LIST[index][0], ORDER_HIT_LIST[index][1], ORDER_HIT_LIST[index][2]);
    u_memory.latency_max    = 16;
    u_memory.ready_permille = 800;
    u_memory.gap_permille   = 100;
    model_orders = MERGE_ORDERS;
    run_pass("hits finishing out of order over levels 13 and 14", 13, 14, PLAIN_BASE,
             order_classifier, -1, 60000);
    model_orders = 1;

    // The run must tell the design's order from the others
    if (model_hits != ORDER_HITS)
      fail($sformatf("the lit pixels give %0d hits, not %0d", model_hits, ORDER_HITS));
    for (int order = 1; order < MERGE_ORDERS; order++)
      if (order_tables[order] == order_tables[0])
        fail($sformatf("merge order %0d gives the same boxes, so the pass would not show it", order));
    finish_table = '0;
    for (int index = 0; index < ORDER_HITS; index++) begin
      hit = ORDER_FINISH[index];
      finish_table = merge_step(finish_table,
                                hit_box(ORDER_HIT_LIST[hit][0], ORDER_HIT_LIST[hit][1] / 16,
                                        ORDER_HIT_LIST[hit][2] / 16, ORDER_HIT_LIST[hit][1] % 16,
                                        ORDER_HIT_LIST[hit][2] % 16));
    end
    if (finish_table == model_table)
      fail("merged in the order the groups finish, the hits give the same boxes");
  endtask

  // Reference tiles of levels 11 and 12 (33 tiles) with the workload's
  // memory settings. The run itself prints the counters of the whole pass.
  // The 40,000-cycle window and the split by engine come from the
  // stp_top_window_tb wrapper, which alone reaches inside the design.
  task automatic test_conflict_window();
    watchdog_cycles = 400000;
    start_frames();
    load_classifier(reference_classifier);
    u_memory.latency_max    = 16;
    u_memory.ready_permille = 800;
    run_pass("window pass, levels 11 and 12", 11, 12, PLAIN_BASE, reference_classifier, -1, 200000);
    $display("window pass: %0d lane-features a kilocycle, %0d conflict cycles a thousand engine cycles",
             int'(1000.0 * real'(lane_features) / real'(pass_cycles)),
             int'(1000.0 * real'(conflict_cycles) / (4.0 * real'(pass_cycles))));
  endtask

  // The bench cannot see the engine's request and return flops, so the
  // round trip comes from the pass cycles. Two passes over level 21 differ
  // only in the depth of the lone group of its second tile, which starts
  // after every other group has finished and the builder has stopped, and
  // so take the same conflict cycles. Each further stage adds one stage
  // loop, which holds a feature's requests and one round trip, and the rest
  // of the loop is the engine's own.
  task automatic measure_round_trip();
    logic [31:0] cycles [2];
    logic [31:0] conflicts [2];
    int          difference;
    int          loop_edges;
    int          round_trip;

    u_memory.latency_max    = 0;
    u_memory.ready_permille = 1000;
    u_memory.gap_permille   = 0;
    for (int index = 0; index < 2; index++) begin
      blank_level(21);
      if (index == 1)
        light_pixel(21, 16, 0);
      run_pass($sformatf("lone group of %0d stages", index == 1 ? PROBE_STAGES : 1), 21, 21, PLAIN_BASE,
               probe_classifier, -1, 20000);
      cycles[index]    = pass_cycles;
      conflicts[index] = conflict_cycles;
    end

    // No contention for the lone group
    if (conflicts[1] != conflicts[0])
      fail($sformatf("the lone group met %0d conflict cycles", int'(conflicts[1]) - int'(conflicts[0])));

    difference = int'(cycles[1]) - int'(cycles[0]);
    loop_edges = difference / (PROBE_STAGES - 1);
    $display("round trip: passes of %0d and %0d cycles, %0d edges a stage", cycles[0], cycles[1],
             loop_edges);
    if (difference != loop_edges * (PROBE_STAGES - 1))
      fail($sformatf("%0d further stages took %0d cycles, not a whole number of cycles each",
                     PROBE_STAGES - 1, difference));
    round_trip = loop_edges - (PROBE_CORNERS - 1) - (STAGE_LOOP_EDGES - MODEL_ROUND_TRIP);
    $display("FIGURE round_trip_cycles %0d", round_trip);
    if (round_trip > ROUND_TRIP_MAX)
      fail($sformatf("corner read round trip is %0d cycles, the limit is %0d", round_trip,
                     ROUND_TRIP_MAX));
  endtask

  // Two passes over level 21 under the rate classifier, with the origin
  // pixels of the first tile's four groups lit, so that each engine takes
  // one of them. The first pass lights no gate pixel and its groups leave
  // at the gate; the second lights them and its groups run on to the last
  // stage.
  task automatic measure_engine_rates();
    logic [31:0] cycles [2];
    logic [31:0] conflicts [2];
    int          shared_reads;
    int          spread_edges;
    int          excess;
    int          added;

    load_classifier(rate_classifier);
    u_memory.latency_max    = 0;
    u_memory.ready_permille = 1000;
    u_memory.gap_permille   = 0;

    // Until the gate, the four engines read one row group, which grants one
    // read a cycle. Each grant then leaves the three other engines waiting,
    // except at the starts and ends of stages, for which the counter may
    // fall short of three conflict cycles a read by a sixth.
    shared_reads = ENGINES * (WINDOW_CORNERS + EDGE_CORNERS * (1 + RATE_SHARED_STAGES * RATE_FEATURES));
    for (int index = 0; index < 2; index++) begin
      blank_level(21);
      for (int x = 0; x < TILE_STEP; x += LANES) begin
        light_pixel(21, x, 0);
        if (index == 1)
          light_pixel(21, x, RATE_GATE_ROW);
      end
      run_pass($sformatf("four groups on one row group, %0s", index == 1 ? "gates lit" : "gates dark"), 21, 21,
               PLAIN_BASE, rate_classifier, -1, 20000);
      cycles[index]    = pass_cycles;
      conflicts[index] = conflict_cycles;
      if (2 * longint'(conflict_cycles) < 5 * longint'(shared_reads))
        fail($sformatf("four engines on one row group: %0d conflict cycles for %0d reads, expected at least %0d",
                       conflict_cycles, shared_reads, 5 * shared_reads / 2));
    end

    // After the gate the engines' reads step through the row groups, so each
    // engine sends one read a cycle and every further stage adds its reads
    // less one and a stage loop. Engines that start a stage together meet
    // until their reads fall apart, and each cycle that an engine waits is
    // one conflict cycle, so the longer pass may exceed the loops only by
    // the conflict cycles that it adds. The rotating priority follows the
    // cycle count, not the pass, so the two passes may reach the gate a few
    // cycles and a few tens of conflict cycles apart, for which one more
    // stage loop is allowed.
    spread_edges = RATE_SPREAD_STAGES * (RATE_FEATURES * LINE_CORNERS - 1 + STAGE_LOOP_EDGES)
                 + (LINE_CORNERS - 1 + STAGE_LOOP_EDGES);
    excess = int'(cycles[1]) - int'(cycles[0]) - spread_edges;
    added  = int'(conflicts[1]) - int'(conflicts[0]);
    $display("engine rates: passes of %0d and %0d cycles, %0d more than %0d stage loops, %0d conflict cycles added",
             cycles[0], cycles[1], excess, RATE_SPREAD_STAGES + 1, added);
    if (excess > added + STAGE_LOOP_EDGES)
      fail($sformatf("%0d further stages of four engines took %0d cycles, %0d more than one read a cycle allows, with %0d conflict cycles added",
                     RATE_SPREAD_STAGES + 1, int'(cycles[1]) - int'(cycles[0]), excess, added));
  endtask

  // Stops at three points of a pass, each followed by a pass that must not
  // see anything of the stopped one
  task automatic stop_pass(input string what, input int first, input int last, input int delay);
    logic [31:0] status;
    logic [31:0] count;
    int          polls = 0;

    start_pass(first, last, PLAIN_BASE, 1'b0);
    wait_core_cycles(delay);
    read_register(REG_PASS_COUNT, count);
    set_ctrl(CTRL_STOP, 1'b1);
    ctrl_bits[CTRL_STOP] = 1'b0;
    do begin
      read_register(REG_STATUS, status);
      polls++;
    end while (status[STATUS_PASS_RUNNING] && polls < 2000);
    if (status[STATUS_PASS_RUNNING])
      fail($sformatf("%s: pass still running after the stop", what));
    u_memory.end_pass_check();
    expect_register(REG_PASS_COUNT, '1, count, {what, ": PASS_COUNT"});
    expect_register(REG_BOX_COUNT, 32'h1F, 32'(detected_boxes.count), {what, ": BOX_COUNT"});
    for (int index = 0; index < int'(detected_boxes.count); index++) begin
      box_t box = box_at(detected_boxes.boxes, index);
      expect_register(REG_BOX + 12'(8 * index), '1, {4'd0, box.y0, 4'd0, box.x0},
                      $sformatf("%s: BOX[%0d] word 0", what, index));
    end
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
    passes_done     = 0;
    software_boxes  = '0;
    detected_boxes  = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    u_checker.inversion_cycles = INVERSION_CYCLES;
    read_inputs();
    make_other_classifier();
    make_probe_classifier();
    make_order_classifier();
    make_rate_classifier();
    reset_all();

    -> run_start;
  end

  // Each run has its own process, so that its code stays a function of its
  // own for the C++ compiler
  event run_start;
  event run_end;
  bit   run_known = 1'b0;

  initial begin
    @(run_start);
    if (test_name == "workload") begin
      run_known = 1'b1;
      test_workload();
      -> run_end;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "reset_core") begin
      run_known = 1'b1;
      test_reset_core();
      -> run_end;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "axi_edges") begin
      run_known = 1'b1;
      test_axi_edges();
      -> run_end;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "axi_reset") begin
      run_known = 1'b1;
      test_axi_reset();
      -> run_end;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "skin_fallback") begin
      run_known = 1'b1;
      test_skin_fallback();
      -> run_end;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "sw_boxes") begin
      run_known = 1'b1;
      test_sw_boxes();
      -> run_end;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "load_race") begin
      run_known = 1'b1;
      test_load_race();
      -> run_end;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "box_merge") begin
      run_known = 1'b1;
      test_box_merge();
      -> run_end;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "merge_order") begin
      run_known = 1'b1;
      test_merge_order();
      -> run_end;
    end
  end

  initial begin
    @(run_start);
    if (test_name == "conflict_window") begin
      run_known = 1'b1;
      test_conflict_window();
      -> run_end;
    end
  end

  initial begin
    @(run_start);
    #1;
    if (!run_known) begin
      fail($sformatf("unknown test %s", test_name));
      $finish;
    end
    @(run_end);
    pause_pixels();
    $display("run %s: %0d pixels checked in %0d frames (%0d with two candidate models), %0d register accesses, %0d AXI bursts, %0d cycles",
             test_name, u_checker.pixels_checked, u_checker.frames_checked, u_checker.ambiguous_frames,
             u_register.accesses, u_memory.bursts, cycle);
    if (u_checker.pixels_checked == 0)
      fail("no pixel was checked");
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
