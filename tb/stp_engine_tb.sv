// ----------------------------------------------------------------------
// stp_engine_tb.sv    Partition bench of one cascade engine
// ----------------------------------------------------------------------

module stp_engine_tb;

  import stp_pkg::*;
  import stp_bench_pkg::*;
  import stp_model_pkg::*;

  localparam string PYRAMID_FILE    = "tests/cases/reference_pyramid.hex";
  localparam string CLASSIFIER_FILE = "tests/cases/reference_classifier.hex";

  // ----------------------------------------------------------------------
  // Clock, reset and watchdog
  // ----------------------------------------------------------------------

  real         period_ns;
  string       test_name;
  logic        clk_core;
  logic        rst_n;
  longint      cycle;
  longint      watchdog_cycles;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.952;
    clk_core = 1'b0;
    forever #(period_ns / 2.0) clk_core = !clk_core;
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still busy after %0d cycles", test_name, cycle));
      $finish;
    end
  end

  // ----------------------------------------------------------------------
  // Partition and bank model
  // ----------------------------------------------------------------------

  logic                        grp_valid;
  logic                        grp_ready;
  logic                        grp_half;
  logic [3:0]                  grp_row;
  logic [3:0]                  grp_col;
  logic [LANES-1:0]            grp_mask;
  logic                        done_valid;
  logic                        done_half;
  logic [3:0]                  done_row;
  logic [3:0]                  done_col;
  logic [LANES-1:0]            hit_mask;
  logic                        bank_req_valid;
  logic                        bank_req_half;
  logic [5:0]                  bank_req_x;
  logic [5:0]                  bank_req_y;
  logic [5:0]                  bank_req_tag;
  logic                        bank_credit;
  logic                        bank_rsp_valid;
  logic [5:0]                  bank_rsp_tag;
  logic [LANES*ENTRY_BITS-1:0] bank_rsp_data;
  logic                        feat_wr_valid;
  logic [8:0]                  feat_wr_addr;
  logic [FEATURE_BITS-1:0]     feat_wr_data;
  logic                        perf_feature_step;
  logic [3:0]                  scan_out;

  stp_engine dut (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .scan_in           (4'd0),
    .scan_out          (scan_out),
    .grp_valid         (grp_valid),
    .grp_ready         (grp_ready),
    .grp_half          (grp_half),
    .grp_row           (grp_row),
    .grp_col           (grp_col),
    .grp_mask          (grp_mask),
    .done_valid        (done_valid),
    .done_half         (done_half),
    .done_row          (done_row),
    .done_col          (done_col),
    .hit_mask          (hit_mask),
    .bank_req_valid    (bank_req_valid),
    .bank_req_half     (bank_req_half),
    .bank_req_x        (bank_req_x),
    .bank_req_y        (bank_req_y),
    .bank_req_tag      (bank_req_tag),
    .bank_credit       (bank_credit),
    .bank_rsp_valid    (bank_rsp_valid),
    .bank_rsp_tag      (bank_rsp_tag),
    .bank_rsp_data     (bank_rsp_data),
    .feat_wr_valid     (feat_wr_valid),
    .feat_wr_addr      (feat_wr_addr),
    .feat_wr_data      (feat_wr_data),
    .perf_feature_step (perf_feature_step)
  );

  stp_bank_model u_banks (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .bank_req_valid (bank_req_valid),
    .bank_req_half  (bank_req_half),
    .bank_req_x     (bank_req_x),
    .bank_req_y     (bank_req_y),
    .bank_req_tag   (bank_req_tag),
    .bank_credit    (bank_credit),
    .bank_rsp_valid (bank_rsp_valid),
    .bank_rsp_tag   (bank_rsp_tag),
    .bank_rsp_data  (bank_rsp_data)
  );

  // ----------------------------------------------------------------------
  // Reference data
  // ----------------------------------------------------------------------

  // Face tiles: face 0 at level 1, window (27, 27); face 3 at level 10,
  // window (58, 39), in a tile cut by the bottom of the level. The two
  // level-21 tiles have one row of valid windows, four groups and one.
  localparam int TILES          = 7;
  localparam int FACE_TILE_A    = 0;
  localparam int FACE_TILE_B    = 1;
  localparam int EDGE_TILE      = 2;
  localparam int PLAIN_TILE     = 3;
  localparam int EDGE_TILE_LEFT = 4;
  localparam int FLAT_TILE      = 5;
  localparam int BRIGHT_TILE    = 6;

  localparam tile_t TILE_LIST [TILES] = '{
    '{level: 5'd1,  tile_x: 5'd1, tile_y: 4'd1},
    '{level: 5'd10, tile_x: 5'd3, tile_y: 4'd2},
    '{level: 5'd21, tile_x: 5'd1, tile_y: 4'd0},
    '{level: 5'd5,  tile_x: 5'd4, tile_y: 4'd3},
    '{level: 5'd21, tile_x: 5'd0, tile_y: 4'd0},
    '{level: 5'd5,  tile_x: 5'd1, tile_y: 4'd0},
    '{level: 5'd5,  tile_x: 5'd8, tile_y: 4'd4}
  };

  pyramid_t         pyramid;
  classifier_t      classifier;
  tile_entries_t    entries     [TILES];
  logic [LANES-1:0] slot_mask   [TILES][64];
  logic [LANES-1:0] slot_hits   [TILES][64];
  int               slot_depth  [TILES][64];
  int               half_tile   [2];

  // Every model call has one call site in a loop with a variable bound,
  // because Verilator inlines and unrolls model functions into each caller.
  int tile_count = TILES;
  int slot_count = 64;
  int tile_size  = TILE_ENTRIES;

  task automatic read_inputs();
    int file;

    file = $fopen(PYRAMID_FILE, "r");
    if (file == 0)
      fail($sformatf("%s cannot be read", PYRAMID_FILE));
    else
      $fclose(file);
    file = $fopen(CLASSIFIER_FILE, "r");
    if (file == 0)
      fail($sformatf("%s cannot be read", CLASSIFIER_FILE));
    else
      $fclose(file);
    $readmemh(PYRAMID_FILE, pyramid);
    $readmemh(CLASSIFIER_FILE, classifier);
    if (geometry_mismatches() != 0)
      fail("model geometry differs from the package tables");
    paint_tiles();

    for (int tile = 0; tile < tile_count; tile++)
      tile_entries(pyramid, TILE_LIST[tile], entries[tile]);
    prepare_slots();
  endtask

  // Expected results of every group slot under the classifier now loaded
  task automatic prepare_slots();
    group_result_t result;

    for (int tile = 0; tile < tile_count; tile++) begin
      for (int slot = 0; slot < slot_count; slot++) begin
        slot_mask[tile][slot] = group_mask(TILE_LIST[tile], slot / 4, LANES * (slot % 4));
        if (slot_mask[tile][slot] != '0) begin
          result = group_cascade(classifier, entries[tile], slot / 4, LANES * (slot % 4),
                                 slot_mask[tile][slot]);
          slot_hits[tile][slot]  = result.hits;
          slot_depth[tile][slot] = int'(result.depth);
        end else begin
          slot_hits[tile][slot]  = '0;
          slot_depth[tile][slot] = 0;
        end
      end
    end
  endtask

  // Two level-5 tiles are painted over in the bench's copy of the pyramid.
  // The flat one has windows with V = 0 and, around one pixel raised by 1,
  // V = 575; the bright one has window sums of 2^17 and more. Windows like
  // these show errors of one unit in f^2 or V and in the sign of S, which
  // the reference content never does.
  function automatic void paint_pixel(input tile_t tile, input int i, input int j, input logic [7:0] value);
    int offset = level_offset(int'(tile.level)) + (tile_origin_y(tile) + j) * level_stride(int'(tile.level))
               + tile_origin_x(tile) + i;
    pyramid[offset / 16][8 * (offset % 16) +: 8] = value;
  endfunction

  function automatic void paint_tiles();
    for (int j = 0; j < 39; j++)
      for (int i = 0; i < 39; i++) begin
        paint_pixel(TILE_LIST[FLAT_TILE], i, j, (i == 30 && j == 5) ? 8'd101 : 8'd100);
        paint_pixel(TILE_LIST[BRIGHT_TILE], i, j, 8'($urandom_range(255, 240)));
      end
  endfunction

  function automatic void place_tile(input int half, input int tile);
    half_tile[half] = tile;
    for (int y = 0; y < tile_size; y++)
      for (int x = 0; x < tile_size; x++)
        u_banks.load_entry(half, x, y, entries[tile][y][x]);
  endfunction

  // ----------------------------------------------------------------------
  // Scoreboard
  // ----------------------------------------------------------------------

  typedef struct {
    bit               half;
    int               row;
    int               column;
    logic [LANES-1:0] mask;
    logic [LANES-1:0] hits;
    int               depth;
  } group_t;

  group_t      in_flight [$];
  int unsigned groups_sent     = 0;
  int unsigned groups_done     = 0;
  longint      expected_steps  = 0;
  longint      feature_steps   = 0;
  bit          scoreboard_on   = 1'b0;

  always @(posedge clk_core) begin
    int found;
    if (!rst_n) begin
      in_flight.delete();
    end else begin
      if (perf_feature_step)
        feature_steps++;

      if (done_valid) begin
        found = -1;
        foreach (in_flight[index])
          if (in_flight[index].half == done_half && in_flight[index].row == int'(done_row)
              && in_flight[index].column == int'(done_col))
            found = index;
        if (!scoreboard_on || found < 0) begin
          fail($sformatf("done for half %0d row %0d column %0d, which is not in flight",
                         done_half, done_row, done_col));
        end else begin
          if (hit_mask !== in_flight[found].hits)
            fail($sformatf("group half %0d row %0d column %0d (tile %0d): hit_mask %b, expected %b",
                           done_half, done_row, done_col, half_tile[done_half],
                           hit_mask, in_flight[found].hits));
          expected_steps += in_flight[found].depth;
          in_flight.delete(found);
          groups_done++;
          if (in_flight.size() == 0)
            last_done = 1'b1;
        end
      end
    end
  end

  // A group may report done only after all its reads have returned, since
  // the top frees its half then; with no group left, nothing may be queued
  // or on its way back half a cycle after the last done.
  bit last_done = 1'b0;

  always @(negedge clk_core) begin
    if (last_done && u_banks.outstanding() != 0)
      fail($sformatf("%0d bank reads outstanding after the last group reported done",
                     u_banks.outstanding()));
    last_done = 1'b0;
  end

  // ----------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------

  // Inputs change on the falling edge, half a cycle away from the edge at
  // which the partition samples them, and outputs are read there too.
  task automatic apply_reset(input int cycles);
    @(negedge clk_core);
    rst_n     <= 1'b0;
    grp_valid <= 1'b0;
    feat_wr_valid <= 1'b0;
    repeat (cycles) @(negedge clk_core);
    rst_n <= 1'b1;
    @(negedge clk_core);
  endtask

  task automatic load_classifier(input int gap_permille);
    for (int index = 0; index < FEATURES; index++) begin
      while ($urandom_range(999, 0) < gap_permille) begin
        feat_wr_valid <= 1'b0;
        feat_wr_addr  <= 9'($urandom_range(511, 0));
        feat_wr_data  <= {4{$urandom()}};
        @(negedge clk_core);
      end
      feat_wr_valid <= 1'b1;
      feat_wr_addr  <= 9'(index);
      feat_wr_data  <= classifier[index];
      @(negedge clk_core);
    end
    feat_wr_valid <= 1'b0;
    @(negedge clk_core);
  endtask

  // The dispatcher's handshake: a group is held until the engine takes it
  function automatic group_t model_group(input bit half, input int row, input int column);
    group_t group;
    int     slot = 4 * row + column / LANES;
    group.half   = half;
    group.row    = row;
    group.column = column;
    group.mask   = slot_mask[half_tile[half]][slot];
    group.hits   = slot_hits[half_tile[half]][slot];
    group.depth  = slot_depth[half_tile[half]][slot];
    return group;
  endfunction

  task automatic send_group(input bit half, input int row, input int column, input int gap_permille);
    group_t group;

    while ($urandom_range(999, 0) < gap_permille) begin
      grp_valid <= 1'b0;
      @(negedge clk_core);
    end

    group = model_group(half, row, column);

    grp_valid <= 1'b1;
    grp_half  <= half;
    grp_row   <= 4'(row);
    grp_col   <= 4'(column);
    grp_mask  <= group.mask;
    while (!grp_ready)
      @(negedge clk_core);
    @(negedge clk_core);
    in_flight.push_back(group);
    groups_sent++;
    grp_valid <= 1'b0;
    grp_half  <= 1'($urandom_range(1, 0));
    grp_row   <= 4'($urandom_range(15, 0));
    grp_col   <= 4'($urandom_range(15, 0));
    grp_mask  <= LANES'($urandom());
  endtask

  // Every group of both halves, the two tiles interleaved at random
  task automatic send_tiles(input int gap_permille);
    int next [2];
    int half;
    next = '{0, 0};
    while (next[0] < 64 || next[1] < 64) begin
      half = (next[0] >= 64) ? 1 : (next[1] >= 64) ? 0 : $urandom_range(1, 0);
      if (slot_mask[half_tile[half]][next[half]] != '0)
        send_group(1'(half), next[half] / 4, LANES * (next[half] % 4), gap_permille);
      next[half]++;
    end
  endtask

  task automatic drain(input int limit);
    int waited = 0;
    while (in_flight.size() != 0 && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    if (in_flight.size() != 0)
      fail($sformatf("%0d groups never reported done", in_flight.size()));
  endtask

  // ----------------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------------

  task automatic test_groups();
    u_banks.grant_permille = 550;
    u_banks.out_of_order   = 1'b1;
    place_tile(0, FACE_TILE_A);
    place_tile(1, FACE_TILE_B);
    send_tiles(300);
    drain(20000);

    // Both halves refilled while the engine is idle
    place_tile(0, EDGE_TILE);
    place_tile(1, PLAIN_TILE);
    send_tiles(50);
    drain(20000);
  endtask

  // One request a cycle needs six credits over the five-cycle loop
  task automatic test_throughput();
    longint start_cycle;
    longint busy_cycles;
    int     start_requests;
    int     requests;

    u_banks.grant_permille = 1000;
    u_banks.out_of_order   = 1'b0;
    place_tile(0, FACE_TILE_B);
    place_tile(1, FACE_TILE_A);
    start_cycle    = cycle;
    start_requests = u_banks.requests;
    send_tiles(0);
    drain(20000);
    busy_cycles = cycle - start_cycle;
    requests    = u_banks.requests - start_requests;
    $display("throughput: %0d requests in %0d cycles, %0d feature steps, %0d groups, up to %0d reads at the top",
             requests, busy_cycles, feature_steps, groups_done, u_banks.tags_peak);
    if (longint'(requests) * 100 < busy_cycles * 90)
      fail($sformatf("engine without contention issued %0d requests in %0d cycles", requests, busy_cycles));
    if (busy_cycles > 8 * feature_steps + 4 * longint'(groups_done) + 64)
      fail($sformatf("%0d feature steps took %0d cycles, more than eight a step", feature_steps, busy_cycles));

    measure_stage_loop();
  endtask

  // Request edges of a group that runs alone
  bit     probe_on = 1'b0;
  longint probe_edges [$];

  always @(posedge clk_core)
    if (probe_on && bank_req_valid)
      probe_edges.push_back(cycle);

  // One group alone under the probe classifier, with every request granted
  // at once. Each stage waits for its decision, so the feature requests
  // come in bursts, and the gap after every stage but the first, whose
  // decision also waits for the variance, is the stage loop.
  localparam int WINDOW_CORNERS = 4;

  task automatic measure_stage_loop();
    int gaps [$];
    int depth;

    for (int index = 0; index < FEATURES; index++)
      classifier[index] = probe_feature(index);
    prepare_slots();
    load_classifier(0);
    depth = slot_depth[half_tile[0]][0];

    probe_edges.delete();
    probe_on = 1'b1;
    send_group(1'b0, 0, 0, 0);
    drain(20000);
    probe_on = 1'b0;
    for (int index = WINDOW_CORNERS + 1; index < probe_edges.size(); index++)
      if (probe_edges[index] - probe_edges[index - 1] > 1)
        gaps.push_back(int'(probe_edges[index] - probe_edges[index - 1]));

    if (depth < 4 || gaps.size() != depth - 1) begin
      fail($sformatf("lone group of %0d stages sent %0d bursts of requests", depth, gaps.size() + 1));
      return;
    end
    $display("stage loop: %0d stages, next request %0d edges after the first and %0d after the last",
             depth, gaps[0], gaps[gaps.size() - 1]);
    for (int index = 1; index < gaps.size(); index++)
      if (gaps[index] != STAGE_LOOP_EDGES)
        fail($sformatf("stage %0d: next request %0d edges after the last one, the loop is %0d", index + 1,
                       gaps[index], STAGE_LOOP_EDGES));
  endtask

  // Reset with groups in flight, then a clean group and a full tile
  task automatic test_reset();
    u_banks.grant_permille = 700;
    u_banks.out_of_order   = 1'b1;
    place_tile(0, FACE_TILE_A);
    place_tile(1, FACE_TILE_B);
    for (int index = 0; index < 6; index++)
      send_group(1'(index % 2), 10 + index / 2, 8, 0);
    repeat (40) @(negedge clk_core);
    if (in_flight.size() == 0)
      fail("no group was in flight at the reset");
    apply_reset(3);
    expected_steps = 0;
    feature_steps  = 0;

    // Nothing from before the reset may come out
    repeat (200) @(negedge clk_core);

    load_classifier(0);
    send_group(1'b0, 11, 8, 0);
    drain(20000);
    send_tiles(100);
    drain(20000);
  endtask

  // Random classifiers reach what the reference one leaves out: thresholds
  // and leaves over their whole range, positive stage thresholds, invalid
  // types 5 to 7 (value 0) and cascade_last without stage_last (no effect).
  // Most stages keep every lane, so that some groups go deep; the first
  // classifier has no cascade end at all, so surviving groups run to
  // feature 511. Every rectangle stays inside the window.
  function automatic logic [FEATURE_BITS-1:0] random_feature();
    feature_t feature = '0;
    int       across;
    int       down;

    feature.kind = ($urandom_range(31, 0) == 0) ? 3'($urandom_range(7, 5)) : 3'($urandom_range(4, 0));
    case (int'(feature.kind))
      FEATURE_TYPE_EDGE_X: begin across = 2; down = 1; end
      FEATURE_TYPE_EDGE_Y: begin across = 1; down = 2; end
      FEATURE_TYPE_LINE_X: begin across = 3; down = 1; end
      FEATURE_TYPE_LINE_Y: begin across = 1; down = 3; end
      default:             begin across = 3; down = 3; end
    endcase
    feature.unit_width   = 5'($urandom_range(WINDOW_SIZE / across, 1));
    feature.unit_height  = 5'($urandom_range(WINDOW_SIZE / down, 1));
    feature.origin_x     = 5'($urandom_range(WINDOW_SIZE - across * int'(feature.unit_width), 0));
    feature.origin_y     = 5'($urandom_range(WINDOW_SIZE - down * int'(feature.unit_height), 0));
    feature.weight0      = 4'($urandom());
    feature.weight1      = 4'($urandom());
    feature.weight2      = 4'($urandom());
    feature.threshold    = $urandom_range(1, 0) ? 12'($urandom()) : 12'($urandom_range(200, 0) - 100);
    feature.leaf_left    = 12'($urandom());
    feature.leaf_right   = 12'($urandom());
    feature.cascade_last = ($urandom_range(15, 0) == 0);
    return FEATURE_BITS'(feature);
  endfunction

  // A selective stage threshold lies between the lowest and the highest sum
  // that the stage's leaves can give, so that it drops some lanes; the
  // others lie below the lowest sum
  function automatic void random_classifier(input int cascade_end, input int selective_permille);
    feature_t feature;
    int       stage_start = 0;
    int       length      = 0;
    int       low         = 0;
    int       high        = 0;
    int       left;
    int       right;

    for (int index = 0; index < FEATURES; index++) begin
      feature = feature_t'(random_feature());
      if (index == stage_start) begin
        length = $urandom_range(8, 2);
        stage_start += length;
        low  = 0;
        high = 0;
      end
      left  = int'($signed(feature.leaf_left));
      right = int'($signed(feature.leaf_right));
      low  += (left < right) ? left : right;
      high += (left < right) ? right : left;
      feature.stage_last   = (index == stage_start - 1);
      feature.cascade_last = feature.stage_last ? (index >= cascade_end) : feature.cascade_last;
      if (index < length || $urandom_range(999, 0) < selective_permille)
        feature.stage_threshold = 16'(low + (high - low) * int'($urandom_range(60, 20)) / 100);
      else
        feature.stage_threshold = 16'(low - int'($urandom_range(4000, 1)));
      classifier[index] = FEATURE_BITS'(feature);
    end
  endfunction

  // Features whose threshold splits the windows of a tile in half, so that
  // a small error in f, V or t^2 moves some window across it. Stage sums of
  // +L or -L against a threshold of 0 carry each flip to a lane's exit.
  // Every sixth feature has an invalid type with t = 1: its f must be 0, and
  // any other value sends the lanes the other way.
  localparam int BOUNDARY_FEATURES = 48;

  function automatic void boundary_classifier(input int tile);
    feature_t feature;
    real      ratios [$];
    longint   value;
    longint   variance;
    real      middle;
    int       leaf;

    random_classifier(200, 0);
    for (int index = 0; index < boundary_count; index++) begin
      feature = feature_t'(classifier[index]);
      leaf    = int'($urandom_range(1500, 300));
      feature.leaf_left  = 12'(leaf);
      feature.leaf_right = 12'(-leaf);
      feature.stage_last = (index % 4 == 3);
      feature.cascade_last    = 1'b0;
      feature.stage_threshold = '0;
      if (index % 6 == 1) begin
        feature.kind      = 3'($urandom_range(7, 5));
        feature.threshold = 12'd1;
      end else begin
        if (int'(feature.kind) > FEATURE_TYPE_CENTRE)
          feature.kind = 3'(FEATURE_TYPE_EDGE_X);
        ratios.delete();
        for (int slot = 0; slot < slot_count; slot++)
          for (int lane = 0; lane < LANES; lane++)
            if (slot_mask[tile][slot][lane]) begin
              value    = longint'(feature_value(entries[tile], LANES * (slot % 4) + lane, slot / 4,
                                                FEATURE_BITS'(feature)));
              variance = window_variance(entries[tile], LANES * (slot % 4) + lane, slot / 4);
              if (variance > 0)
                ratios.push_back(real'(value * (value < 0 ? -value : value)) * 65536.0 / real'(variance));
            end
        ratios.sort();
        middle = ratios[ratios.size() / 2];
        value  = longint'((middle < 0.0 ? -1.0 : 1.0) * $sqrt(middle < 0.0 ? -middle : middle));
        feature.threshold = 12'(value > 2047 ? 2047 : value < -2048 ? -2048 : value);
      end
      classifier[index] = FEATURE_BITS'(feature);
    end
  endfunction

  int boundary_count = BOUNDARY_FEATURES;

  task automatic test_random();
    for (int variant = 0; variant < 4; variant++) begin
      if (variant == 0)
        random_classifier(FEATURES, 0);
      else if (variant == 1)
        random_classifier($urandom_range(300, 100), 300);
      else
        boundary_classifier(variant == 2 ? FACE_TILE_A : BRIGHT_TILE);
      prepare_slots();
      load_classifier(100);
      u_banks.grant_permille = 800;
      u_banks.out_of_order   = 1'b1;
      place_tile(0, variant == 0 ? EDGE_TILE_LEFT : variant == 1 ? FACE_TILE_B
                  : variant == 2 ? PLAIN_TILE : FLAT_TILE);
      place_tile(1, variant == 0 ? EDGE_TILE : variant == 3 ? BRIGHT_TILE : FACE_TILE_A);
      send_tiles(100);
      drain(400000);
    end
  endtask

  // ----------------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------------

  initial begin
    $timeformat(-9, 3, " ns", 0);
    cycle           = 0;
    watchdog_cycles = 200000;
    rst_n           = 1'b0;
    grp_valid       = 1'b0;
    grp_half        = 1'b0;
    grp_row         = '0;
    grp_col         = '0;
    grp_mask        = '0;
    feat_wr_valid   = 1'b0;
    feat_wr_addr    = '0;
    feat_wr_data    = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "groups";

    read_inputs();
    apply_reset(8);
    scoreboard_on = 1'b1;
    load_classifier(200);

    case (test_name)
      "groups":     test_groups();
      "throughput": test_throughput();
      "reset":      test_reset();
      "random":     test_random();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(negedge clk_core);
    if (feature_steps != expected_steps)
      fail($sformatf("perf_feature_step pulsed %0d times, the groups have %0d steps",
                     feature_steps, expected_steps));
    $display("run %s: %0d groups sent, %0d done, %0d feature steps, %0d cycles",
             test_name, groups_sent, groups_done, feature_steps, cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
