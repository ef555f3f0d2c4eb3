// ----------------------------------------------------------------------
// stp_half_control.sv    Buffer-half states, tile info and hit maps
// ----------------------------------------------------------------------

module stp_half_control
  import stp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         pass_start,
  input  logic         pass_stopping,

  output logic         fill_half,
  output logic         fill_free,
  input  logic         tile_claim,
  input  logic [4:0]   claim_level,
  input  logic [4:0]   claim_tile_x,
  input  logic [3:0]   claim_tile_y,
  input  logic         claim_last,
  input  logic         tile_built,
  input  logic         tile_error,

  output logic         dispatch_valid,
  output logic         dispatch_half,
  output logic [4:0]   dispatch_level,
  output logic [4:0]   dispatch_tile_x,
  output logic [3:0]   dispatch_tile_y,
  output logic         dispatch_error,
  input  logic         group_sent,
  input  logic         group_sent_half,
  input  logic         tile_closed,
  input  logic [5:0]   finish_count,
  input  logic [511:0] hit_set,

  output logic         hitmap_valid,
  input  logic         hitmap_ready,
  output logic [4:0]   hitmap_level,
  output logic [4:0]   hitmap_tile_x,
  output logic [3:0]   hitmap_tile_y,
  output logic [255:0] hitmap_bits,

  output logic         halves_free,
  output logic         last_hitmap_taken
);

  typedef enum logic [1:0] {
    FREE    = 2'd0,
    FILLING = 2'd1,
    READY   = 2'd2,
    ACTIVE  = 2'd3
  } half_state_t;

  half_state_t  state       [2];
  logic [4:0]   level       [2];
  logic [4:0]   tile_x      [2];
  logic [3:0]   tile_y      [2];
  logic         last        [2];
  logic         error       [2];
  logic         closed      [2];
  logic [6:0]   outstanding [2];
  logic [255:0] hit_map     [2];

  logic         fill_pointer;
  logic         build_pointer;
  logic         dispatch_pointer;
  logic         merge_pointer;
  logic         offer;
  logic         handover;

  // ----------------------------------------------------------------------
  // Pointers in tile order
  // ----------------------------------------------------------------------

  assign handover = offer && hitmap_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      fill_pointer     <= 1'b0;
      build_pointer    <= 1'b0;
      dispatch_pointer <= 1'b0;
      merge_pointer    <= 1'b0;
    end else begin
      if (tile_claim) begin
        fill_pointer  <= !fill_pointer;
        build_pointer <= fill_pointer;
      end
      if (tile_closed)
        dispatch_pointer <= !dispatch_pointer;
      if (handover)
        merge_pointer <= !merge_pointer;
    end
  end

  assign fill_half = fill_pointer;
  assign fill_free = (state[fill_pointer] == FREE);

  // ----------------------------------------------------------------------
  // Half states
  // ----------------------------------------------------------------------

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic       claimed;
    logic       built;
    logic       sent;
    logic       closing;
    logic       complete;
    logic       taken;
    logic [2:0]   finished;
    logic         map_clk;
    logic [255:0] map;

    assign claimed  = tile_claim && (fill_pointer == 1'(h));
    assign built    = tile_built && (build_pointer == 1'(h));
    assign sent     = group_sent && (group_sent_half == 1'(h));
    assign closing  = tile_closed && (dispatch_pointer == 1'(h));
    assign finished = finish_count[3*h +: 3];
    assign complete = (state[h] == ACTIVE) && closed[h] && (outstanding[h] == 7'd0);
    assign taken    = handover && (merge_pointer == 1'(h));

    // During a stop a half is released as soon as it holds no work, except
    // that a hit map already offered stays offered until it is taken.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[h] <= FREE;
        closed[h] <= 1'b0;
      end else begin
        case (state[h])
          FREE: begin
            if (claimed) begin
              state[h]  <= FILLING;
              closed[h] <= 1'b0;
            end
          end
          FILLING: begin
            if (pass_stopping)
              state[h] <= FREE;
            else if (built)
              state[h] <= READY;
          end
          READY: begin
            if (sent || closing)
              state[h] <= ACTIVE;
            else if (pass_stopping)
              state[h] <= FREE;
            closed[h] <= closing || pass_stopping;
          end
          ACTIVE: begin
            if (taken)
              state[h] <= FREE;
            else if (pass_stopping && complete && !(offer && (merge_pointer == 1'(h))))
              state[h] <= FREE;
            if (closing || pass_stopping)
              closed[h] <= 1'b1;
          end
          default: begin
            state[h] <= FREE;
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        outstanding[h] <= '0;
      else if (claimed)
        outstanding[h] <= '0;
      else
        outstanding[h] <= outstanding[h] + {6'd0, sent} - {4'd0, finished};
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        level[h]  <= '0;
        tile_x[h] <= '0;
        tile_y[h] <= '0;
        last[h]   <= 1'b0;
        error[h]  <= 1'b0;
      end else if (claimed) begin
        level[h]  <= claim_level;
        tile_x[h] <= claim_tile_x;
        tile_y[h] <= claim_tile_y;
        last[h]   <= claim_last;
        error[h]  <= 1'b0;
      end else if (built) begin
        error[h] <= tile_error;
      end
    end

    stp_clock_gate u_map_gate (
      .clk         (clk),
      .enable      (claimed || (finished != 3'd0) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (map_clk)
    );

    always_ff @(posedge map_clk) begin
      if (!rst_n || claimed)
        map <= '0;
      else
        map <= map | hit_set[256*h +: 256];
    end

    assign hit_map[h] = map;
  end

  // ----------------------------------------------------------------------
  // Dispatch candidate
  // ----------------------------------------------------------------------

  assign dispatch_half   = dispatch_pointer;
  assign dispatch_valid  = ((state[dispatch_pointer] == READY) || (state[dispatch_pointer] == ACTIVE))
                        && !closed[dispatch_pointer];
  assign dispatch_level  = level[dispatch_pointer];
  assign dispatch_tile_x = tile_x[dispatch_pointer];
  assign dispatch_tile_y = tile_y[dispatch_pointer];
  assign dispatch_error  = error[dispatch_pointer];

  // ----------------------------------------------------------------------
  // Hit map hand-over
  // ----------------------------------------------------------------------

  logic merge_complete;

  assign merge_complete = (state[merge_pointer] == ACTIVE) && closed[merge_pointer]
                       && (outstanding[merge_pointer] == 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n)
      offer <= 1'b0;
    else if (handover)
      offer <= 1'b0;
    else if (merge_complete && !pass_stopping)
      offer <= 1'b1;
  end

  assign last_hitmap_taken = handover && last[merge_pointer];

  assign hitmap_valid  = offer;
  assign hitmap_level  = level[merge_pointer];
  assign hitmap_tile_x = tile_x[merge_pointer];
  assign hitmap_tile_y = tile_y[merge_pointer];
  assign hitmap_bits   = hit_map[merge_pointer];

  assign halves_free = (state[0] == FREE) && (state[1] == FREE);

endmodule
