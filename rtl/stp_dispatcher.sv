// ----------------------------------------------------------------------
// stp_dispatcher.sv    Window groups to engines, done and hit collection
// ----------------------------------------------------------------------

module stp_dispatcher
  import stp_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       pass_stopping,

  input  logic                       dispatch_valid,
  input  logic                       dispatch_half,
  input  logic [4:0]                 dispatch_level,
  input  logic [4:0]                 dispatch_tile_x,
  input  logic [3:0]                 dispatch_tile_y,
  input  logic                       dispatch_error,
  output logic                       group_sent,
  output logic                       group_sent_half,
  output logic                       tile_closed,
  output logic [5:0]                 finish_count,
  output logic [511:0]               hit_set,

  output logic [ENGINES-1:0]         grp_valid,
  input  logic [ENGINES-1:0]         grp_ready,
  output logic [ENGINES-1:0]         grp_half,
  output logic [4*ENGINES-1:0]       grp_row,
  output logic [4*ENGINES-1:0]       grp_col,
  output logic [LANES*ENGINES-1:0]   grp_mask,

  input  logic [ENGINES-1:0]         done_valid,
  input  logic [ENGINES-1:0]         done_half,
  input  logic [4*ENGINES-1:0]       done_row,
  input  logic [4*ENGINES-1:0]       done_col,
  input  logic [LANES*ENGINES-1:0]   hit_mask
);

  // ----------------------------------------------------------------------
  // Window limits of the tile
  // ----------------------------------------------------------------------

  // The last valid window origin is W - 24 - X0 across and H - 24 - Y0
  // down. A tile exists only where both are at least 0.
  logic [9:0] columns_left;
  logic [9:0] rows_left;
  logic [3:0] new_limit_column;
  logic [3:0] new_limit_row;

  assign columns_left = {1'b0, LEVEL_WIDTH[dispatch_level]} - 10'(WINDOW_SIZE)
                      - {1'b0, dispatch_tile_x, 4'd0};
  assign rows_left    = {2'b0, LEVEL_HEIGHT[dispatch_level]} - 10'(WINDOW_SIZE)
                      - {2'b0, dispatch_tile_y, 4'd0};

  assign new_limit_column = (columns_left > 10'd15) ? 4'd15 : columns_left[3:0];
  assign new_limit_row    = (rows_left > 10'd15) ? 4'd15 : rows_left[3:0];

  // ----------------------------------------------------------------------
  // Group walk
  // ----------------------------------------------------------------------

  logic             tile_open;
  logic             tile_half;
  logic [3:0]       limit_column;
  logic [3:0]       limit_row;
  logic [3:0]       next_row;
  logic [3:0]       next_column;
  logic             walk_done;
  logic [4:0]       column_step;
  logic             row_end;
  logic [LANES-1:0] next_mask;

  logic             offer_valid;
  logic             offer_half;
  logic [3:0]       offer_row;
  logic [3:0]       offer_column;
  logic [LANES-1:0] offer_mask;
  logic [ENGINES-1:0] target;
  logic             transfer;
  logic             offer_free;
  logic             offer_load;

  assign column_step = {1'b0, next_column} + 5'(LANES);
  assign row_end     = column_step > {1'b0, limit_column};

  for (genvar k = 0; k < LANES; k++) begin : g_mask
    assign next_mask[k] = ({1'b0, next_column} + 5'(k)) <= {1'b0, limit_column};
  end

  assign transfer    = offer_valid && !pass_stopping && ((target & grp_ready) != '0);
  assign offer_free  = !offer_valid || transfer;
  assign offer_load  = tile_open && !walk_done && offer_free && !pass_stopping;
  assign tile_closed = tile_open && walk_done && offer_free && !pass_stopping;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_open    <= 1'b0;
      tile_half    <= 1'b0;
      limit_column <= '0;
      limit_row    <= '0;
      next_row     <= '0;
      next_column  <= '0;
      walk_done    <= 1'b0;
    end else if (pass_stopping) begin
      tile_open <= 1'b0;
    end else if (!tile_open) begin
      if (dispatch_valid) begin
        tile_open    <= 1'b1;
        tile_half    <= dispatch_half;
        limit_column <= new_limit_column;
        limit_row    <= new_limit_row;
        next_row     <= '0;
        next_column  <= '0;
        walk_done    <= dispatch_error;
      end
    end else if (tile_closed) begin
      tile_open <= 1'b0;
    end else if (offer_load) begin
      if (row_end) begin
        next_column <= '0;
        next_row    <= next_row + 4'd1;
        walk_done   <= (next_row == limit_row);
      end else begin
        next_column <= column_step[3:0];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Offer to one engine at a time
  // ----------------------------------------------------------------------

  // The offer moves each cycle to the next ready engine after the current
  // target, so a target that dropped grp_ready is left and a busy engine
  // does not hold the queue.
  logic [ENGINES-1:0] next_target;

  always_comb begin
    next_target = target;
    for (int step = ENGINES - 1; step >= 1; step--) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (target[e] && grp_ready[(e + step) % ENGINES]) begin
          next_target = '0;
          next_target[(e + step) % ENGINES] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid  <= 1'b0;
      offer_half   <= 1'b0;
      offer_row    <= '0;
      offer_column <= '0;
      offer_mask   <= '0;
      target       <= ENGINES'(1);
    end else begin
      target <= next_target;
      if (pass_stopping) begin
        offer_valid <= 1'b0;
      end else if (offer_load) begin
        offer_valid  <= 1'b1;
        offer_half   <= tile_half;
        offer_row    <= next_row;
        offer_column <= next_column;
        offer_mask   <= next_mask;
      end else if (transfer) begin
        offer_valid <= 1'b0;
      end
    end
  end

  assign group_sent      = transfer;
  assign group_sent_half = offer_half;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    assign grp_valid[e]               = offer_valid && !pass_stopping && target[e];
    assign grp_half[e]                = offer_half;
    assign grp_row[4*e +: 4]          = offer_row;
    assign grp_col[4*e +: 4]          = offer_column;
    assign grp_mask[LANES*e +: LANES] = offer_mask;
  end

  // ----------------------------------------------------------------------
  // Done and hit collection
  // ----------------------------------------------------------------------

  logic [ENGINES-1:0]       finished_valid;
  logic [ENGINES-1:0]       finished_half;
  logic [4*ENGINES-1:0]     finished_row;
  logic [4*ENGINES-1:0]     finished_column;
  logic [LANES*ENGINES-1:0] finished_hits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished_valid  <= '0;
      finished_half   <= '0;
      finished_row    <= '0;
      finished_column <= '0;
      finished_hits   <= '0;
    end else begin
      finished_valid  <= done_valid;
      finished_half   <= done_half;
      finished_row    <= done_row;
      finished_column <= done_col;
      finished_hits   <= hit_mask;
    end
  end

  // Counted per half with fixed slices. An indexed slice on both sides of
  // the sum was simulated wrongly from the Verilog that Yosys writes.
  always_comb begin
    finish_count = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (finished_valid[e] && finished_half[e]) begin
        finish_count[5:3] = finish_count[5:3] + 3'd1;
      end
      if (finished_valid[e] && !finished_half[e]) begin
        finish_count[2:0] = finish_count[2:0] + 3'd1;
      end
    end
  end

  // Each engine's done selects one group slot of the two hit maps, and a
  // hit map bit is the OR over engines of its slot and lane. Window (i, j)
  // of a tile is bit 16 * j + i of its map.
  localparam int ROW_GROUPS_PER_ROW = (TILE_WINDOWS + LANES - 1) / LANES;
  localparam int GROUP_SLOTS        = 2 * TILE_WINDOWS * ROW_GROUPS_PER_ROW;

  logic [GROUP_SLOTS-1:0] slot_select [ENGINES];

  for (genvar e = 0; e < ENGINES; e++) begin : g_slot_select
    logic [3:0] group;

    assign group = finished_column[4*e +: 4] / 4'(LANES);

    always_comb begin
      slot_select[e] = '0;
      if (finished_valid[e])
        slot_select[e][(32'(finished_half[e]) * TILE_WINDOWS + 32'(finished_row[4*e +: 4])) * ROW_GROUPS_PER_ROW
                       + 32'(group)] = 1'b1;
    end
  end

  for (genvar slot = 0; slot < GROUP_SLOTS; slot++) begin : g_hit_slot
    for (genvar k = 0; k < LANES; k++) begin : g_lane
      localparam int HALF   = slot / (TILE_WINDOWS * ROW_GROUPS_PER_ROW);
      localparam int ROW    = (slot / ROW_GROUPS_PER_ROW) % TILE_WINDOWS;
      localparam int COLUMN = (slot % ROW_GROUPS_PER_ROW) * LANES + k;

      if (COLUMN < TILE_WINDOWS) begin : g_bit
        logic [ENGINES-1:0] lane_hits;

        for (genvar e = 0; e < ENGINES; e++) begin : g_engine
          assign lane_hits[e] = slot_select[e][slot] && finished_hits[LANES*e + k];
        end

        assign hit_set[256*HALF + TILE_WINDOWS*ROW + COLUMN] = |lane_hits;
      end
    end
  end

endmodule
