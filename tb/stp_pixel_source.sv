// ----------------------------------------------------------------------
// stp_pixel_source.sv    YCbCr frame source for the pixel port
// ----------------------------------------------------------------------

module stp_pixel_source (
  input  logic       clk_core,
  output logic       pix_in_valid,
  output logic       pix_in_sof,
  output logic       pix_in_eol,
  output logic       pix_in_eof,
  output logic [9:0] pix_in_y,
  output logic [9:0] pix_in_cb,
  output logic [9:0] pix_in_cr
);

  // ----------------------------------------------------------------------
  // Bench controls
  // ----------------------------------------------------------------------

  localparam int PATTERN_RANDOM   = 0;
  localparam int PATTERN_SKIN     = 1;
  localparam int PATTERN_FLAT_CR  = 2;
  localparam int PATTERN_ALIGNED  = 3;
  localparam int PATTERN_DARK     = 4;
  localparam int PATTERN_SPLIT    = 5;

  bit          enable        = 1'b0;
  bit          abort_frame   = 1'b0;
  int unsigned width         = 24;
  int unsigned height        = 8;
  int unsigned line_blank    = 2;
  int unsigned frame_blank   = 120;
  int unsigned gap_permille  = 50;
  int          pattern       = PATTERN_RANDOM;
  int unsigned frames        = 0;
  bit          in_frame      = 1'b0;

  // Pixels of the skin patterns scatter around this chroma
  int unsigned skin_cb       = 420;
  int unsigned skin_cr       = 600;
  int unsigned skin_spread   = 40;

  function automatic logic [29:0] pixel_value(input int unsigned x, input int unsigned y);
    logic [9:0] luma;
    logic [9:0] cb;
    logic [9:0] cr;
    int         offset;

    luma = 10'($urandom_range(1023, 0));
    cb   = 10'($urandom_range(1023, 0));
    cr   = 10'($urandom_range(1023, 0));
    case (pattern)
      PATTERN_SKIN: begin
        luma = 10'($urandom_range(900, 100));
        cb   = 10'(skin_cb - skin_spread + $urandom_range(2 * skin_spread, 0));
        cr   = 10'(skin_cr - skin_spread + $urandom_range(2 * skin_spread, 0));
      end
      PATTERN_FLAT_CR: begin
        luma = 10'($urandom_range(900, 100));
        cb   = 10'(skin_cb - skin_spread + $urandom_range(2 * skin_spread, 0));
        cr   = 10'(skin_cr);
      end
      PATTERN_ALIGNED: begin
        // Cr follows Cb within one code, so the covariance is nearly singular
        luma   = 10'($urandom_range(900, 100));
        offset = $urandom_range(2 * skin_spread, 0);
        cb     = 10'(skin_cb - skin_spread + offset);
        cr     = 10'(skin_cr - skin_spread + offset + $urandom_range(1, 0));
      end
      PATTERN_DARK: begin
        luma = 10'($urandom_range(63, 0));
      end
      PATTERN_SPLIT: begin
        // The right half of the frame has another chroma than the left
        luma   = 10'($urandom_range(900, 100));
        offset = (x < width / 2) ? 0 : 150;
        cb     = 10'(skin_cb + offset - skin_spread + $urandom_range(2 * skin_spread, 0));
        cr     = 10'(skin_cr - offset - skin_spread + $urandom_range(2 * skin_spread, 0));
      end
      default: ;
    endcase
    return {luma, cb, cr};
  endfunction

  // ----------------------------------------------------------------------
  // Frame loop
  // ----------------------------------------------------------------------

  // Inputs change on the falling edge, half a cycle away from the edge at
  // which the block samples them.

  task automatic idle_cycles(input int unsigned count);
    repeat (count) begin
      if (abort_frame)
        break;
      pix_in_valid <= 1'b0;
      pix_in_sof   <= 1'($urandom_range(1, 0));
      pix_in_eol   <= 1'($urandom_range(1, 0));
      pix_in_eof   <= 1'($urandom_range(1, 0));
      pix_in_y     <= 10'($urandom_range(1023, 0));
      pix_in_cb    <= 10'($urandom_range(1023, 0));
      pix_in_cr    <= 10'($urandom_range(1023, 0));
      @(negedge clk_core);
    end
  endtask

  task automatic send_frame();
    logic [29:0] value;

    in_frame = 1'b1;
    for (int unsigned y = 0; y < height; y++) begin
      for (int unsigned x = 0; x < width; x++) begin
        while ($urandom_range(999, 0) < gap_permille && !abort_frame)
          idle_cycles(1);
        if (abort_frame)
          break;
        value = pixel_value(x, y);
        pix_in_valid <= 1'b1;
        pix_in_sof   <= (x == 0 && y == 0);
        pix_in_eol   <= (x == width - 1);
        pix_in_eof   <= (x == width - 1 && y == height - 1);
        pix_in_y     <= value[29:20];
        pix_in_cb    <= value[19:10];
        pix_in_cr    <= value[9:0];
        @(negedge clk_core);
      end
      if (abort_frame)
        break;
      idle_cycles(line_blank);
    end
    in_frame = 1'b0;
    frames++;
  endtask

  initial begin
    pix_in_valid = 1'b0;
    pix_in_sof   = 1'b0;
    pix_in_eol   = 1'b0;
    pix_in_eof   = 1'b0;
    pix_in_y     = '0;
    pix_in_cb    = '0;
    pix_in_cr    = '0;
    // An aborted frame is followed at once by the next one, so that the
    // bench can place a frame start on a chosen edge
    @(negedge clk_core);
    forever begin
      if (enable) begin
        abort_frame = 1'b0;
        send_frame();
        if (!abort_frame)
          idle_cycles(frame_blank);
      end else begin
        abort_frame = 1'b0;
        idle_cycles(1);
      end
    end
  end

endmodule
