// ----------------------------------------------------------------------
// stp_request_queue.sv    Six-entry corner read queue of one engine
// ----------------------------------------------------------------------

module stp_request_queue
  import stp_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                req_valid,
  input  logic                                req_half,
  input  logic [5:0]                          req_x,
  input  logic [5:0]                          req_y,
  input  logic [BANK_TAG_BITS-1:0]            req_tag,

  input  logic [ROW_GROUPS-1:0]               grant,
  output logic [ROW_GROUPS-1:0]               wanted,
  output logic [BANKS*8-1:0]                  head_word,
  output logic [BANKS-1:0]                    head_column,
  output logic [BANK_TAG_BITS-1:0]            grant_tag,
  output logic [1:0]                          grant_rotation
);

  localparam int SLOTS        = BANK_CREDITS;
  localparam int BANK_COLUMNS = BANKS / ROW_GROUPS;

  // ----------------------------------------------------------------------
  // Word address and row group at enqueue
  // ----------------------------------------------------------------------

  logic [3:0]            entry_quad_x;
  logic [3:0]            entry_quad_y;
  logic [6:0]            entry_offset;
  logic [7:0]            entry_base;
  logic [7:0]            entry_base_next;
  logic [ROW_GROUPS-1:0] entry_group;

  assign entry_quad_x    = req_x[5:2];
  assign entry_quad_y    = req_y[5:2];
  assign entry_offset    = {entry_quad_y, 3'b000} + {2'b00, entry_quad_y, 1'b0} + {3'b000, entry_quad_x};
  assign entry_base      = {req_half, entry_offset};
  assign entry_base_next = entry_base + 8'd1;

  always_comb begin
    entry_group = '0;
    entry_group[req_y[1:0]] = req_valid;
  end

  // ----------------------------------------------------------------------
  // Slot state
  // ----------------------------------------------------------------------

  logic [SLOTS-1:0]         slot_valid;
  logic [BANK_TAG_BITS-1:0] slot_tag       [SLOTS];
  logic [ROW_GROUPS-1:0]    slot_group     [SLOTS];
  logic [7:0]               slot_base      [SLOTS];
  logic [7:0]               slot_base_next [SLOTS];
  logic [1:0]               slot_rotation  [SLOTS];

  // older[i][j] for i < j: slot i entered before slot j
  logic [SLOTS-1:0]         older         [SLOTS];
  logic [SLOTS-1:0]         entered_first [SLOTS];

  // head[g] is one-hot on the oldest slot of row group g
  logic [SLOTS-1:0]         head [ROW_GROUPS];

  logic [SLOTS-1:0]         slot_load;
  logic [SLOTS-1:0]         slot_take;

  // ----------------------------------------------------------------------
  // Free slot for the incoming request
  // ----------------------------------------------------------------------

  // The engine holds a credit for every request in its flop and in this
  // queue, so with six credits a slot is always free here, even before the
  // slot granted in this cycle is released.
  always_comb begin
    slot_load = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!slot_valid[i])
        slot_load = SLOTS'(1) << i;
    end
    if (!req_valid)
      slot_load = '0;
  end

  // ----------------------------------------------------------------------
  // Age order
  // ----------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = 0; j < SLOTS; j++) begin
        if (j < i)
          entered_first[j][i] = older[j][i];
        else if (j > i)
          entered_first[j][i] = !older[i][j];
        else
          entered_first[j][i] = 1'b0;
      end
    end
  end

  // A loaded slot becomes younger than every other slot. Age and entries
  // of free slots are never read, so they need no reset.
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = i + 1; j < SLOTS; j++) begin
        if (slot_load[j])
          older[i][j] <= 1'b1;
        else if (slot_load[i])
          older[i][j] <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Heads after this cycle
  // ----------------------------------------------------------------------

  // Both outcomes are prepared from registers, the head kept and the head
  // that follows a grant, so that the grant only selects between them.
  // The new request is younger than every queued one and becomes the head
  // of its row group only when that group has no other entry left.
  logic [SLOTS-1:0]      head_next [ROW_GROUPS];
  logic [ROW_GROUPS-1:0] wanted_next;

  for (genvar g = 0; g < ROW_GROUPS; g++) begin : g_next
    logic [SLOTS-1:0] member;
    logic [SLOTS-1:0] second;
    logic [SLOTS-1:0] new_head;
    logic [SLOTS-1:0] head_kept;
    logic [SLOTS-1:0] head_followed;

    always_comb begin
      for (int i = 0; i < SLOTS; i++)
        member[i] = slot_valid[i] && slot_group[i][g];
    end

    always_comb begin
      for (int i = 0; i < SLOTS; i++) begin
        logic [SLOTS-1:0] ahead;

        for (int j = 0; j < SLOTS; j++)
          ahead[j] = member[j] && entered_first[j][i];
        second[i] = member[i] && !head[g][i] && ahead != '0 && (ahead & ~head[g]) == '0;
      end
    end

    assign new_head      = entry_group[g] ? slot_load : '0;
    assign head_kept     = wanted[g] ? head[g] : new_head;
    assign head_followed = (second != '0) ? second : new_head;

    assign head_next[g]   = grant[g] ? head_followed : head_kept;
    assign wanted_next[g] = grant[g] ? (second != '0 || entry_group[g]) : (wanted[g] || entry_group[g]);
  end

  always_comb begin
    slot_take = '0;
    for (int g = 0; g < ROW_GROUPS; g++) begin
      if (grant[g])
        slot_take = slot_take | head[g];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      wanted     <= '0;
      for (int g = 0; g < ROW_GROUPS; g++)
        head[g] <= '0;
    end else begin
      slot_valid <= (slot_valid & ~slot_take) | slot_load;
      wanted     <= wanted_next;
      for (int g = 0; g < ROW_GROUPS; g++)
        head[g] <= head_next[g];
    end
  end

  // ----------------------------------------------------------------------
  // Slot entries, one clock gate per slot
  // ----------------------------------------------------------------------

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic                     slot_clk;
    logic [BANK_TAG_BITS-1:0] tag;
    logic [ROW_GROUPS-1:0]    group;
    logic [7:0]               base;
    logic [7:0]               base_next;
    logic [1:0]               rotation;

    stp_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load[i] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      tag       <= req_tag;
      group     <= entry_group;
      base      <= entry_base;
      base_next <= entry_base_next;
      rotation  <= req_x[1:0];
    end

    assign slot_tag[i]       = tag;
    assign slot_group[i]     = group;
    assign slot_base[i]      = base;
    assign slot_base_next[i] = base_next;
    assign slot_rotation[i]  = rotation;
  end

  // ----------------------------------------------------------------------
  // Head of each row group, word per bank column
  // ----------------------------------------------------------------------

  // Bank column c holds lane (c - x) mod 4, whose entry column is one quad
  // further on when c is below x mod 4.
  for (genvar g = 0; g < ROW_GROUPS; g++) begin : g_head
    logic [7:0] head_base;
    logic [7:0] head_base_next;
    logic [1:0] head_rotation;

    always_comb begin
      head_base      = '0;
      head_base_next = '0;
      head_rotation  = '0;
      for (int i = 0; i < SLOTS; i++) begin
        if (head[g][i]) begin
          head_base      = head_base | slot_base[i];
          head_base_next = head_base_next | slot_base_next[i];
          head_rotation  = head_rotation | slot_rotation[i];
        end
      end
    end

    for (genvar c = 0; c < BANK_COLUMNS; c++) begin : g_column
      logic [1:0] lane;

      assign lane = 2'(c) - head_rotation;
      assign head_word[(g*BANK_COLUMNS + c)*8 +: 8] = (c < int'(head_rotation)) ? head_base_next : head_base;
      assign head_column[g*BANK_COLUMNS + c]       = (int'(lane) < LANES);
    end
  end

  // ----------------------------------------------------------------------
  // Granted request
  // ----------------------------------------------------------------------

  always_comb begin
    grant_tag      = '0;
    grant_rotation = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (slot_take[i]) begin
        grant_tag      = grant_tag | slot_tag[i];
        grant_rotation = grant_rotation | slot_rotation[i];
      end
    end
  end

endmodule
