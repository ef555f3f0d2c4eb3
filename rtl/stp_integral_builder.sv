// ----------------------------------------------------------------------
// stp_integral_builder.sv    Tile integral and squared integral writer
// ----------------------------------------------------------------------

module stp_integral_builder
  import stp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         pass_stopping,
  input  logic         tile_claim,
  input  logic         fill_half,
  input  logic [5:0]   tile_rows,
  input  logic [5:0]   tile_bytes,

  input  logic         beat_valid,
  input  logic [1:0]   beat_slice,
  input  logic         beat_row_end,
  input  logic [127:0] beat_data,
  output logic         row_free,

  output logic         write_valid,
  output logic         write_half,
  output logic [5:0]   write_y,
  output logic [3:0]   write_quad,
  output logic [175:0] write_data,
  output logic         write_urgent,
  input  logic         write_accept,

  output logic         tile_built
);

  localparam int QUADS        = TILE_ENTRIES / 4;
  localparam int QUAD_BITS    = 4 * ENTRY_BITS;
  localparam int BUFFER_DEPTH = 4;

  logic active;
  logic half;

  // ----------------------------------------------------------------------
  // Row slots
  // ----------------------------------------------------------------------

  // Two slots of 40 pixels, filled by the fetch in row order and swept in
  // the same order. Slice 2 keeps bytes 32 to 39 only.
  logic [127:0] slot_low  [2];
  logic [127:0] slot_mid  [2];
  logic [63:0]  slot_high [2];
  logic [1:0]   slot_full;
  logic         fill_slot;
  logic         sweep_slot;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic         low_clk;
    logic         mid_clk;
    logic         high_clk;
    logic         load;
    logic [127:0] low;
    logic [127:0] mid;
    logic [63:0]  high;

    assign load = beat_valid && active && (fill_slot == 1'(s));

    stp_clock_gate u_low_gate (
      .clk         (clk),
      .enable      ((load && (beat_slice == 2'd0)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    stp_clock_gate u_mid_gate (
      .clk         (clk),
      .enable      ((load && (beat_slice == 2'd1)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (mid_clk)
    );

    stp_clock_gate u_high_gate (
      .clk         (clk),
      .enable      ((load && (beat_slice == 2'd2)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low <= beat_data;
    end

    always_ff @(posedge mid_clk) begin
      mid <= beat_data;
    end

    always_ff @(posedge high_clk) begin
      high <= beat_data[63:0];
    end

    assign slot_low[s]  = low;
    assign slot_mid[s]  = mid;
    assign slot_high[s] = high;
  end

  // ----------------------------------------------------------------------
  // Sweep order
  // ----------------------------------------------------------------------

  logic [5:0] sweep_y;
  logic [3:0] sweep_quad;
  logic       sweep_done;
  logic       row_fetched;
  logic       row_ready;
  logic       issue;
  logic       last_quad;
  logic [2:0] in_flight;
  logic [2:0] pending;

  // Entry row y takes pixel row y - 1. Row 0 is the zero border, and rows
  // beyond the level were never fetched.
  assign row_fetched = (sweep_y != 6'd0) && ((sweep_y - 6'd1) < tile_rows);
  assign row_ready   = !row_fetched || slot_full[sweep_slot];
  assign last_quad   = (sweep_quad == 4'(QUADS - 1));

  // Issue only while the quad is sure to find room in the write buffer
  assign issue = active && !sweep_done && row_ready && !pass_stopping
              && ((pending + in_flight) < 3'(BUFFER_DEPTH));

  assign row_free = issue && last_quad && row_fetched;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_y    <= '0;
      sweep_quad <= '0;
      sweep_done <= 1'b1;
      sweep_slot <= 1'b0;
    end else if (tile_claim) begin
      sweep_y    <= '0;
      sweep_quad <= '0;
      sweep_done <= 1'b0;
      sweep_slot <= 1'b0;
    end else if (issue) begin
      if (last_quad) begin
        sweep_quad <= '0;
        sweep_y    <= sweep_y + 6'd1;
        sweep_done <= (sweep_y == 6'(TILE_ENTRIES - 1));
        if (row_fetched)
          sweep_slot <= !sweep_slot;
      end else begin
        sweep_quad <= sweep_quad + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full <= '0;
      fill_slot <= 1'b0;
    end else if (tile_claim || pass_stopping) begin
      slot_full <= '0;
      fill_slot <= 1'b0;
    end else begin
      if (beat_valid && active && beat_row_end) begin
        slot_full[fill_slot] <= 1'b1;
        fill_slot            <= !fill_slot;
      end
      if (row_free)
        slot_full[sweep_slot] <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Stage 1: pixel quad
  // ----------------------------------------------------------------------

  logic [319:0] sweep_row;
  logic [31:0]  quad_pixels;
  logic [3:0]   byte_valid;
  logic         s1_valid;
  logic         s1_last;
  logic         s1_top;
  logic [7:0]   s1_pixel [4];
  logic         s1_clk;

  assign sweep_row   = {slot_high[sweep_slot], slot_mid[sweep_slot], slot_low[sweep_slot]};
  assign quad_pixels = sweep_row[32*sweep_quad +: 32];

  for (genvar k = 0; k < 4; k++) begin : g_byte_valid
    assign byte_valid[k] = row_fetched && (({sweep_quad, 2'b00} + 6'(k)) < tile_bytes);
  end

  stp_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (issue || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    for (int k = 0; k < 4; k++)
      s1_pixel[k] <= byte_valid[k] ? quad_pixels[8*k +: 8] : 8'd0;
    s1_last  <= last_quad;
    s1_top   <= (sweep_y == 6'd0);
  end

  // ----------------------------------------------------------------------
  // Stage 2: squares and pixel prefix sums
  // ----------------------------------------------------------------------

  logic        s2_valid;
  logic        s2_last;
  logic        s2_top;
  logic [15:0] s2_square [4];
  logic [9:0]  s2_sum    [4];
  logic        s2_clk;

  stp_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    for (int k = 0; k < 4; k++)
      s2_square[k] <= s1_pixel[k] * s1_pixel[k];
    s2_sum[0] <= {2'd0, s1_pixel[0]};
    s2_sum[1] <= {2'd0, s1_pixel[0]} + {2'd0, s1_pixel[1]};
    s2_sum[2] <= {2'd0, s1_pixel[0]} + {2'd0, s1_pixel[1]} + {2'd0, s1_pixel[2]};
    s2_sum[3] <= {2'd0, s1_pixel[0]} + {2'd0, s1_pixel[1]} + {2'd0, s1_pixel[2]} + {2'd0, s1_pixel[3]};
    s2_last   <= s1_last;
    s2_top    <= s1_top;
  end

  // ----------------------------------------------------------------------
  // Stage 3: square pair sums
  // ----------------------------------------------------------------------

  logic        s3_valid;
  logic        s3_last;
  logic        s3_top;
  logic [15:0] s3_square_0;
  logic [15:0] s3_square_2;
  logic [16:0] s3_pair_low;
  logic [16:0] s3_pair_high;
  logic [9:0]  s3_sum [4];
  logic        s3_clk;

  stp_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_square_0  <= s2_square[0];
    s3_square_2  <= s2_square[2];
    s3_pair_low  <= {1'b0, s2_square[0]} + {1'b0, s2_square[1]};
    s3_pair_high <= {1'b0, s2_square[2]} + {1'b0, s2_square[3]};
    s3_sum       <= s2_sum;
    s3_last      <= s2_last;
    s3_top       <= s2_top;
  end

  // ----------------------------------------------------------------------
  // Stage 4: square prefix sums
  // ----------------------------------------------------------------------

  logic        s4_valid;
  logic        s4_last;
  logic        s4_top;
  logic [17:0] s4_square_sum [4];
  logic [9:0]  s4_sum        [4];
  logic        s4_clk;

  stp_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_square_sum[0] <= {2'd0, s3_square_0};
    s4_square_sum[1] <= {1'b0, s3_pair_low};
    s4_square_sum[2] <= {1'b0, s3_pair_low} + {2'd0, s3_square_2};
    s4_square_sum[3] <= {1'b0, s3_pair_low} + {1'b0, s3_pair_high};
    s4_sum   <= s3_sum;
    s4_last  <= s3_last;
    s4_top   <= s3_top;
  end

  // ----------------------------------------------------------------------
  // Stage 5: pixels left of each entry
  // ----------------------------------------------------------------------

  // Entry x = 4q + k gets the pixels left of x in its row: the carry of
  // quads 0 to q - 1 and the first k pixels of quad q. Within one row these
  // stay below 39 * 255 and 39 * 255^2, so 14 and 22 bits hold them exactly.
  // The carry is cleared after the last quad of a row rather than muxed at
  // the first, to keep the mux out of the adders' inputs.
  localparam int ROW_SUM_BITS    = 14;
  localparam int ROW_SQUARE_BITS = 22;

  logic                       s5_valid;
  logic                       s5_top;
  logic [ROW_SUM_BITS-1:0]    s5_left_sum    [4];
  logic [ROW_SQUARE_BITS-1:0] s5_left_square [4];
  logic [ROW_SUM_BITS-1:0]    carry_sum;
  logic [ROW_SQUARE_BITS-1:0] carry_square;
  logic                       s5_clk;

  always_ff @(posedge clk) begin
    if (!rst_n || tile_claim) begin
      carry_sum    <= '0;
      carry_square <= '0;
    end else if (s4_valid) begin
      carry_sum    <= s4_last ? '0 : carry_sum + {4'd0, s4_sum[3]};
      carry_square <= s4_last ? '0 : carry_square + {4'd0, s4_square_sum[3]};
    end
  end

  stp_clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (s4_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_left_sum[0]    <= carry_sum;
    s5_left_square[0] <= carry_square;
    for (int k = 1; k < 4; k++) begin
      s5_left_sum[k]    <= carry_sum + {4'd0, s4_sum[k-1]};
      s5_left_square[k] <= carry_square + {4'd0, s4_square_sum[k-1]};
    end
    s5_top <= s4_top;
  end

  // ----------------------------------------------------------------------
  // Stage 6: entries into the row buffer
  // ----------------------------------------------------------------------

  // The row buffer holds the last ten quads, so its oldest quad is the same
  // quad of the previous entry row. Its newest quads are the write buffer.
  logic [QUAD_BITS-1:0] row_buffer [QUADS];
  logic [QUAD_BITS-1:0] new_quad;
  logic                 buffer_clk;

  // Row 0 is forced to zero after the adders, where the wide fanout of the
  // flag runs in parallel with the carry chains.
  for (genvar k = 0; k < 4; k++) begin : g_entry
    logic [INTEGRAL_BITS-1:0] above_sum;
    logic [SQUARED_BITS-1:0]  above_square;
    logic [INTEGRAL_BITS-1:0] entry_sum;
    logic [SQUARED_BITS-1:0]  entry_square;

    assign above_sum    = row_buffer[QUADS-1][ENTRY_BITS*k +: INTEGRAL_BITS];
    assign above_square = row_buffer[QUADS-1][ENTRY_BITS*k + INTEGRAL_BITS +: SQUARED_BITS];
    assign entry_sum    = above_sum + {4'd0, s5_left_sum[k]};
    assign entry_square = above_square + {4'd0, s5_left_square[k]};

    assign new_quad[ENTRY_BITS*k +: ENTRY_BITS] = s5_top ? '0 : {entry_square, entry_sum};
  end

  stp_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (s5_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    row_buffer[0] <= new_quad;
    for (int i = 1; i < QUADS; i++)
      row_buffer[i] <= row_buffer[i-1];
  end

  // ----------------------------------------------------------------------
  // Stage valids
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || pass_stopping) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
    end
  end

  assign in_flight = {2'd0, s1_valid} + {2'd0, s2_valid} + {2'd0, s3_valid} + {2'd0, s4_valid}
                   + {2'd0, s5_valid};

  // ----------------------------------------------------------------------
  // Bank writes
  // ----------------------------------------------------------------------

  logic write_last;

  assign write_valid  = active && !pass_stopping && (pending != 3'd0);
  assign write_half   = half;
  assign write_data   = row_buffer[{1'b0, pending} - 4'd1];
  assign write_urgent = (pending == 3'(BUFFER_DEPTH));
  assign write_last   = (write_y == 6'(TILE_ENTRIES - 1)) && (write_quad == 4'(QUADS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n || pass_stopping)
      pending <= '0;
    else
      pending <= pending + {2'd0, s5_valid} - {2'd0, write_valid && write_accept};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_y    <= '0;
      write_quad <= '0;
    end else if (tile_claim) begin
      write_y    <= '0;
      write_quad <= '0;
    end else if (write_valid && write_accept) begin
      if (write_quad == 4'(QUADS - 1)) begin
        write_quad <= '0;
        write_y    <= write_y + 6'd1;
      end else begin
        write_quad <= write_quad + 4'd1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Tile state
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      half       <= 1'b0;
      tile_built <= 1'b0;
    end else begin
      tile_built <= 1'b0;
      if (pass_stopping) begin
        active <= 1'b0;
      end else if (tile_claim) begin
        active <= 1'b1;
        half   <= fill_half;
      end else if (write_valid && write_accept && write_last) begin
        active     <= 1'b0;
        tile_built <= 1'b1;
      end
    end
  end

endmodule
