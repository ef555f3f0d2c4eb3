// ----------------------------------------------------------------------
// stp_engine_corner_map.sv    Corner order and coefficients of a feature
// ----------------------------------------------------------------------

module stp_engine_corner_map
  import stp_pkg::*;
(
  input  logic [2:0] shape,
  input  logic [2:0] corner,
  output logic [1:0] column,
  output logic [1:0] row,
  output logic [1:0] weight_index,
  output logic       negate
);

  // Corner n of a shape reads entry (X[column], Y[row]) of the feature and
  // takes axis weight weight_index, negated when negate is set. The orders
  // step the row on every read where the shape allows, so that consecutive
  // reads of a feature go to different row groups unless h is a multiple
  // of 4.
  always_comb begin
    case (shape)
      3'(FEATURE_TYPE_EDGE_Y): begin
        column       = (corner >= 3'd3) ? 2'd1 : 2'd0;
        row          = (corner >= 3'd3) ? 2'(corner - 3'd3) : corner[1:0];
        weight_index = row;
        negate       = column[0];
      end

      3'(FEATURE_TYPE_LINE_Y): begin
        column       = {1'b0, corner[2]};
        row          = corner[1:0];
        weight_index = corner[1:0];
        negate       = corner[2];
      end

      // Outer corners take weight 0 and inner corners weight 1
      3'(FEATURE_TYPE_CENTRE): begin
        case (corner)
          3'd0: begin
            column       = 2'd0;
            row          = 2'd0;
            weight_index = 2'd0;
            negate       = 1'b0;
          end
          3'd1: begin
            column       = 2'd1;
            row          = 2'd1;
            weight_index = 2'd1;
            negate       = 1'b0;
          end
          3'd2: begin
            column       = 2'd1;
            row          = 2'd2;
            weight_index = 2'd1;
            negate       = 1'b1;
          end
          3'd3: begin
            column       = 2'd0;
            row          = 2'd3;
            weight_index = 2'd0;
            negate       = 1'b1;
          end
          3'd4: begin
            column       = 2'd3;
            row          = 2'd0;
            weight_index = 2'd0;
            negate       = 1'b1;
          end
          3'd5: begin
            column       = 2'd2;
            row          = 2'd1;
            weight_index = 2'd1;
            negate       = 1'b1;
          end
          3'd6: begin
            column       = 2'd2;
            row          = 2'd2;
            weight_index = 2'd1;
            negate       = 1'b0;
          end
          default: begin
            column       = 2'd3;
            row          = 2'd3;
            weight_index = 2'd0;
            negate       = 1'b0;
          end
        endcase
      end

      // Edge-x, line-x and the window corners
      default: begin
        column       = corner[2:1];
        row          = {1'b0, corner[0]};
        weight_index = corner[2:1];
        negate       = corner[0];
      end
    endcase
  end

endmodule
