// ----------------------------------------------------------------------
// stp_pkg.sv    Shared sizes, pyramid tables and field layouts
// ----------------------------------------------------------------------

package stp_pkg;

  // ----------------------------------------------------------------------
  // Partition and bank array
  // ----------------------------------------------------------------------

  localparam int LANES          = 4;
  localparam int ENGINES        = 4;
  localparam int ENTRY_BITS     = 44;
  localparam int INTEGRAL_BITS  = 18;
  localparam int SQUARED_BITS   = 26;
  localparam int BANK_TAG_BITS  = 6;
  localparam int BANK_CREDITS   = 6;
  localparam int BANKS          = 16;
  localparam int ROW_GROUPS     = 4;
  localparam int HALF_WORDS     = 128;
  localparam int TILE_ENTRIES   = 40;
  localparam int TILE_WINDOWS   = 16;
  localparam int WINDOW_SIZE    = 24;
  localparam int FEATURES       = 512;
  localparam int FEATURE_BITS   = 128;

  // ----------------------------------------------------------------------
  // Pyramid tables, written by scripts/pyramid_tables.py
  // ----------------------------------------------------------------------

  localparam int LEVELS         = 22;

  localparam logic [8:0] LEVEL_WIDTH [LEVELS] = '{
    9'd320, 9'd290, 9'd264, 9'd240, 9'd218, 9'd198,
    9'd180, 9'd164, 9'd149, 9'd135, 9'd123, 9'd112,
    9'd101, 9'd92, 9'd84, 9'd76, 9'd69, 9'd63,
    9'd57, 9'd52, 9'd47, 9'd43
  };

  localparam logic [7:0] LEVEL_HEIGHT [LEVELS] = '{
    8'd180, 8'd163, 8'd148, 8'd135, 8'd122, 8'd111,
    8'd101, 8'd92, 8'd83, 8'd76, 8'd69, 8'd63,
    8'd57, 8'd52, 8'd47, 8'd43, 8'd39, 8'd35,
    8'd32, 8'd29, 8'd26, 8'd24
  };

  localparam logic [8:0] LEVEL_STRIDE [LEVELS] = '{
    9'd320, 9'd304, 9'd272, 9'd240, 9'd224, 9'd208,
    9'd192, 9'd176, 9'd160, 9'd144, 9'd128, 9'd112,
    9'd112, 9'd96, 9'd96, 9'd80, 9'd80, 9'd64,
    9'd64, 9'd64, 9'd48, 9'd48
  };

  // Byte offset of each level from the pyramid base
  localparam logic [19:0] LEVEL_OFFSET [LEVELS] = '{
    20'd0, 20'd57600, 20'd107152, 20'd147408, 20'd179808, 20'd207136,
    20'd230224, 20'd249616, 20'd265808, 20'd279088, 20'd290032, 20'd298864,
    20'd305920, 20'd312304, 20'd317296, 20'd321808, 20'd325248, 20'd328368,
    20'd330608, 20'd332656, 20'd334512, 20'd335760
  };

  localparam logic [4:0] LEVEL_TILES_X [LEVELS] = '{
    5'd19, 5'd17, 5'd16, 5'd14, 5'd13, 5'd11,
    5'd10, 5'd9, 5'd8, 5'd7, 5'd7, 5'd6,
    5'd5, 5'd5, 5'd4, 5'd4, 5'd3, 5'd3,
    5'd3, 5'd2, 5'd2, 5'd2
  };

  localparam logic [3:0] LEVEL_TILES_Y [LEVELS] = '{
    4'd10, 4'd9, 4'd8, 4'd7, 4'd7, 4'd6,
    4'd5, 4'd5, 4'd4, 4'd4, 4'd3, 4'd3,
    4'd3, 4'd2, 4'd2, 4'd2, 4'd1, 4'd1,
    4'd1, 4'd1, 4'd1, 4'd1
  };

  // Window to full-resolution scale, round(192 * 1.1^l), in 1/16 pixel
  localparam logic [10:0] LEVEL_SCALE [LEVELS] = '{
    11'd192, 11'd211, 11'd232, 11'd256, 11'd281, 11'd309,
    11'd340, 11'd374, 11'd412, 11'd453, 11'd498, 11'd548,
    11'd603, 11'd663, 11'd729, 11'd802, 11'd882, 11'd970,
    11'd1068, 11'd1174, 11'd1292, 11'd1421
  };

  // ----------------------------------------------------------------------
  // Feature word
  // ----------------------------------------------------------------------

  localparam int FEATURE_TYPE_EDGE_X   = 0;
  localparam int FEATURE_TYPE_EDGE_Y   = 1;
  localparam int FEATURE_TYPE_LINE_X   = 2;
  localparam int FEATURE_TYPE_LINE_Y   = 3;
  localparam int FEATURE_TYPE_CENTRE   = 4;

  typedef struct packed {
    logic [38:0] zero;
    logic        cascade_last;
    logic [15:0] stage_threshold;
    logic        stage_last;
    logic [11:0] leaf_right;
    logic [11:0] leaf_left;
    logic [11:0] threshold;
    logic [3:0]  weight2;
    logic [3:0]  weight1;
    logic [3:0]  weight0;
    logic [4:0]  unit_height;
    logic [4:0]  unit_width;
    logic [4:0]  origin_y;
    logic [4:0]  origin_x;
    logic [2:0]  kind;
  } feature_t;

endpackage
