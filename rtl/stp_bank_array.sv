// ----------------------------------------------------------------------
// stp_bank_array.sv    Integral banks, allocator, queues and crossbar
// ----------------------------------------------------------------------

module stp_bank_array
  import stp_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic [ENGINES-1:0]                  req_valid,
  input  logic [ENGINES-1:0]                  req_half,
  input  logic [6*ENGINES-1:0]                req_x,
  input  logic [6*ENGINES-1:0]                req_y,
  input  logic [BANK_TAG_BITS*ENGINES-1:0]    req_tag,
  output logic [ENGINES-1:0]                  credit,
  output logic [ENGINES-1:0]                  rsp_valid,
  output logic [BANK_TAG_BITS*ENGINES-1:0]    rsp_tag,
  output logic [LANES*ENTRY_BITS*ENGINES-1:0] rsp_data,
  output logic [ENGINES-1:0]                  conflict,

  input  logic                                write_valid,
  input  logic                                write_half,
  input  logic [5:0]                          write_y,
  input  logic [3:0]                          write_quad,
  input  logic [4*ENTRY_BITS-1:0]             write_data,
  input  logic                                write_urgent,
  output logic                                write_accept
);

  localparam int BANK_COLUMNS = BANKS / ROW_GROUPS;
  localparam int DATA_BITS    = LANES * ENTRY_BITS;

  // ----------------------------------------------------------------------
  // Request queues
  // ----------------------------------------------------------------------

  logic [ENGINES*ROW_GROUPS-1:0] wanted;
  logic [ENGINES*ROW_GROUPS-1:0] grant;
  logic [BANKS*8-1:0]            head_word   [ENGINES];
  logic [BANKS-1:0]              head_column [ENGINES];
  logic [BANK_TAG_BITS-1:0]      grant_tag      [ENGINES];
  logic [1:0]                    grant_rotation [ENGINES];

  for (genvar e = 0; e < ENGINES; e++) begin : g_queue
    stp_request_queue u_queue (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .req_valid      (req_valid[e]),
      .req_half       (req_half[e]),
      .req_x          (req_x[6*e +: 6]),
      .req_y          (req_y[6*e +: 6]),
      .req_tag        (req_tag[BANK_TAG_BITS*e +: BANK_TAG_BITS]),
      .grant          (grant[e*ROW_GROUPS +: ROW_GROUPS]),
      .wanted         (wanted[e*ROW_GROUPS +: ROW_GROUPS]),
      .head_word      (head_word[e]),
      .head_column    (head_column[e]),
      .grant_tag      (grant_tag[e]),
      .grant_rotation (grant_rotation[e])
    );
  end

  // ----------------------------------------------------------------------
  // Allocation
  // ----------------------------------------------------------------------

  logic [ROW_GROUPS-1:0] group_write;

  stp_allocator u_allocator (
    .clk          (clk),
    .rst_n        (rst_n),
    .wanted       (wanted),
    .write_valid  (write_valid),
    .write_group  (write_y[1:0]),
    .write_urgent (write_urgent),
    .grant        (grant),
    .group_write  (group_write),
    .write_accept (write_accept)
  );

  // ----------------------------------------------------------------------
  // Credits and conflict cycles
  // ----------------------------------------------------------------------

  // conflict is registered, so it marks the cycle after the conflict cycle.
  // The grant is the deepest logic of the block and must not also drive
  // the performance counters.
  logic [ENGINES-1:0] engine_granted;
  logic [ENGINES-1:0] engine_waiting;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine_state
    assign engine_granted[e] = |grant[e*ROW_GROUPS +: ROW_GROUPS];
    assign engine_waiting[e] = |wanted[e*ROW_GROUPS +: ROW_GROUPS];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit   <= '0;
      conflict <= '0;
    end else begin
      credit   <= engine_granted;
      conflict <= engine_waiting & ~engine_granted;
    end
  end

  // ----------------------------------------------------------------------
  // Builder word address
  // ----------------------------------------------------------------------

  logic [6:0] write_offset;
  logic [7:0] write_word;

  assign write_offset = {write_y[5:2], 3'b000} + {2'b00, write_y[5:2], 1'b0} + {3'b000, write_quad};
  assign write_word   = {write_half, write_offset};

  // ----------------------------------------------------------------------
  // Banks by row group
  // ----------------------------------------------------------------------

  logic [BANKS*ENTRY_BITS-1:0] read_word;

  for (genvar g = 0; g < ROW_GROUPS; g++) begin : g_group
    logic [BANK_COLUMNS-1:0]   bank_enable;
    logic [BANK_COLUMNS*8-1:0] bank_address;

    // Each row group goes to one engine at most, so the engine terms are
    // one-hot and an AND-OR replaces the multiplexer.
    always_comb begin
      bank_enable  = group_write[g] ? '1 : '0;
      bank_address = group_write[g] ? {BANK_COLUMNS{write_word}} : '0;
      for (int e = 0; e < ENGINES; e++) begin
        if (grant[e*ROW_GROUPS + g]) begin
          bank_enable  = bank_enable | head_column[e][g*BANK_COLUMNS +: BANK_COLUMNS];
          bank_address = bank_address | head_word[e][g*BANK_COLUMNS*8 +: BANK_COLUMNS*8];
        end
      end
    end

    stp_bank_group u_group (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .enable       (bank_enable),
      .write_enable (group_write[g]),
      .address      (bank_address),
      .write_data   (write_data),
      .read_word    (read_word[g*BANK_COLUMNS*ENTRY_BITS +: BANK_COLUMNS*ENTRY_BITS])
    );
  end

  // ----------------------------------------------------------------------
  // Return path per engine
  // ----------------------------------------------------------------------

  for (genvar e = 0; e < ENGINES; e++) begin : g_return
    logic [1:0] granted_group;

    always_comb begin
      granted_group = '0;
      for (int g = 0; g < ROW_GROUPS; g++) begin
        if (grant[e*ROW_GROUPS + g])
          granted_group = granted_group | 2'(g);
      end
    end

    stp_crossbar u_crossbar (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .grant_valid    (engine_granted[e]),
      .grant_group    (granted_group),
      .grant_rotation (grant_rotation[e]),
      .grant_tag      (grant_tag[e]),
      .read_word      (read_word),
      .rsp_valid      (rsp_valid[e]),
      .rsp_tag        (rsp_tag[BANK_TAG_BITS*e +: BANK_TAG_BITS]),
      .rsp_data       (rsp_data[DATA_BITS*e +: DATA_BITS])
    );
  end

endmodule
