// ----------------------------------------------------------------------
// stp_register_block.sv    Register file, classifier load and status
// ----------------------------------------------------------------------

module stp_register_block
(
  input  logic               clk_core,
  input  logic               rst_n,
  input  logic               scan_en,

  // Access from the register port
  input  logic               access_valid,
  input  logic               access_write,
  input  logic [9:0]         access_address,
  input  logic [31:0]        access_wdata,
  output logic               access_done,
  output logic [31:0]        access_rdata,

  // Control and configuration
  output logic               ctrl_pass_enable,
  output logic               ctrl_mask_enable,
  output logic               ctrl_sw_box_select,
  output logic               ctrl_stop,
  output logic [39:4]        pyramid_base,
  output logic [4:0]         level_first,
  output logic [4:0]         level_last,
  output logic [4:0]         dist_shift,
  output logic [7:0]         hue_scale,
  output logic [7:0]         sat_scale,
  output logic [31:0]        det_floor,
  output logic [9:0]         default_mean_cb,
  output logic [9:0]         default_mean_cr,
  output logic [15:0]        default_inv_bb,
  output logic [15:0]        default_inv_br,
  output logic [15:0]        default_inv_rr,
  output logic [9:0]         luma_min,
  output logic [9:0]         luma_max,
  output logic [64*8-1:0]    weight_table,

  // Software boxes
  output logic               sw_box_commit,
  output logic [4:0]         sw_box_count,
  output logic [16*48-1:0]   sw_boxes,

  // Classifier load
  output logic               feat_wr_valid,
  output logic [8:0]         feat_wr_addr,
  output logic [127:0]       feat_wr_data,
  output logic               classifier_loaded,

  // Status from the pass, skin and fetch units
  input  logic               pass_running,
  input  logic               pass_start,
  input  logic               pass_commit,
  input  logic               axi_error,
  input  logic               box_overflow,
  input  logic               model_fallback,
  input  logic               model_active,
  input  logic [4:0]         detected_count,
  input  logic [16*48-1:0]   detected_boxes,
  input  logic [9:0]         active_mean_cb,
  input  logic [9:0]         active_mean_cr,
  input  logic [15:0]        active_inv_bb,
  input  logic [15:0]        active_inv_br,
  input  logic [15:0]        active_inv_rr,

  // Engine activity
  input  logic [stp_pkg::ENGINES-1:0] conflict,
  input  logic [stp_pkg::ENGINES-1:0] feature_step
);

  // ----------------------------------------------------------------------
  // Word indices in the first 128 bytes (byte address / 4)
  // ----------------------------------------------------------------------

  localparam logic [4:0] REG_ID                   = 5'h00;
  localparam logic [4:0] REG_CTRL                 = 5'h01;
  localparam logic [4:0] REG_STATUS               = 5'h02;
  localparam logic [4:0] REG_PYR_BASE_LO          = 5'h03;
  localparam logic [4:0] REG_PYR_BASE_HI          = 5'h04;
  localparam logic [4:0] REG_LEVEL_RANGE          = 5'h05;
  localparam logic [4:0] REG_CLS_START            = 5'h06;
  localparam logic [4:0] REG_CLS_DATA             = 5'h07;
  localparam logic [4:0] REG_CLS_COMMIT           = 5'h08;
  localparam logic [4:0] REG_MASK_CFG             = 5'h09;
  localparam logic [4:0] REG_DET_FLOOR            = 5'h0A;
  localparam logic [4:0] REG_DEF_MEAN             = 5'h0B;
  localparam logic [4:0] REG_DEF_INV_BB           = 5'h0C;
  localparam logic [4:0] REG_DEF_INV_BR           = 5'h0D;
  localparam logic [4:0] REG_DEF_INV_RR           = 5'h0E;
  localparam logic [4:0] REG_SW_BOX_COMMIT        = 5'h0F;
  localparam logic [4:0] REG_PERF_PASS_CYCLES     = 5'h10;
  localparam logic [4:0] REG_PERF_CONFLICT_CYCLES = 5'h11;
  localparam logic [4:0] REG_PERF_LANE_FEATURES   = 5'h12;
  localparam logic [4:0] REG_PASS_COUNT           = 5'h13;
  localparam logic [4:0] REG_AXI_ERRORS           = 5'h14;
  localparam logic [4:0] REG_BOX_COUNT            = 5'h15;
  localparam logic [4:0] REG_MASK_LUMA            = 5'h16;
  localparam logic [4:0] REG_ACTIVE_MEAN          = 5'h18;
  localparam logic [4:0] REG_ACTIVE_INV_BB        = 5'h19;
  localparam logic [4:0] REG_ACTIVE_INV_BR        = 5'h1A;
  localparam logic [4:0] REG_ACTIVE_INV_RR        = 5'h1B;

  localparam logic [31:0] BLOCK_ID                = 32'h5354_5001;
  localparam logic [11:0] CLASSIFIER_WORDS        = 12'd2048;

  // ----------------------------------------------------------------------
  // Declarations
  // ----------------------------------------------------------------------

  logic        write_strobe;
  logic        read_strobe;
  logic        misc_region;
  logic        sw_box_region;
  logic        weight_region;
  logic        box_region;
  logic [4:0]  word_index;
  logic        misc_write;

  logic        write_ctrl;
  logic        write_status;
  logic        write_cls_start;
  logic        write_cls_data;
  logic        write_cls_commit;
  logic        write_sw_box_commit;
  logic        write_sw_box;
  logic        write_weight;

  logic        start_accepted;
  logic        data_accepted;
  logic        commit_accepted;
  logic        refusal;
  logic        load_open;
  logic        load_refused;
  logic [11:0] load_pointer;
  logic        load_full;

  logic        axi_error_flag;
  logic        box_overflow_flag;

  logic        config_clk;
  logic        load_clk;
  logic        read_clk;

  logic [31:0] pass_cycles;
  logic [31:0] conflict_cycles;
  logic [31:0] lane_features;
  logic [31:0] pass_count;
  logic [31:0] axi_error_count;

  logic [31:0] misc_value;
  logic [31:0] sw_box_value;
  logic [7:0]  weight_value;
  logic [31:0] box_value;
  logic [31:0] misc_read;
  logic [31:0] sw_box_read;
  logic [7:0]  weight_read;
  logic [31:0] box_read;
  logic [3:0]  read_select;

  // ----------------------------------------------------------------------
  // Address decode
  // ----------------------------------------------------------------------

  assign write_strobe  = access_valid && access_write;
  assign read_strobe   = access_valid && !access_write;

  assign misc_region   = access_address[9:5] == 5'd0;
  assign sw_box_region = access_address[9:5] == 5'd2;
  assign weight_region = access_address[9:6] == 4'd2;
  assign box_region    = access_address[9:5] == 5'd8;
  assign word_index    = access_address[4:0];
  assign misc_write    = write_strobe && misc_region;

  assign write_ctrl          = misc_write && word_index == REG_CTRL;
  assign write_status        = misc_write && word_index == REG_STATUS;
  assign write_cls_start     = misc_write && word_index == REG_CLS_START;
  assign write_cls_data      = misc_write && word_index == REG_CLS_DATA;
  assign write_cls_commit    = misc_write && word_index == REG_CLS_COMMIT;
  assign write_sw_box_commit = misc_write && word_index == REG_SW_BOX_COMMIT;
  assign write_sw_box        = write_strobe && sw_box_region;
  assign write_weight        = write_strobe && weight_region;

  // ----------------------------------------------------------------------
  // Configuration registers
  // ----------------------------------------------------------------------

  stp_clock_gate u_config_gate (
    .clk         (clk_core),
    .enable      (misc_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      ctrl_pass_enable   <= 1'b0;
      ctrl_mask_enable   <= 1'b0;
      ctrl_sw_box_select <= 1'b0;
      pyramid_base       <= 36'd0;
      level_first        <= 5'd0;
      level_last         <= 5'd21;
      dist_shift         <= 5'd0;
      hue_scale          <= 8'd0;
      sat_scale          <= 8'd0;
      det_floor          <= 32'd0;
      default_mean_cb    <= 10'd0;
      default_mean_cr    <= 10'd0;
      default_inv_bb     <= 16'd0;
      default_inv_br     <= 16'd0;
      default_inv_rr     <= 16'd0;
      luma_min           <= 10'd64;
      luma_max           <= 10'd940;
      sw_box_count       <= 5'd0;
    end else begin
      case (word_index)
        REG_CTRL: begin
          ctrl_pass_enable   <= access_wdata[0];
          ctrl_mask_enable   <= access_wdata[1];
          ctrl_sw_box_select <= access_wdata[2];
        end
        REG_PYR_BASE_LO: begin
          pyramid_base[31:4] <= access_wdata[31:4];
        end
        REG_PYR_BASE_HI: begin
          pyramid_base[39:32] <= access_wdata[7:0];
        end
        REG_LEVEL_RANGE: begin
          level_first <= access_wdata[4:0];
          level_last  <= access_wdata[12:8];
        end
        REG_MASK_CFG: begin
          dist_shift <= access_wdata[4:0];
          hue_scale  <= access_wdata[15:8];
          sat_scale  <= access_wdata[23:16];
        end
        REG_DET_FLOOR: begin
          det_floor <= access_wdata;
        end
        REG_DEF_MEAN: begin
          default_mean_cb <= access_wdata[9:0];
          default_mean_cr <= access_wdata[25:16];
        end
        REG_DEF_INV_BB: begin
          default_inv_bb <= access_wdata[15:0];
        end
        REG_DEF_INV_BR: begin
          default_inv_br <= access_wdata[15:0];
        end
        REG_DEF_INV_RR: begin
          default_inv_rr <= access_wdata[15:0];
        end
        REG_MASK_LUMA: begin
          luma_min <= access_wdata[9:0];
          luma_max <= access_wdata[25:16];
        end
        REG_SW_BOX_COMMIT: begin
          // A count above 16 is taken as 16
          if (access_wdata[4] && access_wdata[3:0] != 4'd0) begin
            sw_box_count <= 5'd16;
          end else begin
            sw_box_count <= access_wdata[4:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Pulses
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ctrl_stop     <= 1'b0;
      sw_box_commit <= 1'b0;
    end else begin
      ctrl_stop     <= write_ctrl && access_wdata[3];
      sw_box_commit <= write_sw_box_commit;
    end
  end

  // ----------------------------------------------------------------------
  // Software box staging
  // ----------------------------------------------------------------------

  // Word 2i holds x0 and y0 of box i, word 2i+1 holds x1 and y1, so staging
  // word w lands in sw_boxes[24w +: 24] as {y, x}. Each word has its own
  // clock gate, which takes the place of a hold multiplexer on every flop.
  for (genvar word = 0; word < 32; word++) begin : g_sw_box
    logic        word_enable;
    logic        word_clk;
    logic [23:0] word_value;

    assign word_enable             = (write_sw_box && word_index == word) || !rst_n;
    assign sw_boxes[24*word +: 24] = word_value;

    stp_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (word_enable),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!rst_n) begin
        word_value <= 24'd0;
      end else begin
        word_value <= {access_wdata[27:16], access_wdata[11:0]};
      end
    end
  end

  // ----------------------------------------------------------------------
  // Weight table
  // ----------------------------------------------------------------------

  for (genvar entry = 0; entry < 64; entry++) begin : g_weight
    logic       weight_enable;
    logic       weight_clk;
    logic [7:0] weight;

    assign weight_enable              = (write_weight && access_address[5:0] == entry) || !rst_n;
    assign weight_table[8*entry +: 8] = weight;

    stp_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (weight_enable),
      .test_enable (scan_en),
      .gated_clk   (weight_clk)
    );

    always_ff @(posedge weight_clk) begin
      if (!rst_n) begin
        weight <= 8'd0;
      end else begin
        weight <= access_wdata[7:0];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Classifier load
  // ----------------------------------------------------------------------

  assign load_full       = load_pointer == CLASSIFIER_WORDS;
  assign start_accepted  = write_cls_start && !pass_running;
  assign data_accepted   = write_cls_data && !pass_running && load_open && !load_full;
  assign commit_accepted = write_cls_commit && !pass_running && load_open && load_full;
  assign refusal         = (write_cls_start && pass_running)
                        || (write_cls_data && !data_accepted)
                        || (write_cls_commit && !commit_accepted);

  // Load state
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      load_open         <= 1'b0;
      classifier_loaded <= 1'b0;
      feat_wr_valid     <= 1'b0;
    end else begin
      if (start_accepted) begin
        load_open <= 1'b1;
      end else if ((write_cls_data && !data_accepted) || write_cls_commit) begin
        load_open <= 1'b0;
      end

      if (start_accepted) begin
        classifier_loaded <= 1'b0;
      end else if (commit_accepted) begin
        classifier_loaded <= 1'b1;
      end

      feat_wr_valid <= data_accepted && load_pointer[1:0] == 2'd3;
    end
  end

  // Pointer
  stp_clock_gate u_load_gate (
    .clk         (clk_core),
    .enable      (start_accepted || data_accepted || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    if (!rst_n) begin
      load_pointer <= 12'd0;
      feat_wr_addr <= 9'd0;
    end else if (start_accepted) begin
      load_pointer <= 12'd0;
    end else begin
      load_pointer <= load_pointer + 12'd1;
      feat_wr_addr <= load_pointer[10:2];
    end
  end

  // Feature assembly
  for (genvar part = 0; part < 4; part++) begin : g_feature_word
    logic        word_enable;
    logic        word_clk;
    logic [31:0] word_value;

    assign word_enable                 = (data_accepted && load_pointer[1:0] == part) || !rst_n;
    assign feat_wr_data[32*part +: 32] = word_value;

    stp_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (word_enable),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!rst_n) begin
        word_value <= 32'd0;
      end else begin
        word_value <= access_wdata;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Status flags
  // ----------------------------------------------------------------------

  // An event in the same cycle as a write-one-to-clear keeps its flag set.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      load_refused      <= 1'b0;
      axi_error_flag    <= 1'b0;
      box_overflow_flag <= 1'b0;
    end else begin
      if (refusal) begin
        load_refused <= 1'b1;
      end else if (write_status && access_wdata[2]) begin
        load_refused <= 1'b0;
      end

      if (axi_error) begin
        axi_error_flag <= 1'b1;
      end else if (write_status && access_wdata[3]) begin
        axi_error_flag <= 1'b0;
      end

      if (box_overflow) begin
        box_overflow_flag <= 1'b1;
      end else if (write_status && access_wdata[5]) begin
        box_overflow_flag <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------------

  stp_perf_counters u_perf_counters (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .pass_start      (pass_start),
    .pass_running    (pass_running),
    .pass_commit     (pass_commit),
    .axi_error       (axi_error),
    .conflict        (conflict),
    .feature_step    (feature_step),
    .pass_cycles     (pass_cycles),
    .conflict_cycles (conflict_cycles),
    .lane_features   (lane_features),
    .pass_count      (pass_count),
    .axi_error_count (axi_error_count)
  );

  // ----------------------------------------------------------------------
  // Read path
  // ----------------------------------------------------------------------

  // First-level selection per region
  always_comb begin
    case (word_index)
      REG_ID:                   misc_value = BLOCK_ID;
      REG_CTRL:                 misc_value = {29'd0, ctrl_sw_box_select, ctrl_mask_enable, ctrl_pass_enable};
      REG_STATUS:               misc_value = {24'd0,
                                              load_open,
                                              model_active,
                                              box_overflow_flag,
                                              model_fallback,
                                              axi_error_flag,
                                              load_refused,
                                              classifier_loaded,
                                              pass_running};
      REG_PYR_BASE_LO:          misc_value = {pyramid_base[31:4], 4'd0};
      REG_PYR_BASE_HI:          misc_value = {24'd0, pyramid_base[39:32]};
      REG_LEVEL_RANGE:          misc_value = {19'd0, level_last, 3'd0, level_first};
      REG_MASK_CFG:             misc_value = {8'd0, sat_scale, hue_scale, 3'd0, dist_shift};
      REG_DET_FLOOR:            misc_value = det_floor;
      REG_DEF_MEAN:             misc_value = {6'd0, default_mean_cr, 6'd0, default_mean_cb};
      REG_DEF_INV_BB:           misc_value = {16'd0, default_inv_bb};
      REG_DEF_INV_BR:           misc_value = {16'd0, default_inv_br};
      REG_DEF_INV_RR:           misc_value = {16'd0, default_inv_rr};
      REG_PERF_PASS_CYCLES:     misc_value = pass_cycles;
      REG_PERF_CONFLICT_CYCLES: misc_value = conflict_cycles;
      REG_PERF_LANE_FEATURES:   misc_value = lane_features;
      REG_PASS_COUNT:           misc_value = pass_count;
      REG_AXI_ERRORS:           misc_value = axi_error_count;
      REG_BOX_COUNT:            misc_value = {27'd0, detected_count};
      REG_MASK_LUMA:            misc_value = {6'd0, luma_max, 6'd0, luma_min};
      REG_ACTIVE_MEAN:          misc_value = {6'd0, active_mean_cr, 6'd0, active_mean_cb};
      REG_ACTIVE_INV_BB:        misc_value = {16'd0, active_inv_bb};
      REG_ACTIVE_INV_BR:        misc_value = {16'd0, active_inv_br};
      REG_ACTIVE_INV_RR:        misc_value = {16'd0, active_inv_rr};
      default:                  misc_value = 32'd0;
    endcase
  end

  always_comb begin
    sw_box_value = 32'd0;
    box_value    = 32'd0;
    for (int w = 0; w < 32; w++) begin
      if (word_index == w[4:0]) begin
        sw_box_value = {4'd0, sw_boxes[24*w+12 +: 12], 4'd0, sw_boxes[24*w +: 12]};
        box_value    = {4'd0, detected_boxes[24*w+12 +: 12], 4'd0, detected_boxes[24*w +: 12]};
      end
    end
  end

  always_comb begin
    weight_value = 8'd0;
    for (int i = 0; i < 64; i++) begin
      if (access_address[5:0] == i[5:0]) begin
        weight_value = weight_table[8*i +: 8];
      end
    end
  end

  // First read stage
  stp_clock_gate u_read_gate (
    .clk         (clk_core),
    .enable      (read_strobe || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      misc_read   <= 32'd0;
      sw_box_read <= 32'd0;
      weight_read <= 8'd0;
      box_read    <= 32'd0;
    end else begin
      misc_read   <= misc_value;
      sw_box_read <= sw_box_value;
      weight_read <= weight_value;
      box_read    <= box_value;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      access_done <= 1'b0;
      read_select <= 4'd0;
    end else begin
      access_done <= access_valid;
      if (read_strobe) begin
        read_select <= {box_region, weight_region, sw_box_region, misc_region};
      end else begin
        read_select <= 4'd0;
      end
    end
  end

  // Region select, registered by the register port
  assign access_rdata = ({32{read_select[0]}} & misc_read)
                      | ({32{read_select[1]}} & sw_box_read)
                      | ({32{read_select[2]}} & {24'd0, weight_read})
                      | ({32{read_select[3]}} & box_read);

endmodule
