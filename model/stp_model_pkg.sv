// ----------------------------------------------------------------------
// stp_model_pkg.sv    Reference model of tiles, integrals and cascade
// ----------------------------------------------------------------------

package stp_model_pkg;

  import stp_pkg::*;

  // Functions take int arguments and use only the low bits of some, and the
  // bench uses only part of the package. The larger functions carry
  // no_inline_task, because Verilator otherwise inlines them at every call
  // inside unrolled loops and the bench grows to tens of megabytes of C++.
  /* verilator lint_off UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDPARAM */

  // ----------------------------------------------------------------------
  // Sizes and types
  // ----------------------------------------------------------------------

  localparam int PYRAMID_BYTES  = 336912;
  localparam int PYRAMID_WORDS  = PYRAMID_BYTES / 16;
  localparam int PASS_TILES     = 976;
  localparam int PASS_WINDOWS   = 225739;
  localparam int TILE_STEP      = 16;
  localparam int TILE_ROWS      = 39;
  localparam int BEAT_BYTES     = 16;
  localparam int ROW_BEATS      = 3;
  localparam int PAGE_BYTES     = 4096;
  localparam int BANK_WORDS     = 256;
  localparam int MAX_CORNERS    = 8;
  localparam int WINDOW_AREA    = WINDOW_SIZE * WINDOW_SIZE;

  typedef logic [127:0]          pyramid_t      [PYRAMID_WORDS];
  typedef logic [FEATURE_BITS-1:0] classifier_t [FEATURES];
  typedef logic [ENTRY_BITS-1:0] tile_entries_t [TILE_ENTRIES][TILE_ENTRIES];
  typedef logic [63:0]           bank_image_t   [BANKS][BANK_WORDS];

  typedef struct packed {
    logic [4:0] level;
    logic [4:0] tile_x;
    logic [3:0] tile_y;
  } tile_t;

  typedef struct packed {
    logic [39:0] address;
    logic [3:0]  beats;
  } burst_t;

  typedef struct {
    int x;
    int y;
    int coefficient;
  } corner_t;

  typedef corner_t corner_list_t [MAX_CORNERS];

  typedef struct packed {
    logic       hit;
    logic [4:0] stages;
    logic [9:0] depth;
  } window_result_t;

  typedef struct packed {
    logic [LANES-1:0] hits;
    logic [9:0]       depth;
  } group_result_t;

  // ----------------------------------------------------------------------
  // Pyramid geometry
  // ----------------------------------------------------------------------

  // Own copy of the level sizes, compared with the package by geometry_mismatches
  localparam int MODEL_WIDTH [LEVELS] = '{
    320, 290, 264, 240, 218, 198, 180, 164, 149, 135, 123,
    112, 101, 92,  84,  76,  69,  63,  57,  52,  47,  43
  };

  localparam int MODEL_HEIGHT [LEVELS] = '{
    180, 163, 148, 135, 122, 111, 101, 92,  83,  76,  69,
    63,  57,  52,  47,  43,  39,  35,  32,  29,  26,  24
  };

  function automatic int level_width(input int level);
    return MODEL_WIDTH[level];
  endfunction

  function automatic int level_height(input int level);
    return MODEL_HEIGHT[level];
  endfunction

  function automatic int level_stride(input int level);
    return (MODEL_WIDTH[level] + BEAT_BYTES - 1) / BEAT_BYTES * BEAT_BYTES;
  endfunction

  function automatic int level_offset(input int level);
    /*verilator no_inline_task*/
    int offset = 0;
    for (int lower = 0; lower < level; lower++)
      offset += level_stride(lower) * MODEL_HEIGHT[lower];
    return offset;
  endfunction

  function automatic int level_tiles_x(input int level);
    return (MODEL_WIDTH[level] - WINDOW_SIZE + TILE_STEP) / TILE_STEP;
  endfunction

  function automatic int level_tiles_y(input int level);
    return (MODEL_HEIGHT[level] - WINDOW_SIZE + TILE_STEP) / TILE_STEP;
  endfunction

  function automatic int level_windows(input int level);
    return (MODEL_WIDTH[level] - WINDOW_SIZE + 1) * (MODEL_HEIGHT[level] - WINDOW_SIZE + 1);
  endfunction

  function automatic int geometry_mismatches();
    /*verilator no_inline_task*/
    int mismatches = 0;
    for (int level = 0; level < LEVELS; level++) begin
      if (level_width(level)   != int'(LEVEL_WIDTH[level]))   mismatches++;
      if (level_height(level)  != int'(LEVEL_HEIGHT[level]))  mismatches++;
      if (level_stride(level)  != int'(LEVEL_STRIDE[level]))  mismatches++;
      if (level_offset(level)  != int'(LEVEL_OFFSET[level]))  mismatches++;
      if (level_tiles_x(level) != int'(LEVEL_TILES_X[level])) mismatches++;
      if (level_tiles_y(level) != int'(LEVEL_TILES_Y[level])) mismatches++;
    end
    return mismatches;
  endfunction

  // ----------------------------------------------------------------------
  // Tiles in pass order
  // ----------------------------------------------------------------------

  // A range with first > last or last beyond level 21 gives no tile, as the
  // pass that is started with it ends at once.
  function automatic void pass_tiles(input int level_first, input int level_last,
                                     output tile_t tiles [$]);
    /*verilator no_inline_task*/
    tiles = {};
    if (level_first > level_last || level_last >= LEVELS)
      return;
    for (int level = level_first; level <= level_last; level++)
      for (int tile_y = 0; tile_y < level_tiles_y(level); tile_y++)
        for (int tile_x = 0; tile_x < level_tiles_x(level); tile_x++)
          tiles.push_back('{level: 5'(level), tile_x: 5'(tile_x), tile_y: 4'(tile_y)});
  endfunction

  function automatic int tile_origin_x(input tile_t tile);
    return TILE_STEP * int'(tile.tile_x);
  endfunction

  function automatic int tile_origin_y(input tile_t tile);
    return TILE_STEP * int'(tile.tile_y);
  endfunction

  // ----------------------------------------------------------------------
  // Fetch bursts
  // ----------------------------------------------------------------------

  function automatic void add_burst(ref burst_t bursts [$], input logic [39:0] address,
                                    input int beats);
    /*verilator no_inline_task*/
    int room = (PAGE_BYTES - int'(address[11:0])) / BEAT_BYTES;

    if (beats <= room) begin
      bursts.push_back('{address: address, beats: 4'(beats)});
    end else begin
      bursts.push_back('{address: address, beats: 4'(room)});
      bursts.push_back('{address: address + 40'(room * BEAT_BYTES), beats: 4'(beats - room)});
    end
  endfunction

  function automatic int row_beats(input tile_t tile);
    int remaining = level_width(int'(tile.level)) - tile_origin_x(tile);
    int beats = (remaining + BEAT_BYTES - 1) / BEAT_BYTES;
    return beats < ROW_BEATS ? beats : ROW_BEATS;
  endfunction

  function automatic logic [39:0] row_address(input logic [39:0] base, input tile_t tile,
                                              input int row);
    int level = int'(tile.level);
    int offset = level_offset(level) + (tile_origin_y(tile) + row) * level_stride(level)
               + tile_origin_x(tile);
    return base + 40'(offset);
  endfunction

  function automatic void tile_bursts(input logic [39:0] base, input tile_t tile,
                                      output burst_t bursts [$]);
    /*verilator no_inline_task*/
    bursts = {};
    for (int row = 0; row < TILE_ROWS; row++)
      if (tile_origin_y(tile) + row < level_height(int'(tile.level)))
        add_burst(bursts, row_address(base, tile, row), row_beats(tile));
  endfunction

  // ----------------------------------------------------------------------
  // Integral builder
  // ----------------------------------------------------------------------

  function automatic logic [7:0] pyramid_byte(const ref pyramid_t pyramid, input int offset);
    return pyramid[offset / BEAT_BYTES][8 * (offset % BEAT_BYTES) +: 8];
  endfunction

  // Pixels beyond the level read as zero, padding bytes included.
  function automatic logic [7:0] tile_pixel(const ref pyramid_t pyramid, input tile_t tile,
                                            input int i, input int j);
    /*verilator no_inline_task*/
    int level = int'(tile.level);
    int x = tile_origin_x(tile) + i;
    int y = tile_origin_y(tile) + j;

    if (x >= level_width(level) || y >= level_height(level))
      return 8'd0;
    return pyramid_byte(pyramid, level_offset(level) + y * level_stride(level) + x);
  endfunction

  function automatic logic [INTEGRAL_BITS-1:0] entry_integral(input logic [ENTRY_BITS-1:0] entry);
    return entry[INTEGRAL_BITS-1:0];
  endfunction

  function automatic logic [SQUARED_BITS-1:0] entry_squared(input logic [ENTRY_BITS-1:0] entry);
    return entry[ENTRY_BITS-1:INTEGRAL_BITS];
  endfunction

  function automatic void tile_entries(const ref pyramid_t pyramid, input tile_t tile,
                                       output tile_entries_t entries);
    /*verilator no_inline_task*/
    logic [INTEGRAL_BITS-1:0] row_sum;
    logic [SQUARED_BITS-1:0]  row_squares;
    logic [7:0]               pixel;

    for (int x = 0; x < TILE_ENTRIES; x++)
      entries[0][x] = '0;

    for (int y = 1; y < TILE_ENTRIES; y++) begin
      entries[y][0] = '0;
      row_sum = '0;
      row_squares = '0;
      for (int x = 1; x < TILE_ENTRIES; x++) begin
        pixel = tile_pixel(pyramid, tile, x - 1, y - 1);
        row_sum += INTEGRAL_BITS'(pixel);
        row_squares += SQUARED_BITS'(pixel) * SQUARED_BITS'(pixel);
        entries[y][x] = {entry_squared(entries[y-1][x]) + row_squares,
                         entry_integral(entries[y-1][x]) + row_sum};
      end
    end
  endfunction

  // ----------------------------------------------------------------------
  // Bank map
  // ----------------------------------------------------------------------

  function automatic int entry_bank(input int x, input int y);
    return ROW_GROUPS * (y % ROW_GROUPS) + x % 4;
  endfunction

  function automatic int entry_word(input int half, input int x, input int y);
    return HALF_WORDS * half + (TILE_ENTRIES / 4) * (y / 4) + x / 4;
  endfunction

  function automatic logic [63:0] entry_bank_data(input logic [ENTRY_BITS-1:0] entry);
    return {{(64 - ENTRY_BITS){1'b0}}, entry};
  endfunction

  function automatic void bank_write_tile(ref bank_image_t banks, input int half,
                                          const ref tile_entries_t entries);
    /*verilator no_inline_task*/
    for (int y = 0; y < TILE_ENTRIES; y++)
      for (int x = 0; x < TILE_ENTRIES; x++)
        banks[entry_bank(x, y)][entry_word(half, x, y)] = entry_bank_data(entries[y][x]);
  endfunction

  // Lane k reads column x + k, so a read at x > 36 reaches the words of the
  // next quad as the address map gives them.
  function automatic logic [LANES*ENTRY_BITS-1:0] bank_corner_read(const ref bank_image_t banks,
                                                                   input int half, input int x,
                                                                   input int y);
    /*verilator no_inline_task*/
    logic [LANES*ENTRY_BITS-1:0] data;
    for (int lane = 0; lane < LANES; lane++)
      data[ENTRY_BITS*lane +: ENTRY_BITS] =
        banks[entry_bank(x + lane, y)][entry_word(half, x + lane, y)][ENTRY_BITS-1:0];
    return data;
  endfunction

  // ----------------------------------------------------------------------
  // Feature decode
  // ----------------------------------------------------------------------

  function automatic int feature_rectangles(input feature_t feature);
    case (int'(feature.kind))
      FEATURE_TYPE_EDGE_X, FEATURE_TYPE_EDGE_Y, FEATURE_TYPE_CENTRE: return 2;
      FEATURE_TYPE_LINE_X, FEATURE_TYPE_LINE_Y:                      return 3;
      default:                                                       return 0;
    endcase
  endfunction

  // Rectangle k of a feature as [x0, x1) x [y0, y1) with its weight
  function automatic void feature_rectangle(input feature_t feature, input int k,
                                            output int x0, output int y0, output int x1,
                                            output int y1, output int weight);
    /*verilator no_inline_task*/
    int x = int'(feature.origin_x);
    int y = int'(feature.origin_y);
    int w = int'(feature.unit_width);
    int h = int'(feature.unit_height);

    case (int'(feature.kind))
      FEATURE_TYPE_EDGE_X, FEATURE_TYPE_LINE_X: begin
        x0 = x + k * w;
        y0 = y;
      end
      FEATURE_TYPE_EDGE_Y, FEATURE_TYPE_LINE_Y: begin
        x0 = x;
        y0 = y + k * h;
      end
      default: begin
        x0 = x + k * w;
        y0 = y + k * h;
      end
    endcase
    x1 = x0 + w;
    y1 = y0 + h;

    // Centre-surround: rectangle 0 is the whole 3w x 3h block
    if (int'(feature.kind) == FEATURE_TYPE_CENTRE && k == 0) begin
      x1 = x + 3 * w;
      y1 = y + 3 * h;
    end

    case (k)
      0:       weight = int'($signed(feature.weight0));
      1:       weight = int'($signed(feature.weight1));
      default: weight = int'($signed(feature.weight2));
    endcase
  endfunction

  // Corners relative to the window origin, in the order in which the
  // rectangles add them: (x0, y0), (x1, y0), (x0, y1), (x1, y1). A shared
  // corner keeps its first place, even when its coefficients cancel.
  function automatic int feature_corners(input logic [FEATURE_BITS-1:0] word,
                                         output corner_list_t corners);
    /*verilator no_inline_task*/
    feature_t feature = feature_t'(word);
    int count = 0;
    int x0, y0, x1, y1, weight;
    int x, y, coefficient;
    bit found;

    for (int index = 0; index < MAX_CORNERS; index++)
      corners[index] = '{x: 0, y: 0, coefficient: 0};

    for (int k = 0; k < feature_rectangles(feature); k++) begin
      feature_rectangle(feature, k, x0, y0, x1, y1, weight);
      for (int corner = 0; corner < 4; corner++) begin
        x = corner % 2 == 1 ? x1 : x0;
        y = corner / 2 == 1 ? y1 : y0;
        coefficient = corner == 0 || corner == 3 ? weight : -weight;

        // Merge with an earlier corner at the same place
        found = 1'b0;
        for (int index = 0; index < count; index++) begin
          if (corners[index].x == x && corners[index].y == y) begin
            corners[index].coefficient += coefficient;
            found = 1'b1;
          end
        end
        if (!found) begin
          corners[count] = '{x: x, y: y, coefficient: coefficient};
          count++;
        end
      end
    end
    return count;
  endfunction

  // ----------------------------------------------------------------------
  // Window arithmetic
  // ----------------------------------------------------------------------

  function automatic logic signed [INTEGRAL_BITS-1:0] feature_value(
      const ref tile_entries_t entries, input int window_x, input int window_y,
      input logic [FEATURE_BITS-1:0] word);
    /*verilator no_inline_task*/
    corner_list_t corners;
    int count = feature_corners(word, corners);
    int sum = 0;

    for (int index = 0; index < count; index++)
      sum += corners[index].coefficient
           * int'(entry_integral(entries[window_y + corners[index].y][window_x + corners[index].x]));
    return INTEGRAL_BITS'(sum);
  endfunction

  // V = 576 Q - S^2, exact because S and Q of a window never wrap
  function automatic longint window_variance(const ref tile_entries_t entries,
                                             input int window_x, input int window_y);
    /*verilator no_inline_task*/
    int x1 = window_x + WINDOW_SIZE;
    int y1 = window_y + WINDOW_SIZE;
    logic [INTEGRAL_BITS-1:0] total;
    logic [SQUARED_BITS-1:0]  squares;

    total = entry_integral(entries[y1][x1]) - entry_integral(entries[y1][window_x])
          - entry_integral(entries[window_y][x1]) + entry_integral(entries[window_y][window_x]);
    squares = entry_squared(entries[y1][x1]) - entry_squared(entries[y1][window_x])
            - entry_squared(entries[window_y][x1]) + entry_squared(entries[window_y][window_x]);
    return longint'(WINDOW_AREA) * longint'(squares) - longint'(total) * longint'(total);
  endfunction

  function automatic bit feature_left(input logic signed [INTEGRAL_BITS-1:0] value,
                                      input logic signed [11:0] threshold,
                                      input longint variance);
    longint f = longint'(value);
    longint t = longint'(threshold);
    longint f_magnitude = f < 0 ? -f : f;
    longint t_magnitude = t < 0 ? -t : t;

    return (f * f_magnitude) * 64'sd65536 < (t * t_magnitude) * variance;
  endfunction

  function automatic logic signed [15:0] feature_leaf(input logic [FEATURE_BITS-1:0] word,
                                                      input logic signed [INTEGRAL_BITS-1:0] value,
                                                      input longint variance);
    /*verilator no_inline_task*/
    feature_t feature = feature_t'(word);
    logic signed [11:0] leaf;

    leaf = feature_left(value, $signed(feature.threshold), variance)
         ? $signed(feature.leaf_left) : $signed(feature.leaf_right);
    return 16'(leaf);
  endfunction

  // ----------------------------------------------------------------------
  // Cascade
  // ----------------------------------------------------------------------

  // The cascade ends at cascade_last or after feature 511, whichever is
  // first. The compiler always sets cascade_last.
  function automatic window_result_t window_cascade(const ref classifier_t classifier,
                                                    const ref tile_entries_t entries,
                                                    input int window_x, input int window_y);
    /*verilator no_inline_task*/
    window_result_t result = '0;
    longint variance = window_variance(entries, window_x, window_y);
    logic signed [15:0] stage_sum = '0;
    feature_t feature;

    for (int index = 0; index < FEATURES; index++) begin
      feature = feature_t'(classifier[index]);
      stage_sum += feature_leaf(classifier[index],
                                feature_value(entries, window_x, window_y, classifier[index]),
                                variance);
      result.depth = 10'(index + 1);

      if (feature.stage_last) begin
        if (stage_sum < $signed(feature.stage_threshold))
          return result;
        result.stages += 5'd1;
        stage_sum = '0;
        if (feature.cascade_last)
          break;
      end
    end

    result.hit = 1'b1;
    return result;
  endfunction

  function automatic bit window_valid(input tile_t tile, input int i, input int j);
    int level = int'(tile.level);

    return i < TILE_STEP && j < TILE_STEP
        && tile_origin_x(tile) + i <= level_width(level) - WINDOW_SIZE
        && tile_origin_y(tile) + j <= level_height(level) - WINDOW_SIZE;
  endfunction

  function automatic logic [LANES-1:0] group_mask(input tile_t tile, input int row,
                                                  input int column);
    /*verilator no_inline_task*/
    logic [LANES-1:0] mask;
    for (int lane = 0; lane < LANES; lane++)
      mask[lane] = window_valid(tile, column + lane, row);
    return mask;
  endfunction

  // All lanes take every feature until the group ends, so the depth is the
  // deepest lane's and lane-features are LANES times the depth.
  function automatic group_result_t group_cascade(const ref classifier_t classifier,
                                                  const ref tile_entries_t entries,
                                                  input int row, input int column,
                                                  input logic [LANES-1:0] mask);
    /*verilator no_inline_task*/
    group_result_t      result = '0;
    logic [LANES-1:0]   alive = mask;
    longint             variance [LANES];
    logic signed [15:0] stage_sum [LANES];
    feature_t           feature;

    for (int lane = 0; lane < LANES; lane++) begin
      variance[lane] = mask[lane] ? window_variance(entries, column + lane, row) : 64'd0;
      stage_sum[lane] = '0;
    end

    for (int index = 0; index < FEATURES; index++) begin
      feature = feature_t'(classifier[index]);
      result.depth = 10'(index + 1);

      // Feature step
      for (int lane = 0; lane < LANES; lane++)
        if (alive[lane])
          stage_sum[lane] += feature_leaf(classifier[index],
                                          feature_value(entries, column + lane, row,
                                                        classifier[index]),
                                          variance[lane]);

      // Stage decision
      if (feature.stage_last) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (stage_sum[lane] < $signed(feature.stage_threshold))
            alive[lane] = 1'b0;
          stage_sum[lane] = '0;
        end
        if (alive == '0 || feature.cascade_last)
          break;
      end
    end

    result.hits = alive;
    return result;
  endfunction

  function automatic int tile_group_count(input tile_t tile);
    /*verilator no_inline_task*/
    int groups = 0;
    for (int row = 0; row < TILE_STEP; row++)
      for (int column = 0; column < TILE_STEP; column += LANES)
        if (group_mask(tile, row, column) != '0)
          groups++;
    return groups;
  endfunction

  // Hit of window (i, j) at bit 16j + i. Groups are taken in dispatch
  // order; group_features adds up their depths.
  function automatic logic [255:0] tile_hit_map(const ref classifier_t classifier,
                                                const ref tile_entries_t entries,
                                                input tile_t tile, output int groups,
                                                output int group_features);
    /*verilator no_inline_task*/
    logic [255:0]     hits = '0;
    logic [LANES-1:0] mask;
    group_result_t    result;

    groups = 0;
    group_features = 0;
    for (int row = 0; row < TILE_STEP; row++) begin
      for (int column = 0; column < TILE_STEP; column += LANES) begin
        mask = group_mask(tile, row, column);
        if (mask != '0) begin
          result = group_cascade(classifier, entries, row, column, mask);
          groups++;
          group_features += int'(result.depth);
          for (int lane = 0; lane < LANES; lane++)
            if (result.hits[lane])
              hits[TILE_STEP * row + column + lane] = 1'b1;
        end
      end
    end
    return hits;
  endfunction

  /* verilator lint_on UNUSEDPARAM */
  /* verilator lint_on UNUSEDSIGNAL */

endpackage
