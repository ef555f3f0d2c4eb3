// ----------------------------------------------------------------------
// stp_pixel_input.sv    Pixel pin registers and frame coordinates
// ----------------------------------------------------------------------

module stp_pixel_input (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pix_in_valid,
  input  logic        pix_in_sof,
  input  logic        pix_in_eol,
  input  logic        pix_in_eof,
  input  logic [9:0]  pix_in_y,
  input  logic [9:0]  pix_in_cb,
  input  logic [9:0]  pix_in_cr,

  output logic        frame_start,

  output logic        pixel_valid,
  output logic        pixel_sof,
  output logic        pixel_eol,
  output logic        pixel_eof,
  output logic [9:0]  pixel_luma,
  output logic [9:0]  pixel_cb,
  output logic [9:0]  pixel_cr,
  output logic [11:0] pixel_x,
  output logic [11:0] pixel_y
);

  localparam logic [11:0] COORD_LAST = 12'd4095;

  // ----------------------------------------------------------------------
  // Pin registers
  // ----------------------------------------------------------------------

  logic       pin_valid;
  logic       pin_sof;
  logic       pin_eol;
  logic       pin_eof;
  logic [9:0] pin_luma;
  logic [9:0] pin_cb;
  logic [9:0] pin_cr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_sof   <= 1'b0;
      pin_eol   <= 1'b0;
      pin_eof   <= 1'b0;
      pin_luma  <= '0;
      pin_cb    <= '0;
      pin_cr    <= '0;
    end else begin
      pin_valid <= pix_in_valid;
      pin_sof   <= pix_in_sof;
      pin_eol   <= pix_in_eol;
      pin_eof   <= pix_in_eof;
      pin_luma  <= pix_in_y;
      pin_cb    <= pix_in_cb;
      pin_cr    <= pix_in_cr;
    end
  end

  assign frame_start = pin_valid & pin_sof;

  // ----------------------------------------------------------------------
  // Coordinates
  // ----------------------------------------------------------------------

  // The counters hold the position of the next pixel and saturate at
  // 4095, which lies outside every box.
  logic [11:0] column_next;
  logic [11:0] row_next;
  logic [11:0] column;
  logic [11:0] row;

  assign column = frame_start ? 12'd0 : column_next;
  assign row    = frame_start ? 12'd0 : row_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_next <= '0;
      row_next    <= '0;
    end else if (pin_valid) begin
      if (pin_eol) begin
        column_next <= '0;
        row_next    <= (row == COORD_LAST) ? row : row + 12'd1;
      end else begin
        column_next <= (column == COORD_LAST) ? column : column + 12'd1;
        row_next    <= row;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Pixel stage
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      pixel_sof   <= 1'b0;
      pixel_eol   <= 1'b0;
      pixel_eof   <= 1'b0;
      pixel_luma  <= '0;
      pixel_cb    <= '0;
      pixel_cr    <= '0;
      pixel_x     <= '0;
      pixel_y     <= '0;
    end else begin
      pixel_valid <= pin_valid;
      pixel_sof   <= pin_sof;
      pixel_eol   <= pin_eol;
      pixel_eof   <= pin_eof;
      pixel_luma  <= pin_luma;
      pixel_cb    <= pin_cb;
      pixel_cr    <= pin_cr;
      pixel_x     <= column;
      pixel_y     <= row;
    end
  end

endmodule
