// ----------------------------------------------------------------------
// stp_allocator.sv    Bank allocator for engines and builder
// ----------------------------------------------------------------------

module stp_allocator
  import stp_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic [ENGINES*ROW_GROUPS-1:0]  wanted,
  input  logic                           write_valid,
  input  logic [1:0]                     write_group,
  input  logic                           write_urgent,

  output logic [ENGINES*ROW_GROUPS-1:0]  grant,
  output logic [ROW_GROUPS-1:0]          group_write,
  output logic                           write_accept
);

  // Cell (e, g) lies on diagonal (e + g) mod 4. The cells of one diagonal
  // share no engine and no row group, so a whole diagonal is granted at
  // once and the wavefront is four steps deep.
  localparam int DIAGONALS = ROW_GROUPS;

  // ----------------------------------------------------------------------
  // Rotating priority diagonal
  // ----------------------------------------------------------------------

  logic [1:0] priority_diagonal;

  always_ff @(posedge clk) begin
    if (!rst_n)
      priority_diagonal <= '0;
    else
      priority_diagonal <= priority_diagonal + 2'd1;
  end

  // ----------------------------------------------------------------------
  // Builder row group
  // ----------------------------------------------------------------------

  logic [ROW_GROUPS-1:0] write_here;
  logic [ROW_GROUPS-1:0] write_first;

  always_comb begin
    write_here = '0;
    write_here[write_group] = write_valid;
  end

  assign write_first = write_urgent ? write_here : '0;

  // ----------------------------------------------------------------------
  // Wavefront, one copy per starting diagonal
  // ----------------------------------------------------------------------

  // All four copies work from the registered request vectors in parallel,
  // and the priority register only picks one at the end, to keep the
  // rotation off the grant path.
  logic [ENGINES*ROW_GROUPS-1:0] wave_grant [DIAGONALS];

  for (genvar p = 0; p < DIAGONALS; p++) begin : g_wave
    always_comb begin
      logic [ENGINES-1:0]    engine_free;
      logic [ROW_GROUPS-1:0] group_free;
      int                    g;

      engine_free   = '1;
      group_free    = '1;
      wave_grant[p] = '0;
      for (int step = 0; step < DIAGONALS; step++) begin
        for (int e = 0; e < ENGINES; e++) begin
          g = (p + step - e + 2*DIAGONALS) % DIAGONALS;
          if (wanted[e*ROW_GROUPS + g] && engine_free[e] && group_free[g]) begin
            wave_grant[p][e*ROW_GROUPS + g] = 1'b1;
            engine_free[e] = 1'b0;
            group_free[g]  = 1'b0;
          end
        end
      end
    end
  end

  // An urgent write takes its row group from the engine granted there. The
  // builder inputs arrive late from the south of the die, so they remove
  // the grant after the wavefront rather than enter at its front. The
  // engine that loses the row group waits for the next cycle.
  logic [ENGINES*ROW_GROUPS-1:0] wave_selected;

  assign wave_selected = wave_grant[priority_diagonal];

  for (genvar e = 0; e < ENGINES; e++) begin : g_grant
    assign grant[e*ROW_GROUPS +: ROW_GROUPS] = wave_selected[e*ROW_GROUPS +: ROW_GROUPS] & ~write_first;
  end

  // ----------------------------------------------------------------------
  // Row group use
  // ----------------------------------------------------------------------

  logic [ROW_GROUPS-1:0] group_read;

  always_comb begin
    group_read = '0;
    for (int e = 0; e < ENGINES; e++)
      group_read = group_read | grant[e*ROW_GROUPS +: ROW_GROUPS];
  end

  assign group_write  = write_here & ~group_read;
  assign write_accept = |group_write;

endmodule
