// ----------------------------------------------------------------------
// stp_engine_feature_store.sv    Feature memory, prefetch and decode
// ----------------------------------------------------------------------

module stp_engine_feature_store
  import stp_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Classifier load
  input  logic                   feat_wr_valid,
  input  logic [8:0]             feat_wr_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [FEATURE_BITS-1:0] feat_wr_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Contexts
  input  logic [1:0]             context_active,
  input  logic [1:0]             group_start,
  input  logic [1:0]             take,
  output logic [1:0]             fetch_pending,

  // Next feature of each context, decoded
  output logic [1:0]             next_valid,
  output logic [1:0][2:0]        next_shape,
  output logic [1:0][3:0][4:0]   next_corner_x,
  output logic [1:0][3:0][4:0]   next_corner_y,
  output logic [1:0][3:0][4:0]   next_weight,
  output logic [1:0][22:0]       next_threshold_square,
  output logic [1:0]             next_threshold_negative,
  output logic [1:0][11:0]       next_leaf_left,
  output logic [1:0][11:0]       next_leaf_right,
  output logic [1:0]             next_stage_last,
  output logic [1:0][15:0]       next_stage_threshold,
  output logic [1:0]             next_cascade_end
);

  // Bits 127:89 of a feature word are zero by format, so they are neither
  // written nor read.
  localparam int USED_BITS = 89;

  // ----------------------------------------------------------------------
  // Fetch requests
  // ----------------------------------------------------------------------

  logic [1:0]       fetch_want;
  logic             fetch_grant;
  logic             fetch_context;
  logic             fetch_valid_q;
  logic             fetch_context_q;
  logic [8:0]       fetch_address_q;
  logic [1:0][8:0]  fetch_index_q;
  logic [1:0]       fetch_pending_q;
  logic             load_valid_q;
  logic             load_context_q;
  logic             load_end_q;

  // A context fetches its next feature as soon as its buffer is empty or
  // being taken. Fetches start at most every other cycle, because the raw
  // word is decoded over two cycles.
  for (genvar c = 0; c < 2; c++) begin : g_want
    assign fetch_want[c] = context_active[c] & (~next_valid[c] | take[c]) & ~fetch_pending_q[c];
  end

  assign fetch_grant   = (|fetch_want) & ~fetch_valid_q;
  assign fetch_context = fetch_want[1] & (~fetch_want[0] | ~fetch_context_q);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      fetch_valid_q   <= 1'b0;
      fetch_context_q <= 1'b0;
      fetch_address_q <= '0;
    end else begin
      fetch_valid_q <= fetch_grant;
      if (fetch_grant) begin
        fetch_context_q <= fetch_context;
        fetch_address_q <= fetch_index_q[fetch_context];
      end
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_index
    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        fetch_index_q[c]   <= '0;
        fetch_pending_q[c] <= 1'b0;
      end else begin
        if (group_start[c]) begin
          fetch_index_q[c] <= '0;
        end else if (fetch_grant && fetch_context == 1'(c)) begin
          fetch_index_q[c] <= fetch_index_q[c] + 9'd1;
        end

        if (fetch_grant && fetch_context == 1'(c)) begin
          fetch_pending_q[c] <= 1'b1;
        end else if (load_valid_q && load_context_q == 1'(c)) begin
          fetch_pending_q[c] <= 1'b0;
        end
      end
    end
  end

  assign fetch_pending = fetch_pending_q;

  // ----------------------------------------------------------------------
  // Classifier writes
  // ----------------------------------------------------------------------

  logic             write_valid_q;
  logic [8:0]       write_address_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_valid_q   <= 1'b0;
      write_address_q <= '0;
    end else begin
      write_valid_q <= feat_wr_valid;
      if (feat_wr_valid) begin
        write_address_q <= feat_wr_addr;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Macros: two wide, two deep
  // ----------------------------------------------------------------------

  logic [USED_BITS-1:0]  raw_q;
  logic [1:0]            store_enable;
  logic [7:0]            store_address;
  logic [1:0][63:0]      low_data;
  logic [1:0][63:0]      high_data;

  // A write wins over a fetch. Writes come only while no pass runs.
  assign store_address = write_valid_q ? write_address_q[7:0] : fetch_address_q[7:0];

  for (genvar d = 0; d < 2; d++) begin : g_deep
    assign store_enable[d] = write_valid_q ? (write_address_q[8] == 1'(d)) : (fetch_valid_q & (fetch_address_q[8] == 1'(d)));

    stp_sram_256x64 u_store_low (
      .clk          (clk_core),
      .enable       (store_enable[d]),
      .write_enable (write_valid_q),
      .address      (store_address),
      .write_data   (raw_q[63:0]),
      .read_data    (low_data[d])
    );

    stp_sram_256x64 u_store_high (
      .clk          (clk_core),
      .enable       (store_enable[d]),
      .write_enable (write_valid_q),
      .address      (store_address),
      .write_data   (64'(raw_q[USED_BITS-1:64])),
      .read_data    (high_data[d])
    );
  end

  // ----------------------------------------------------------------------
  // Raw word: write data on a load, read data on a fetch
  // ----------------------------------------------------------------------

  logic             capture_valid_q;
  logic             capture_context_q;
  logic             capture_deep_q;
  logic             capture_end_q;
  logic [63:0]      read_low;
  logic [USED_BITS-65:0] read_high;
  logic             raw_clk;

  // Read data is valid only in the cycle after the read, so the raw word
  // is captured exactly then.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      capture_valid_q   <= 1'b0;
      capture_context_q <= 1'b0;
      capture_deep_q    <= 1'b0;
      capture_end_q     <= 1'b0;
    end else begin
      capture_valid_q   <= fetch_valid_q;
      capture_context_q <= fetch_context_q;
      capture_deep_q    <= fetch_address_q[8];
      capture_end_q     <= (fetch_address_q == 9'(FEATURES - 1));
    end
  end

  stp_clock_gate u_raw_gate (
    .clk         (clk_core),
    .enable      (feat_wr_valid | capture_valid_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (raw_clk)
  );

  assign read_low  = low_data[capture_deep_q];
  assign read_high = (USED_BITS - 64)'(high_data[capture_deep_q]);

  always_ff @(posedge raw_clk) begin
    if (feat_wr_valid) begin
      raw_q <= feat_wr_data[USED_BITS-1:0];
    end else begin
      raw_q <= {read_high, read_low};
    end
  end

  // ----------------------------------------------------------------------
  // Decode, first cycle: threshold magnitude
  // ----------------------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  feature_t         word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             decode_valid_q;
  logic             decode_context_q;
  logic             decode_end_q;
  logic [11:0]      threshold_magnitude_q;

  assign word = feature_t'(FEATURE_BITS'(raw_q));

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      decode_valid_q   <= 1'b0;
      decode_context_q <= 1'b0;
      decode_end_q     <= 1'b0;
      load_valid_q     <= 1'b0;
      load_context_q   <= 1'b0;
      load_end_q       <= 1'b0;
    end else begin
      decode_valid_q   <= capture_valid_q;
      decode_context_q <= capture_context_q;
      decode_end_q     <= capture_end_q;
      load_valid_q     <= decode_valid_q;
      load_context_q   <= decode_context_q;
      load_end_q       <= decode_end_q;
    end
  end

  always_ff @(posedge clk_core) begin
    if (decode_valid_q) begin
      threshold_magnitude_q <= word.threshold[11] ? 12'(-word.threshold) : word.threshold;
    end
  end

  // ----------------------------------------------------------------------
  // Decode, second cycle: corners, axis weights, threshold square
  // ----------------------------------------------------------------------

  logic             type_valid;
  logic             line;
  logic             centre;
  logic [2:0]       shape;
  logic [3:0][4:0]  corner_x;
  logic [3:0][4:0]  corner_y;
  logic [4:0]       weight0;
  logic [4:0]       weight1;
  logic [4:0]       weight2;
  logic [3:0][4:0]  axis_weight;
  logic [3:0][4:0]  weight;
  logic [22:0]      threshold_square;
  logic             cascade_end;

  // Types 5 to 7 read the window origin with zero weights, so f = 0
  assign type_valid = (word.kind <= 3'(FEATURE_TYPE_CENTRE));
  assign line       = (word.kind == 3'(FEATURE_TYPE_LINE_X)) | (word.kind == 3'(FEATURE_TYPE_LINE_Y));
  assign centre     = (word.kind == 3'(FEATURE_TYPE_CENTRE));
  assign shape      = type_valid ? word.kind : 3'(FEATURE_TYPE_EDGE_X);

  for (genvar k = 0; k < 4; k++) begin : g_corner
    assign corner_x[k] = type_valid ? 5'(word.origin_x + k * word.unit_width) : 5'd0;
    assign corner_y[k] = type_valid ? 5'(word.origin_y + k * word.unit_height) : 5'd0;
  end

  // Axis weights in two's complement: edge and line types weigh the
  // corner lines w0, w1-w0, w2-w1, -w2 (w2 = 0 on edge types), and the
  // centre-surround type weighs its outer and inner corners w0 and w1.
  assign weight0 = {word.weight0[3], word.weight0};
  assign weight1 = {word.weight1[3], word.weight1};
  assign weight2 = line ? {word.weight2[3], word.weight2} : 5'd0;

  always_comb begin
    if (!type_valid) begin
      axis_weight = '0;
    end else if (centre) begin
      axis_weight[0] = weight0;
      axis_weight[1] = weight1;
      axis_weight[2] = 5'd0;
      axis_weight[3] = 5'd0;
    end else begin
      axis_weight[0] = weight0;
      axis_weight[1] = weight1 - weight0;
      axis_weight[2] = weight2 - weight1;
      axis_weight[3] = 5'(-weight2);
    end
  end

  // Stored as sign and magnitude, so the response path only selects
  for (genvar k = 0; k < 4; k++) begin : g_weight
    assign weight[k] = {axis_weight[k][4], axis_weight[k][4] ? 4'(-axis_weight[k]) : axis_weight[k][3:0]};
  end

  assign threshold_square = 23'(threshold_magnitude_q * threshold_magnitude_q);

  // The group ends after this feature: cascade_last counts only on a
  // stage's last feature, and the cascade also ends after feature 511.
  assign cascade_end = (word.stage_last & word.cascade_last) | load_end_q;

  // ----------------------------------------------------------------------
  // Next-feature buffers
  // ----------------------------------------------------------------------

  for (genvar c = 0; c < 2; c++) begin : g_buffer
    logic             load_here;
    logic             buffer_clk;
    logic [2:0]       shape_q;
    logic [3:0][4:0]  corner_x_q;
    logic [3:0][4:0]  corner_y_q;
    logic [3:0][4:0]  weight_q;
    logic [22:0]      threshold_square_q;
    logic             threshold_negative_q;
    logic [11:0]      leaf_left_q;
    logic [11:0]      leaf_right_q;
    logic             stage_last_q;
    logic [15:0]      stage_threshold_q;
    logic             cascade_end_q;

    assign load_here = load_valid_q & (load_context_q == 1'(c));

    stp_clock_gate u_buffer_gate (
      .clk         (clk_core),
      .enable      (load_here | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      shape_q              <= shape;
      corner_x_q           <= corner_x;
      corner_y_q           <= corner_y;
      weight_q             <= weight;
      threshold_square_q   <= threshold_square;
      threshold_negative_q <= word.threshold[11];
      leaf_left_q          <= word.leaf_left;
      leaf_right_q         <= word.leaf_right;
      stage_last_q         <= word.stage_last;
      stage_threshold_q    <= word.stage_threshold;
      cascade_end_q       <= cascade_end;
    end

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        next_valid[c] <= 1'b0;
      end else if (group_start[c] || take[c]) begin
        next_valid[c] <= 1'b0;
      end else if (load_here) begin
        next_valid[c] <= 1'b1;
      end
    end

    assign next_shape[c]              = shape_q;
    assign next_corner_x[c]           = corner_x_q;
    assign next_corner_y[c]           = corner_y_q;
    assign next_weight[c]             = weight_q;
    assign next_threshold_square[c]   = threshold_square_q;
    assign next_threshold_negative[c] = threshold_negative_q;
    assign next_leaf_left[c]          = leaf_left_q;
    assign next_leaf_right[c]         = leaf_right_q;
    assign next_stage_last[c]         = stage_last_q;
    assign next_stage_threshold[c]    = stage_threshold_q;
    assign next_cascade_end[c]       = cascade_end_q;
  end

endmodule
