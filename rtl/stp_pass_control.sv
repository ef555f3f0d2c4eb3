// ----------------------------------------------------------------------
// stp_pass_control.sv    Pass start, stop, drain and commit
// ----------------------------------------------------------------------

module stp_pass_control
  import stp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        frame_start,
  input  logic        pass_enable,
  input  logic        classifier_loaded,
  input  logic        stop,
  input  logic [39:4] pyramid_base,
  input  logic [4:0]  level_first,
  input  logic [4:0]  level_last,

  input  logic        fetch_idle,
  input  logic        halves_free,
  input  logic        tile_built,
  input  logic        tile_error,
  input  logic        last_hitmap_taken,

  output logic        pass_running,
  output logic        pass_start,
  output logic        pass_stopping,
  output logic        pass_commit,
  output logic        walk_start,
  output logic        axi_error,
  output logic [39:4] pass_base,
  output logic [4:0]  pass_level_first,
  output logic [4:0]  pass_level_last
);

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    RUN   = 2'd1,
    EMPTY = 2'd2,
    DRAIN = 2'd3
  } pass_state_t;

  pass_state_t state;
  logic        drain_first;
  logic        start_now;
  logic        range_valid;

  // ----------------------------------------------------------------------
  // Start condition
  // ----------------------------------------------------------------------

  assign start_now   = (state == IDLE) && frame_start && pass_enable && classifier_loaded;
  assign range_valid = (level_first <= level_last) && (level_last < 5'(LEVELS));

  // ----------------------------------------------------------------------
  // Pass state
  // ----------------------------------------------------------------------

  // A stop in the cycle in which the last hit map is taken comes too late:
  // the pass ends normally and commits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      drain_first <= 1'b0;
    end else begin
      drain_first <= 1'b0;
      case (state)
        IDLE: begin
          if (start_now)
            state <= range_valid ? RUN : EMPTY;
        end
        RUN: begin
          if (last_hitmap_taken) begin
            state <= IDLE;
          end else if (stop) begin
            state       <= DRAIN;
            drain_first <= 1'b1;
          end
        end
        EMPTY: begin
          state <= IDLE;
        end
        DRAIN: begin
          if (!drain_first && fetch_idle && halves_free)
            state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------
  // Pulses
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_start  <= 1'b0;
      walk_start  <= 1'b0;
      pass_commit <= 1'b0;
      axi_error   <= 1'b0;
    end else begin
      pass_start  <= start_now;
      walk_start  <= start_now && range_valid;
      pass_commit <= ((state == RUN) && last_hitmap_taken) || (state == EMPTY);
      axi_error   <= (state == RUN) && tile_built && tile_error;
    end
  end

  // ----------------------------------------------------------------------
  // Shadowed pass settings
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_base        <= '0;
      pass_level_first <= '0;
      pass_level_last  <= '0;
    end else if (start_now) begin
      pass_base        <= pyramid_base;
      pass_level_first <= level_first;
      pass_level_last  <= level_last;
    end
  end

  assign pass_running  = (state != IDLE);
  assign pass_stopping = (state == DRAIN);

endmodule
