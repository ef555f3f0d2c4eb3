// ----------------------------------------------------------------------
// stp_axi_slave.sv    AXI4 read slave over the reference pyramid
// ----------------------------------------------------------------------

module stp_axi_slave
  import stp_pkg::*;
  import stp_bench_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [39:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [3:0]   axi_arid,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [127:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic [3:0]   axi_rid
);

  localparam int PYRAMID_BYTES = 336912;
  localparam int PYRAMID_BEATS = PYRAMID_BYTES / 16;
  localparam int QUEUE_DEPTH   = 8;
  localparam string PYRAMID_FILE = "tests/cases/reference_pyramid.hex";

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ----------------------------------------------------------------------
  // Bench controls
  // ----------------------------------------------------------------------

  logic [39:0] base_address   = '0;
  logic [39:0] previous_base  = '0;
  int unsigned latency_max    = 12;
  int unsigned ready_permille = 700;
  int unsigned gap_permille   = 100;

  // Error injection: the first burst accepted with this ID after arming
  // gets SLVERR on its first beat, or a wrong rid when error_wrong_id is set.
  bit          error_armed    = 1'b0;
  logic [3:0]  error_id       = '0;
  bit          error_wrong_id = 1'b0;
  int unsigned errors_sent    = 0;

  // Fetch-set check of one pass: bursts must cover exactly the beats of the
  // tiles of the pass's level range, tile by tile.
  bit          fetch_check    = 1'b0;

  // A slave reset with rst_core_n may raise axi_arready as soon as the pin
  // rises, so that it takes a waiting burst at the first edge that samples
  // the pin high.
  bit          ready_at_release = 1'b0;

  // Statistics
  int unsigned bursts         = 0;
  int unsigned beats          = 0;
  int unsigned burst_beats    = 0;
  int unsigned page_tail_fe0  = 0;
  int unsigned page_tail_ff0  = 0;

  logic [127:0] pyramid [PYRAMID_BEATS];

  // $readmemh only warns about a missing file, so the bench checks first
  initial begin
    int file;
    file = $fopen(PYRAMID_FILE, "r");
    if (file == 0)
      fail($sformatf("%s cannot be read", PYRAMID_FILE));
    else
      $fclose(file);
    $readmemh(PYRAMID_FILE, pyramid);
  end

  // ----------------------------------------------------------------------
  // Pyramid layout
  // ----------------------------------------------------------------------

  function automatic int level_of(input int unsigned offset);
    for (int level = LEVELS - 1; level >= 0; level--)
      if (offset >= int'(LEVEL_OFFSET[level]))
        return level;
    return 0;
  endfunction

  // A new base leaves the old one valid for the bursts that a stopped pass
  // still has in flight
  function automatic void set_base(input logic [39:0] base);
    previous_base = base_address;
    base_address  = base;
  endfunction

  // A beat is legal when it starts inside a level row at X < W
  function automatic bit beat_inside(input logic [39:0] address, input logic [39:0] base,
                                     output string reason);
    longint      offset;
    int          level;
    int unsigned in_level;
    int unsigned row;
    int unsigned column;

    offset = longint'(address) - longint'(base);
    if (offset < 0 || offset >= PYRAMID_BYTES) begin
      reason = "outside the pyramid";
      return 1'b0;
    end
    level    = level_of(int'(offset));
    in_level = int'(offset) - int'(LEVEL_OFFSET[level]);
    row      = in_level / int'(LEVEL_STRIDE[level]);
    column   = in_level % int'(LEVEL_STRIDE[level]);
    if (row >= int'(LEVEL_HEIGHT[level]) || column >= int'(LEVEL_WIDTH[level])) begin
      reason = $sformatf("level %0d row %0d column %0d beyond the level", level, row, column);
      return 1'b0;
    end
    reason = "";
    return 1'b1;
  endfunction

  // ----------------------------------------------------------------------
  // Expected fetch set
  // ----------------------------------------------------------------------

  typedef struct {
    int unsigned level;
    int unsigned tile_x;
    int unsigned tile_y;
  } tile_t;

  tile_t       tile_list [$];
  int unsigned tile_index;
  bit          tile_open;
  logic [3:0]  tile_id;
  int unsigned expected_beats [logic [39:0]];

  // With wait_start the check begins at the first burst of the pass's first
  // tile, so that a burst of a stopped pass still accepted after the stop
  // is not taken for one of this pass
  bit fetch_wait_start = 1'b0;

  task automatic begin_pass_check(input int unsigned first, input int unsigned last,
                                  input bit wait_start = 1'b0);
    tile_list.delete();
    expected_beats.delete();
    for (int unsigned level = first; level <= last && level < LEVELS; level++)
      for (int unsigned ty = 0; ty < LEVEL_TILES_Y[level]; ty++)
        for (int unsigned tx = 0; tx < LEVEL_TILES_X[level]; tx++)
          tile_list.push_back('{level, tx, ty});
    tile_index    = 0;
    tile_open     = 1'b0;
    fetch_wait_start = wait_start;
    fetch_check      = 1'b1;
  endtask

  function automatic void open_tile(input int unsigned index);
    tile_t       tile;
    logic [39:0] address;

    expected_beats.delete();
    tile = tile_list[index];
    for (int unsigned j = 0; j < 39; j++) begin
      int unsigned y = 16 * tile.tile_y + j;
      if (y >= LEVEL_HEIGHT[tile.level])
        continue;
      for (int unsigned b = 0; b < 3; b++) begin
        int unsigned x = 16 * tile.tile_x + 16 * b;
        if (x >= LEVEL_WIDTH[tile.level])
          continue;
        address = base_address + 40'(LEVEL_OFFSET[tile.level]) + 40'(y * LEVEL_STRIDE[tile.level] + x);
        expected_beats[address] = 1;
      end
    end
  endfunction

  function automatic void close_tile();
    if (expected_beats.num() != 0)
      fail($sformatf("tile %0d (level %0d, %0d, %0d) left %0d beats unfetched",
                     tile_index, tile_list[tile_index].level, tile_list[tile_index].tile_x,
                     tile_list[tile_index].tile_y, expected_beats.num()));
    tile_index++;
  endfunction

  // Called by the bench once the pass has ended
  function automatic void end_pass_check();
    if (fetch_check) begin
      if (tile_open)
        close_tile();
      if (tile_index != tile_list.size())
        fail($sformatf("pass fetched %0d tiles, expected %0d", tile_index, tile_list.size()));
    end
    fetch_check = 1'b0;
    tile_open   = 1'b0;
  endfunction

  function automatic void check_fetch(input logic [39:0] address, input int unsigned length, input logic [3:0] id);
    if (fetch_wait_start) begin
      if (address != base_address + 40'(LEVEL_OFFSET[tile_list[0].level]))
        return;
      fetch_wait_start = 1'b0;
    end
    if (!tile_open || id != tile_id) begin
      if (tile_open)
        close_tile();
      if (tile_index >= tile_list.size()) begin
        fail($sformatf("burst at 0x%010h after the last tile of the pass", address));
        return;
      end
      if (id != 4'(tile_index))
        fail($sformatf("tile %0d fetched with arid %0d", tile_index, id));
      open_tile(tile_index);
      tile_open = 1'b1;
      tile_id   = id;
    end
    for (int unsigned b = 0; b < length; b++) begin
      logic [39:0] beat_address = address + 40'(16 * b);
      if (expected_beats.exists(beat_address))
        expected_beats.delete(beat_address);
      else
        fail($sformatf("beat 0x%010h of tile %0d not expected or fetched twice", beat_address, tile_index));
    end
  endfunction

  // ----------------------------------------------------------------------
  // Reset model
  // ----------------------------------------------------------------------

  logic core_sync1;
  logic core_sync2;
  logic core_reset_acted;

  // The block's flops are reset on an edge at which the second stage of its
  // reset synchronizer is low.
  always @(posedge clk_core) begin
    core_sync1       <= rst_core_n;
    core_sync2       <= core_sync1;
    core_reset_acted <= !core_sync2;
  end

  // Edges of a pulse on rst_core_n count from E1, the first edge that
  // samples the pin low. A burst accepted from E1 until the block's reset
  // has acted and been released is forgotten by the block, whose next
  // bursts would then take its beats.
  int unsigned pulse_edge     = 0;
  bit          in_pulse       = 1'b0;
  bit          forget_window  = 1'b0;
  int unsigned arvalid_edges [$];
  int unsigned forgotten_edges [$];

  // Only a fall after a sampled high starts a pulse. At power-on the pin is
  // low from time 0, and the design's asynchronous clears see no fall.
  logic        pin_sampled    = 1'b0;

  function automatic string edge_names(input int unsigned edges [$]);
    string names = "";
    foreach (edges[index])
      names = {names, (index == 0) ? "" : " ", $sformatf("E%0d", edges[index])};
    return names;
  endfunction

  task automatic track_pulse();
    if (!rst_core_n && pin_sampled) begin
      pulse_edge    = 0;
      in_pulse      = 1'b1;
      forget_window = 1'b1;
      arvalid_edges.delete();
      forgotten_edges.delete();
    end
    pulse_edge++;

    if (in_pulse && !rst_core_n && axi_arvalid)
      arvalid_edges.push_back(pulse_edge);
    if (in_pulse && rst_core_n) begin
      in_pulse = 1'b0;
      if (arvalid_edges.size() != 0)
        fail($sformatf("axi_arvalid high at %0d of the %0d edges of a rst_core_n pulse: %s",
                       arvalid_edges.size(), pulse_edge - 1, edge_names(arvalid_edges)));
    end
    if (core_reset_acted && core_sync2)
      forget_window = 1'b0;
    pin_sampled = rst_core_n;
  endtask

  // ----------------------------------------------------------------------
  // Channels
  // ----------------------------------------------------------------------

  typedef struct {
    logic [39:0] address;
    logic [39:0] base;
    int unsigned length;
    logic [3:0]  id;
    bit          slave_error;
    bit          wrong_id;
  } burst_t;

  burst_t      queue [$];
  logic [3:0]  outstanding_id;
  int unsigned beat_index;
  int unsigned wait_cycles;
  bit          burst_started;
  logic        arvalid_seen;
  logic [39:0] araddr_seen;
  logic [7:0]  arlen_seen;
  logic [3:0]  arid_seen;
  logic        arready_seen;
  logic        address_ready;

  function automatic logic [127:0] read_beat(input logic [39:0] address, input logic [39:0] base);
    longint offset = longint'(address) - longint'(base);
    if (offset < 0 || offset >= PYRAMID_BYTES)
      return {4{$urandom()}};
    return pyramid[int'(offset / 16)];
  endfunction

  task automatic accept_burst();
    burst_t      burst;
    string       reason;
    logic [39:0] last_beat;

    burst.address     = axi_araddr;
    burst.length      = int'(axi_arlen) + 1;
    burst.id          = axi_arid;
    burst.slave_error = 1'b0;
    burst.wrong_id    = 1'b0;
    bursts++;
    burst_beats += burst.length;

    if (forget_window) begin
      forgotten_edges.push_back(pulse_edge);
      fail($sformatf("burst at 0x%010h accepted at E%0d of a rst_core_n pulse, before the block's reset was released",
                     axi_araddr, pulse_edge));
    end

    if (axi_araddr[3:0] != 4'd0)
      fail($sformatf("burst address 0x%010h is not 16-byte aligned", axi_araddr));
    if (axi_arlen > 8'd2)
      fail($sformatf("burst at 0x%010h has arlen %0d", axi_araddr, axi_arlen));
    last_beat = axi_araddr + 40'(16 * (burst.length - 1));
    if (last_beat[39:12] != axi_araddr[39:12])
      fail($sformatf("burst at 0x%010h with %0d beats crosses a 4 KB boundary", axi_araddr, burst.length));
    if (axi_araddr[11:0] == 12'hFE0 && burst.length == 2)
      page_tail_fe0++;
    if (axi_araddr[11:0] == 12'hFF0 && burst.length == 1)
      page_tail_ff0++;
    burst.base = base_address;
    if (!beat_inside(axi_araddr, base_address, reason) && beat_inside(axi_araddr, previous_base, reason))
      burst.base = previous_base;
    for (int unsigned b = 0; b < burst.length; b++)
      if (!beat_inside(axi_araddr + 40'(16 * b), burst.base, reason))
        fail($sformatf("burst at 0x%010h reads beat %0d %s", axi_araddr, b, reason));

    if (queue.size() != 0 && axi_arid != outstanding_id)
      fail($sformatf("burst with arid %0d while bursts with arid %0d are outstanding",
                     axi_arid, outstanding_id));
    outstanding_id = axi_arid;

    if (error_armed && axi_arid == error_id) begin
      error_armed = 1'b0;
      errors_sent++;
      if (error_wrong_id)
        burst.wrong_id = 1'b1;
      else
        burst.slave_error = 1'b1;
    end

    if (fetch_check)
      check_fetch(axi_araddr, burst.length, axi_arid);

    queue.push_back(burst);
  endtask

  // Order inside the edge: data channel first, so that the queue holds only
  // bursts accepted at earlier edges, then the address channel.
  always @(posedge clk_core) begin
    arvalid_seen <= axi_arvalid;
    araddr_seen  <= axi_araddr;
    arlen_seen   <= axi_arlen;
    arid_seen    <= axi_arid;
    arready_seen <= axi_arready;

    track_pulse();
    if (core_reset_acted && axi_arvalid)
      fail("axi_arvalid asserted while the block is in reset");

    if (rst_core_n && arvalid_seen && !arready_seen && !core_reset_acted) begin
      if (!axi_arvalid)
        fail("axi_arvalid dropped before axi_arready");
      else if (axi_araddr != araddr_seen || axi_arlen != arlen_seen || axi_arid != arid_seen)
        fail("read address changed while waiting for axi_arready");
    end

    if (!rst_core_n) begin
      queue.delete();
      address_ready <= 1'b0;
      axi_rvalid    <= 1'b0;
      burst_started  = 1'b0;
      beat_index     = 0;
    end else begin

      // Data channel
      if (queue.size() != 0 && !axi_rready)
        fail("axi_rready low while a burst is outstanding");

      if (axi_rvalid && axi_rready) begin
        beats++;
        beat_index++;
        if (beat_index == queue[0].length) begin
          void'(queue.pop_front());
          burst_started = 1'b0;
          beat_index    = 0;
        end
      end

      if (queue.size() != 0 && !burst_started) begin
        burst_started = 1'b1;
        wait_cycles   = $urandom_range(latency_max, 0);
      end

      if (axi_rvalid && !axi_rready) begin
        // hold the beat until it is taken
      end else if (burst_started && wait_cycles == 0 && $urandom_range(999, 0) >= gap_permille) begin
        axi_rvalid <= 1'b1;
        axi_rdata  <= read_beat(queue[0].address + 40'(16 * beat_index), queue[0].base);
        axi_rresp  <= (queue[0].slave_error && beat_index == 0) ? RESP_SLVERR : RESP_OKAY;
        axi_rlast  <= (beat_index == queue[0].length - 1);
        axi_rid    <= queue[0].wrong_id ? queue[0].id + 4'd1 : queue[0].id;
      end else begin
        if (wait_cycles != 0)
          wait_cycles--;
        axi_rvalid <= 1'b0;
        axi_rdata  <= {4{$urandom()}};
        axi_rresp  <= 2'($urandom_range(3, 0));
        axi_rlast  <= 1'($urandom_range(1, 0));
        axi_rid    <= 4'($urandom_range(15, 0));
      end

      // Address channel
      if (axi_arvalid && axi_arready)
        accept_burst();
      address_ready <= (queue.size() < QUEUE_DEPTH) && ($urandom_range(999, 0) < ready_permille);
    end
  end

  // core_sync1 holds the pin as sampled at the last edge
  assign axi_arready = address_ready || (ready_at_release && rst_core_n && !core_sync1);

  initial begin
    address_ready    = 1'b0;
    axi_rvalid       = 1'b0;
    axi_rdata        = '0;
    axi_rresp        = '0;
    axi_rlast        = 1'b0;
    axi_rid          = '0;
    outstanding_id   = '0;
    // Out of reset at the start, so that nothing is judged before a reset
    // has surely reached the design's flops
    core_sync1       = 1'b1;
    core_sync2       = 1'b1;
    core_reset_acted = 1'b0;
    arvalid_seen     = 1'b0;
    araddr_seen      = '0;
    arlen_seen       = '0;
    arid_seen        = '0;
    arready_seen     = 1'b0;
    beat_index       = 0;
    wait_cycles      = 0;
    burst_started    = 1'b0;
    tile_index       = 0;
    tile_open        = 1'b0;
    tile_id          = '0;
  end

endmodule
