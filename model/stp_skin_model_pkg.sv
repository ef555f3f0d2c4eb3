// ----------------------------------------------------------------------
// stp_skin_model_pkg.sv    Reference model of skin model and mask
// ----------------------------------------------------------------------

package stp_skin_model_pkg;

  // ----------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------

  localparam int BOXES          = 16;
  localparam int BOX_BITS       = 48;
  localparam int WEIGHTS        = 64;

  // Full-resolution scale of each pyramid level, in 1/16 pixel
  function automatic int level_scale(int level);
    case (level)
      0:       return 192;
      1:       return 211;
      2:       return 232;
      3:       return 256;
      4:       return 281;
      5:       return 309;
      6:       return 340;
      7:       return 374;
      8:       return 412;
      9:       return 453;
      10:      return 498;
      11:      return 548;
      12:      return 603;
      13:      return 663;
      14:      return 729;
      15:      return 802;
      16:      return 882;
      17:      return 970;
      18:      return 1068;
      19:      return 1174;
      20:      return 1292;
      21:      return 1421;
      default: return 0;
    endcase
  endfunction

  // ----------------------------------------------------------------------
  // Types
  // ----------------------------------------------------------------------

  typedef struct packed {
    logic [11:0] y1;
    logic [11:0] x1;
    logic [11:0] y0;
    logic [11:0] x0;
  } box_t;

  typedef struct packed {
    logic [23:0] count;
    logic [33:0] sum_cb;
    logic [33:0] sum_cr;
    logic [43:0] sum_cb2;
    logic [43:0] sum_cr2;
    logic [43:0] sum_cbcr;
  } sums_t;

  typedef struct packed {
    logic [9:0]  mean_cb;
    logic [9:0]  mean_cr;
    logic [15:0] inv_bb;
    logic [15:0] inv_br;
    logic [15:0] inv_rr;
  } model_t;

  typedef enum logic [1:0] {
    INVERT_OK        = 2'd0,
    INVERT_NO_PIXELS = 2'd1,
    INVERT_SINGULAR  = 2'd2,
    INVERT_RANGE     = 2'd3
  } invert_status_t;

  typedef struct packed {
    invert_status_t status;
    model_t         model;
  } invert_result_t;

  typedef struct packed {
    logic [7:0] weight;
    logic [7:0] hue_limit;
    logic [7:0] sat_cap;
  } mask_t;

  typedef struct packed {
    logic [BOXES*BOX_BITS-1:0] boxes;
    logic [4:0]                count;
    logic [8:0]                dropped;
  } table_t;

  // ----------------------------------------------------------------------
  // Box tests
  // ----------------------------------------------------------------------

  function automatic box_t box_at(logic [BOXES*BOX_BITS-1:0] boxes, int index);
    return box_t'(boxes[index*BOX_BITS +: BOX_BITS]);
  endfunction

  function automatic logic boxes_overlap(box_t a, box_t b);
    return a.x0 < b.x1 && b.x0 < a.x1 && a.y0 < b.y1 && b.y0 < a.y1;
  endfunction

  // A count above 16 acts as 16
  function automatic logic pixel_in_boxes(logic [BOXES*BOX_BITS-1:0] boxes, logic [4:0] count,
                                          logic [11:0] x, logic [11:0] y);
    box_t box;
    for (int i = 0; i < BOXES; i++) begin
      box = box_at(boxes, i);
      if (i < count && x >= box.x0 && x < box.x1 && y >= box.y0 && y < box.y1)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic luma_in_range(logic [9:0] luma, logic [9:0] luma_min, logic [9:0] luma_max);
    return luma >= luma_min && luma <= luma_max;
  endfunction

  // ----------------------------------------------------------------------
  // Accumulation
  // ----------------------------------------------------------------------

  // A frame-start pixel restarts the sums
  function automatic sums_t accumulate(sums_t sums, logic first, logic take,
                                       logic [9:0] cb, logic [9:0] cr);
    sums_t next;
    next = first ? '0 : sums;
    if (take) begin
      next.count    = next.count + 24'd1;
      next.sum_cb   = next.sum_cb + 34'(cb);
      next.sum_cr   = next.sum_cr + 34'(cr);
      next.sum_cb2  = next.sum_cb2 + 44'(cb) * 44'(cb);
      next.sum_cr2  = next.sum_cr2 + 44'(cr) * 44'(cr);
      next.sum_cbcr = next.sum_cbcr + 44'(cb) * 44'(cr);
    end
    return next;
  endfunction

  // ----------------------------------------------------------------------
  // Inversion
  // ----------------------------------------------------------------------

  function automatic invert_result_t invert(sums_t sums, logic [31:0] det_floor);
    invert_result_t result;
    longint n;
    longint mean_cb;
    longint mean_cr;
    longint dev_cb;
    longint dev_cr;
    longint mom_bb;
    longint mom_rr;
    longint mom_br;
    longint var_bb;
    longint var_rr;
    longint var_br;
    longint det;
    longint inv_bb;
    longint inv_rr;
    longint inv_br;

    result = '0;
    n = longint'(sums.count);
    if (n == 0) begin
      result.status = INVERT_NO_PIXELS;
      return result;
    end

    // Rounded means
    mean_cb = (2 * longint'(sums.sum_cb) + n) / (2 * n);
    mean_cr = (2 * longint'(sums.sum_cr) + n) / (2 * n);

    // Centred sums about the rounded means
    dev_cb = longint'(sums.sum_cb) - n * mean_cb;
    dev_cr = longint'(sums.sum_cr) - n * mean_cr;
    mom_bb = longint'(sums.sum_cb2) - mean_cb * longint'(sums.sum_cb) - mean_cb * dev_cb;
    mom_rr = longint'(sums.sum_cr2) - mean_cr * longint'(sums.sum_cr) - mean_cr * dev_cr;
    mom_br = longint'(sums.sum_cbcr) - mean_cb * longint'(sums.sum_cr) - mean_cr * dev_cb;

    // Covariance in 1/16 code^2, truncated toward zero
    var_bb = (16 * mom_bb) / n;
    var_rr = (16 * mom_rr) / n;
    var_br = (16 * (mom_br < 0 ? -mom_br : mom_br)) / n;
    if (mom_br < 0)
      var_br = -var_br;

    // Determinant in 1/256 code^4
    det = var_bb * var_rr - var_br * var_br;
    if (det <= 0 || det < 256 * longint'(det_floor)) begin
      result.status = INVERT_SINGULAR;
      return result;
    end

    // Inverse in 2^-20 per code^2
    inv_bb = (longint'(1) << 24) * var_rr / det;
    inv_rr = (longint'(1) << 24) * var_bb / det;
    inv_br = (longint'(1) << 24) * (var_br < 0 ? -var_br : var_br) / det;
    if (inv_bb > 65535 || inv_rr > 65535 || inv_br > 32767) begin
      result.status = INVERT_RANGE;
      return result;
    end
    if (var_br > 0)
      inv_br = -inv_br;

    result.status        = INVERT_OK;
    result.model.mean_cb = mean_cb[9:0];
    result.model.mean_cr = mean_cr[9:0];
    result.model.inv_bb  = inv_bb[15:0];
    result.model.inv_br  = inv_br[15:0];
    result.model.inv_rr  = inv_rr[15:0];
    return result;
  endfunction

  // ----------------------------------------------------------------------
  // Mask of one pixel
  // ----------------------------------------------------------------------

  function automatic longint distance(model_t model, logic [9:0] cb, logic [9:0] cr);
    longint delta_cb;
    longint delta_cr;
    delta_cb = longint'(cb) - longint'(model.mean_cb);
    delta_cr = longint'(cr) - longint'(model.mean_cr);
    return longint'(model.inv_bb) * delta_cb * delta_cb
         + 2 * longint'($signed(model.inv_br)) * delta_cb * delta_cr
         + longint'(model.inv_rr) * delta_cr * delta_cr;
  endfunction

  function automatic mask_t mask(model_t model, logic [9:0] luma, logic [9:0] cb, logic [9:0] cr,
                                 logic mask_enable, logic [4:0] dist_shift,
                                 logic [7:0] hue_scale, logic [7:0] sat_scale,
                                 logic [9:0] luma_min, logic [9:0] luma_max,
                                 logic [WEIGHTS*8-1:0] weight_table);
    mask_t  result;
    longint d2;
    longint index;

    d2 = distance(model, cb, cr);
    if (d2 < 0)
      index = 0;
    else begin
      index = d2 >>> dist_shift;
      if (index > 63)
        index = 63;
    end

    if (mask_enable && luma_in_range(luma, luma_min, luma_max))
      result.weight = weight_table[9'(index)*8 +: 8];
    else
      result.weight = 8'd0;
    result.hue_limit = 8'd255 - 8'((16'(result.weight) * 16'(hue_scale)) >> 8);
    result.sat_cap   = 8'd255 - 8'((16'(result.weight) * 16'(sat_scale)) >> 8);
    return result;
  endfunction

  // ----------------------------------------------------------------------
  // Boxes from hits and merge
  // ----------------------------------------------------------------------

  // Coordinates keep their low 12 bits; hits of valid windows always fit
  function automatic box_t hit_box(int level, int tile_x, int tile_y, int column, int row);
    box_t box;
    int   scale;
    int   px;
    int   py;
    scale  = level_scale(level);
    px     = 16 * tile_x + column;
    py     = 16 * tile_y + row;
    box.x0 = 12'((px * scale) >> 4);
    box.y0 = 12'((py * scale) >> 4);
    box.x1 = 12'(((px + 24) * scale) >> 4);
    box.y1 = 12'(((py + 24) * scale) >> 4);
    return box;
  endfunction

  function automatic table_t merge_step(table_t work, box_t box);
    table_t                    next;
    logic [BOXES*BOX_BITS-1:0] boxes;
    box_t                      entry;
    boxes = work.boxes;

    for (int i = 0; i < BOXES; i++) begin
      entry = box_at(boxes, i);
      if (i < int'(work.count) && boxes_overlap(entry, box)) begin
        entry.x0 = box.x0 < entry.x0 ? box.x0 : entry.x0;
        entry.y0 = box.y0 < entry.y0 ? box.y0 : entry.y0;
        entry.x1 = box.x1 > entry.x1 ? box.x1 : entry.x1;
        entry.y1 = box.y1 > entry.y1 ? box.y1 : entry.y1;
        boxes[i*BOX_BITS +: BOX_BITS] = entry;
        next.boxes   = boxes;
        next.count   = work.count;
        next.dropped = work.dropped;
        return next;
      end
    end

    next.count   = work.count;
    next.dropped = work.dropped;
    if (int'(work.count) < BOXES) begin
      boxes[int'(work.count)*BOX_BITS +: BOX_BITS] = box;
      next.count = work.count + 5'd1;
    end else begin
      next.dropped = work.dropped + 9'd1;
    end
    next.boxes = boxes;
    return next;
  endfunction

  // Whole hit map of one tile in window order
  function automatic table_t merge_map(table_t work, int level, int tile_x, int tile_y,
                                       logic [255:0] bits);
    table_t next;
    next = work;
    for (int j = 0; j < 16; j++)
      for (int i = 0; i < 16; i++)
        if (bits[16*j + i])
          next = merge_step(next, hit_box(level, tile_x, tile_y, i, j));
    return next;
  endfunction

endpackage
