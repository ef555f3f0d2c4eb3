// ----------------------------------------------------------------------
// stp_box_merge.sv    Hit maps to merged full-resolution face boxes
// ----------------------------------------------------------------------

module stp_box_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         hitmap_valid,
  output logic         hitmap_ready,
  input  logic [4:0]   hitmap_level,
  input  logic [4:0]   hitmap_tile_x,
  input  logic [3:0]   hitmap_tile_y,
  input  logic [255:0] hitmap_bits,

  input  logic         pass_start,
  input  logic         pass_commit,

  output logic         box_overflow,
  output logic [4:0]   detected_count,
  output logic [767:0] detected_boxes
);

  localparam int BOXES = 16;

  typedef struct packed {
    logic [11:0] y1;
    logic [11:0] x1;
    logic [11:0] y0;
    logic [11:0] x0;
  } box_t;

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    PRODUCT,
    BOX,
    MATCH,
    UPDATE
  } state_t;

  state_t state;

  // ----------------------------------------------------------------------
  // Pass events
  // ----------------------------------------------------------------------

  // Commit and clear take effect in arrival order, and only between maps.
  // A commit that arrives while a clear waits is kept apart, so that it
  // copies the cleared table.
  logic commit_pending;
  logic clear_pending;
  logic commit_after_clear;
  logic commit_now;
  logic clear_now;

  assign commit_now   = (state == IDLE) & commit_pending;
  assign clear_now    = (state == IDLE) & ~commit_pending & clear_pending;
  assign hitmap_ready = (state == IDLE) & ~commit_pending & ~clear_pending & ~commit_after_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending     <= 1'b0;
      clear_pending      <= 1'b0;
      commit_after_clear <= 1'b0;
    end else begin
      commit_pending     <= (commit_pending & ~commit_now)
                          | (clear_now & commit_after_clear)
                          | (pass_commit & ~(clear_pending & ~clear_now));
      clear_pending      <= (clear_pending & ~clear_now) | pass_start;
      commit_after_clear <= (commit_after_clear & ~clear_now)
                          | (pass_commit & clear_pending & ~clear_now);
    end
  end

  // ----------------------------------------------------------------------
  // Map register
  // ----------------------------------------------------------------------

  logic         accept;
  logic         map_clk;
  logic [255:0] map_bits;
  logic [10:0]  map_scale;
  logic [4:0]   map_tile_x;
  logic [3:0]   map_tile_y;
  logic [10:0]  level_scale;

  assign accept      = hitmap_valid & hitmap_ready;
  assign level_scale = (hitmap_level < 5'(stp_pkg::LEVELS)) ? stp_pkg::LEVEL_SCALE[hitmap_level] : 11'd0;

  stp_clock_gate u_map_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk) begin
    map_bits   <= hitmap_bits;
    map_scale  <= level_scale;
    map_tile_x <= hitmap_tile_x;
    map_tile_y <= hitmap_tile_y;
  end

  // ----------------------------------------------------------------------
  // Hit scan, one window row at a time
  // ----------------------------------------------------------------------

  logic [3:0]  row;
  logic [15:0] row_bits;
  logic [3:0]  column;
  logic [15:0] next_row_bits;

  always_comb begin
    column = '0;
    for (int i = BOXES - 1; i >= 0; i--)
      if (row_bits[i])
        column = 4'(i);
  end

  assign next_row_bits = map_bits[{row + 4'd1, 4'd0} +: 16];

  // ----------------------------------------------------------------------
  // Working table
  // ----------------------------------------------------------------------

  box_t       entries [BOXES];
  logic [4:0] count;
  box_t       box;
  logic [15:0] match;
  logic [15:0] lowest_match;
  logic        update;
  logic        insert;
  box_t        matched;
  box_t        merged;
  logic [15:0] entry_write;
  box_t        entry_data;

  assign update      = (state == UPDATE);
  assign lowest_match = match & ~(match - 16'd1);
  assign insert      = update & (match == '0) & (count < 5'(BOXES));

  always_comb begin
    matched = '0;
    for (int i = 0; i < BOXES; i++)
      if (lowest_match[i])
        matched = matched | entries[i];
  end

  always_comb begin
    merged.x0 = (box.x0 < matched.x0) ? box.x0 : matched.x0;
    merged.y0 = (box.y0 < matched.y0) ? box.y0 : matched.y0;
    merged.x1 = (box.x1 > matched.x1) ? box.x1 : matched.x1;
    merged.y1 = (box.y1 > matched.y1) ? box.y1 : matched.y1;
  end

  always_comb begin
    for (int i = 0; i < BOXES; i++)
      entry_write[i] = clear_now | (update & lowest_match[i]) | (insert & (count == 5'(i)));
  end

  always_comb begin
    if (clear_now)
      entry_data = '0;
    else if (match != '0)
      entry_data = merged;
    else
      entry_data = box;
  end

  // Entries have no reset. Every pass start clears them before its first
  // map, and no commit comes before a pass start.
  for (genvar g = 0; g < BOXES; g++) begin : g_entry
    logic entry_clk;
    box_t entry;

    stp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[g]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= entry_data;
    end

    assign entries[g] = entry;
  end

  // ----------------------------------------------------------------------
  // Sequence of one hit
  // ----------------------------------------------------------------------

  logic [8:0]  hit_px;
  logic [7:0]  hit_py;
  logic [14:0] px_low;
  logic [13:0] px_high;
  logic [13:0] py_low;
  logic [12:0] py_high;
  logic [15:0] span;
  logic [11:0] x_start;
  logic [11:0] y_start;
  logic [11:0] x_end;
  logic [11:0] y_end;

  // Level coordinate times scale, split at scale bit 6, and span = 24 * scale.
  // Coordinates keep their low 12 bits, which hold every valid window.
  assign x_start = 12'((20'(px_low) + (20'(px_high) << 6)) >> 4);
  assign y_start = 12'((20'(py_low) + (20'(py_high) << 6)) >> 4);
  assign x_end   = 12'((20'(px_low) + (20'(px_high) << 6) + 20'(span)) >> 4);
  assign y_end   = 12'((20'(py_low) + (20'(py_high) << 6) + 20'(span)) >> 4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      row          <= '0;
      row_bits     <= '0;
      count        <= '0;
      box_overflow <= 1'b0;
    end else begin
      box_overflow <= 1'b0;
      if (clear_now)
        count <= '0;

      case (state)
        IDLE: begin
          if (accept) begin
            state    <= SCAN;
            row      <= '0;
            row_bits <= hitmap_bits[15:0];
          end
        end

        SCAN: begin
          if (row_bits == '0) begin
            if (row == 4'd15) begin
              state <= IDLE;
            end else begin
              row      <= row + 4'd1;
              row_bits <= next_row_bits;
            end
          end else begin
            state    <= PRODUCT;
            row_bits <= row_bits & (row_bits - 16'd1);
          end
        end

        PRODUCT: begin
          state <= BOX;
        end

        BOX: begin
          state <= MATCH;
        end

        MATCH: begin
          state <= UPDATE;
        end

        UPDATE: begin
          state <= SCAN;
          if (insert)
            count <= count + 5'd1;
          if (match == '0 && count == 5'(BOXES))
            box_overflow <= 1'b1;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == SCAN) begin
      hit_px <= {map_tile_x, column};
      hit_py <= {map_tile_y, row};
    end
    if (state == PRODUCT) begin
      px_low  <= hit_px * map_scale[5:0];
      px_high <= hit_px * map_scale[10:6];
      py_low  <= hit_py * map_scale[5:0];
      py_high <= hit_py * map_scale[10:6];
      span    <= (16'(map_scale) << 4) + (16'(map_scale) << 3);
    end
    if (state == BOX) begin
      box.x0 <= x_start;
      box.y0 <= y_start;
      box.x1 <= x_end;
      box.y1 <= y_end;
    end
    if (state == MATCH) begin
      for (int i = 0; i < BOXES; i++)
        match[i] <= (5'(i) < count)
                  && entries[i].x0 < box.x1 && box.x0 < entries[i].x1
                  && entries[i].y0 < box.y1 && box.y0 < entries[i].y1;
    end
  end

  // ----------------------------------------------------------------------
  // Committed detected set
  // ----------------------------------------------------------------------

  logic committed_clk;

  stp_clock_gate u_committed_gate (
    .clk         (clk),
    .enable      (commit_now | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    if (!rst_n) begin
      detected_count <= '0;
      detected_boxes <= '0;
    end else begin
      detected_count <= count;
      for (int i = 0; i < BOXES; i++)
        detected_boxes[48*i +: 48] <= entries[i];
    end
  end

endmodule
