// ----------------------------------------------------------------------
// stp_tile_fetch.sv    AXI4 read master for pyramid tile rows
// ----------------------------------------------------------------------

module stp_tile_fetch
  import stp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ar_rst_n,
  input  logic         scan_en,

  input  logic         walk_start,
  input  logic         pass_stopping,
  input  logic [39:4]  pass_base,
  input  logic [4:0]   pass_level_first,
  input  logic [4:0]   pass_level_last,

  input  logic         fill_free,
  output logic         tile_claim,
  output logic [4:0]   claim_level,
  output logic [4:0]   claim_tile_x,
  output logic [3:0]   claim_tile_y,
  output logic         claim_last,
  input  logic         tile_built,
  output logic         tile_error,
  output logic         fetch_idle,

  output logic [5:0]   tile_rows,
  output logic [5:0]   tile_bytes,
  output logic         beat_valid,
  output logic [1:0]   beat_slice,
  output logic         beat_row_end,
  output logic [127:0] beat_data,
  input  logic         row_free,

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
  input  logic [3:0]   axi_rid
);

  localparam int ROW_SLOTS = 2;

  // ----------------------------------------------------------------------
  // Level tables
  // ----------------------------------------------------------------------

  // The tables and the next tile addresses are read from registers, so a
  // new level takes four cycles to settle before its first tile is claimed.
  logic [4:0]  level;
  logic [8:0]  level_width;
  logic [7:0]  level_height;
  logic [4:0]  level_stride;
  logic [4:0]  level_tiles_x;
  logic [3:0]  level_tiles_y;
  logic [16:0] level_address_low;
  logic [35:0] level_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_width       <= '0;
      level_height      <= '0;
      level_stride      <= '0;
      level_tiles_x     <= '0;
      level_tiles_y     <= '0;
      level_address_low <= '0;
      level_address     <= '0;
    end else begin
      level_width       <= LEVEL_WIDTH[level];
      level_height      <= LEVEL_HEIGHT[level];
      level_stride      <= LEVEL_STRIDE[level][8:4];
      level_tiles_x     <= LEVEL_TILES_X[level];
      level_tiles_y     <= LEVEL_TILES_Y[level];
      level_address_low <= {1'b0, pass_base[19:4]} + {1'b0, LEVEL_OFFSET[level][19:4]};
      level_address     <= {pass_base[39:20] + {19'd0, level_address_low[16]}, level_address_low[15:0]};
    end
  end

  // ----------------------------------------------------------------------
  // Tile walk
  // ----------------------------------------------------------------------

  logic        walk_active;
  logic [2:0]  settle;
  logic [4:0]  tile_x;
  logic [3:0]  tile_y;
  logic [35:0] tile_address;
  logic [35:0] tile_row_address;
  logic [3:0]  tile_sequence;
  logic        tile_busy;
  logic [35:0] next_tile_address;
  logic [35:0] next_row_address;
  logic        more_x;
  logic        more_y;
  logic        more_levels;

  // Addresses are kept in 16-byte beat units
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_tile_address <= '0;
      next_row_address  <= '0;
    end else begin
      next_tile_address <= tile_address + 36'd1;
      next_row_address  <= tile_row_address + {27'd0, level_stride, 4'd0};
    end
  end

  assign more_x      = (tile_x + 5'd1) < level_tiles_x;
  assign more_y      = (tile_y + 4'd1) < level_tiles_y;
  assign more_levels = level < pass_level_last;

  assign tile_claim   = walk_active && (settle == 3'd0) && !tile_busy && fill_free && !pass_stopping;
  assign claim_level  = level;
  assign claim_tile_x = tile_x;
  assign claim_tile_y = tile_y;
  assign claim_last   = !more_x && !more_y && !more_levels;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active      <= 1'b0;
      settle           <= '0;
      level            <= '0;
      tile_x           <= '0;
      tile_y           <= '0;
      tile_address     <= '0;
      tile_row_address <= '0;
      tile_sequence    <= '0;
    end else if (walk_start) begin
      walk_active   <= 1'b1;
      settle        <= 3'd4;
      level         <= pass_level_first;
      tile_x        <= '0;
      tile_y        <= '0;
      tile_sequence <= '0;
    end else if (pass_stopping) begin
      walk_active <= 1'b0;
    end else if (settle != 3'd0) begin
      settle <= settle - 3'd1;
      if (settle == 3'd2) begin
        tile_address     <= level_address;
        tile_row_address <= level_address;
      end
    end else if (tile_claim) begin
      tile_sequence <= tile_sequence + 4'd1;
      if (more_x) begin
        tile_x       <= tile_x + 5'd1;
        tile_address <= next_tile_address;
      end else if (more_y) begin
        tile_x           <= '0;
        tile_y           <= tile_y + 4'd1;
        tile_address     <= next_row_address;
        tile_row_address <= next_row_address;
      end else if (more_levels) begin
        settle <= 3'd4;
        level  <= level + 5'd1;
        tile_x <= '0;
        tile_y <= '0;
      end else begin
        walk_active <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Tile extent
  // ----------------------------------------------------------------------

  logic [8:0] rows_left;
  logic [8:0] bytes_left;
  logic [1:0] tile_beats;
  logic [4:0] tile_stride;
  logic [3:0] tile_id;

  assign rows_left  = {1'b0, level_height} - {1'b0, tile_y, 4'd0};
  assign bytes_left = level_width - {tile_x, 4'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_busy   <= 1'b0;
      tile_rows   <= '0;
      tile_bytes  <= '0;
      tile_beats  <= '0;
      tile_stride <= '0;
      tile_id     <= '0;
    end else if (tile_claim) begin
      tile_busy   <= 1'b1;
      tile_rows   <= (rows_left > 9'd39) ? 6'd39 : rows_left[5:0];
      tile_bytes  <= (bytes_left > 9'd40) ? 6'd40 : bytes_left[5:0];
      tile_beats  <= (bytes_left > 9'd32) ? 2'd3 : 2'd2;
      tile_stride <= level_stride;
      tile_id     <= tile_sequence;
    end else if (tile_built || pass_stopping) begin
      tile_busy <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Burst issue
  // ----------------------------------------------------------------------

  logic        issue_active;
  logic [5:0]  issue_row;
  logic [35:0] issue_address;
  logic        issue_second;
  logic        issue_wait;
  logic [35:0] next_issue_address;
  logic [27:0] next_page;
  logic [1:0]  slots_used;
  logic        ar_valid;
  logic [35:0] ar_address;
  logic [1:0]  ar_length;
  logic        ar_free;
  logic        ar_load;
  logic        row_start;
  logic        row_complete;
  logic        page_split;
  logic [1:0]  first_length;
  logic [1:0]  second_length;

  // A 3-beat row starting at beat 254 or 255 of a page, or a 2-beat row at
  // beat 255, crosses 4 KB and goes out as two bursts.
  assign page_split    = (issue_address[7:0] == 8'hFF)
                      || ((issue_address[7:0] == 8'hFE) && (tile_beats == 2'd3));
  assign first_length  = (issue_address[7:0] == 8'hFF) ? 2'd0 : 2'd1;
  assign second_length = (issue_address[7:0] == 8'hFF) ? (tile_beats - 2'd2) : 2'd0;

  assign ar_free      = !ar_valid || axi_arready;
  assign row_start    = !issue_second && (slots_used < 2'(ROW_SLOTS));
  assign ar_load      = issue_active && !issue_wait && !pass_stopping && ar_free && (issue_second || row_start);
  assign row_complete = ar_load && (issue_second || !page_split);

  // The next row and page addresses come from registers, so a new tile or
  // a new row waits one cycle for them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_wait         <= 1'b0;
      next_issue_address <= '0;
      next_page          <= '0;
    end else begin
      issue_wait         <= tile_claim || row_complete;
      next_issue_address <= issue_address + {31'd0, tile_stride};
      next_page          <= issue_address[35:8] + 28'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_active  <= 1'b0;
      issue_row     <= '0;
      issue_address <= '0;
      issue_second  <= 1'b0;
    end else if (tile_claim) begin
      issue_active  <= 1'b1;
      issue_row     <= '0;
      issue_address <= tile_address;
      issue_second  <= 1'b0;
    end else if (pass_stopping) begin
      issue_active <= 1'b0;
      issue_second <= 1'b0;
    end else if (ar_load) begin
      issue_second <= !issue_second && page_split;
      if (row_complete) begin
        issue_row     <= issue_row + 6'd1;
        issue_address <= next_issue_address;
        if (issue_row + 6'd1 == tile_rows)
          issue_active <= 1'b0;
      end
    end
  end

  // Each fetched row holds one of the builder's row slots until it is swept
  always_ff @(posedge clk) begin
    if (!rst_n)
      slots_used <= '0;
    else if (tile_claim)
      slots_used <= '0;
    else
      slots_used <= slots_used + {1'b0, ar_load && row_start} - {1'b0, row_free};
  end

  // ar_valid is cleared by ar_rst_n, which falls with the rst_core_n pin
  // and rises with rst_n, so axi_arvalid is low from the pin's fall until
  // the domain has been reset and released (Interface, section 3.1).
  always_ff @(posedge clk or negedge ar_rst_n) begin
    if (!ar_rst_n)
      ar_valid <= 1'b0;
    else if (ar_load)
      ar_valid <= 1'b1;
    else if (axi_arready)
      ar_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_address <= '0;
      ar_length  <= '0;
    end else if (ar_load) begin
      if (issue_second) begin
        ar_address <= {next_page, 8'h00};
        ar_length  <= second_length;
      end else begin
        ar_address <= issue_address;
        ar_length  <= page_split ? first_length : (tile_beats - 2'd1);
      end
    end
  end

  assign axi_arvalid = ar_valid;
  assign axi_araddr  = {ar_address, 4'd0};
  assign axi_arlen   = {6'd0, ar_length};
  assign axi_arid    = tile_id;

  // ----------------------------------------------------------------------
  // Read data input register
  // ----------------------------------------------------------------------

  // rready stays high outside reset: every burst was issued against a free
  // row slot, so no beat ever waits.
  logic         ready;
  logic         r_valid;
  logic         r_last;
  logic [1:0]   r_resp;
  logic [3:0]   r_id;
  logic [127:0] r_data;
  logic         r_data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready   <= 1'b0;
      r_valid <= 1'b0;
      r_last  <= 1'b0;
      r_resp  <= '0;
      r_id    <= '0;
    end else begin
      ready   <= 1'b1;
      r_valid <= axi_rvalid && ready;
      r_last  <= axi_rlast;
      r_resp  <= axi_rresp;
      r_id    <= axi_rid;
    end
  end

  stp_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (axi_rvalid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (r_data_clk)
  );

  always_ff @(posedge r_data_clk) begin
    r_data <= axi_rdata;
  end

  assign axi_rready = ready;

  // ----------------------------------------------------------------------
  // Beats to the builder
  // ----------------------------------------------------------------------

  logic [1:0] receive_beat;
  logic [2:0] outstanding;
  logic       ar_taken;
  logic       burst_done;

  assign beat_valid   = r_valid && tile_busy && !pass_stopping;
  assign beat_slice   = receive_beat;
  assign beat_row_end = (receive_beat == tile_beats - 2'd1);
  assign beat_data    = r_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      receive_beat <= '0;
    else if (tile_claim)
      receive_beat <= '0;
    else if (beat_valid)
      receive_beat <= beat_row_end ? 2'd0 : receive_beat + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      tile_error <= 1'b0;
    else if (tile_claim)
      tile_error <= 1'b0;
    else if (beat_valid && ((r_resp != 2'b00) || (r_id != tile_id)))
      tile_error <= 1'b1;
  end

  // ----------------------------------------------------------------------
  // Outstanding bursts
  // ----------------------------------------------------------------------

  assign ar_taken   = ar_valid && axi_arready;
  assign burst_done = r_valid && r_last;

  always_ff @(posedge clk) begin
    if (!rst_n)
      outstanding <= '0;
    else
      outstanding <= outstanding + {2'd0, ar_taken} - {2'd0, burst_done};
  end

  assign fetch_idle = !tile_busy && !ar_valid && (outstanding == 3'd0) && !r_valid;

endmodule
