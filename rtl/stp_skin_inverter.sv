// ----------------------------------------------------------------------
// stp_skin_inverter.sv    Sequential mean and inverse covariance unit
// ----------------------------------------------------------------------

module stp_skin_inverter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic        cancel,
  input  logic [23:0] pixel_count,
  input  logic [33:0] sum_cb,
  input  logic [33:0] sum_cr,
  input  logic [43:0] sum_cb2,
  input  logic [43:0] sum_cr2,
  input  logic [43:0] sum_cbcr,
  input  logic [31:0] det_floor,

  output logic        result_ready,
  output logic [9:0]  mean_cb,
  output logic [9:0]  mean_cr,
  output logic [15:0] inv_bb,
  output logic [15:0] inv_br,
  output logic [15:0] inv_rr
);

  typedef enum logic [4:0] {
    IDLE,
    MEAN_CB,
    MEAN_CR,
    DEV_CB,
    MOM_BB_A,
    MOM_BB_B,
    VAR_BB,
    MOM_BR_A,
    MOM_BR_B,
    VAR_BR,
    DEV_CR,
    MOM_RR_A,
    MOM_RR_B,
    VAR_RR,
    DET_A,
    DET_B,
    FLOOR,
    INV_BB,
    INV_RR,
    INV_BR,
    SIGN
  } phase_t;

  phase_t     phase;
  logic [4:0] step;

  // Datapath registers
  logic [47:0] acc;
  logic [47:0] operand;
  logic [23:0] bits;
  logic [24:0] deviation;
  logic [21:0] var_bb;
  logic [21:0] var_rr;
  logic [21:0] var_br;
  logic        br_negative;

  // ----------------------------------------------------------------------
  // Phase sequence
  // ----------------------------------------------------------------------

  logic [4:0] last_step;
  logic       phase_done;
  logic       fail;

  always_comb begin
    case (phase)
      MEAN_CB, MEAN_CR:                 last_step = 5'd10;
      DEV_CB, DEV_CR:                   last_step = 5'd10;
      MOM_BB_A, MOM_BB_B, MOM_BR_A:     last_step = 5'd10;
      MOM_BR_B, MOM_RR_A, MOM_RR_B:     last_step = 5'd10;
      VAR_BB, VAR_BR, VAR_RR:           last_step = 5'd22;
      DET_A, DET_B:                     last_step = 5'd22;
      INV_BB, INV_RR:                   last_step = 5'd17;
      INV_BR:                           last_step = 5'd16;
      default:                          last_step = 5'd0;
    endcase
  end

  assign phase_done = (step == last_step);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase        <= IDLE;
      step         <= '0;
      result_ready <= 1'b0;
    end else if (cancel) begin
      phase        <= IDLE;
      step         <= '0;
      result_ready <= 1'b0;
    end else if (start) begin
      if (pixel_count == '0)
        phase <= IDLE;
      else
        phase <= MEAN_CB;
      step         <= '0;
      result_ready <= 1'b0;
    end else if (phase != IDLE) begin
      if (fail) begin
        phase <= IDLE;
        step  <= '0;
      end else if (phase_done) begin
        if (phase == SIGN)
          phase <= IDLE;
        else
          phase <= phase_t'(phase + 5'd1);
        step <= '0;
      end else begin
        step <= step + 5'd1;
      end
      if (phase == SIGN)
        result_ready <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------
  // Shared adder
  // ----------------------------------------------------------------------

  logic [47:0] adder_a;
  logic [47:0] adder_b;
  logic        adder_subtract;
  logic [47:0] adder_sum;

  assign adder_sum = adder_a + (adder_b ^ {48{adder_subtract}}) + 48'(adder_subtract);

  // ----------------------------------------------------------------------
  // Datapath control
  // ----------------------------------------------------------------------

  logic [47:0] acc_next;
  logic [47:0] operand_next;
  logic [23:0] bits_next;
  logic [24:0] deviation_next;
  logic [21:0] var_bb_next;
  logic [21:0] var_rr_next;
  logic [21:0] var_br_next;
  logic        br_negative_next;
  logic [9:0]  mean_cb_next;
  logic [9:0]  mean_cr_next;
  logic [15:0] inv_bb_next;
  logic [15:0] inv_br_next;
  logic [15:0] inv_rr_next;

  logic        is_divide;
  logic        is_multiply;
  logic        multiply_subtract;
  logic [33:0] mean_sum;
  logic [43:0] moment_sum;
  logic [33:0] moment_operand;
  logic [9:0]  moment_mean;

  always_comb begin
    case (phase)
      MEAN_CB, MEAN_CR, VAR_BB, VAR_BR, VAR_RR: is_divide = (step != 5'd0);
      INV_BB, INV_RR, INV_BR:                   is_divide = (step > 5'd1);
      default:                                  is_divide = 1'b0;
    endcase
  end

  always_comb begin
    case (phase)
      DEV_CB, DEV_CR, MOM_BB_A, MOM_BB_B, MOM_BR_A, MOM_BR_B,
      MOM_RR_A, MOM_RR_B, DET_A, DET_B: is_multiply = (step != 5'd0);
      default:                          is_multiply = 1'b0;
    endcase
  end

  assign multiply_subtract = (phase != DET_A);
  assign mean_sum          = (phase == MEAN_CB) ? sum_cb : sum_cr;

  always_comb begin
    case (phase)
      MOM_BB_A: moment_sum = sum_cb2;
      MOM_BR_A: moment_sum = sum_cbcr;
      default:  moment_sum = sum_cr2;
    endcase
  end

  assign moment_operand = (phase == MOM_BB_A) ? sum_cb : sum_cr;
  assign moment_mean    = (phase == MOM_BB_A || phase == MOM_BB_B || phase == MOM_BR_A) ? mean_cb : mean_cr;

  always_comb begin
    adder_a          = acc;
    adder_b          = operand;
    adder_subtract   = 1'b1;
    acc_next         = acc;
    operand_next     = operand;
    bits_next        = bits;
    deviation_next   = deviation;
    var_bb_next      = var_bb;
    var_rr_next      = var_rr;
    var_br_next      = var_br;
    br_negative_next = br_negative;
    mean_cb_next     = mean_cb;
    mean_cr_next     = mean_cr;
    inv_bb_next      = inv_bb;
    inv_br_next      = inv_br;
    inv_rr_next      = inv_rr;
    fail             = 1'b0;

    if (is_divide) begin
      // Restoring step: shift in the next dividend bit, subtract if it fits
      adder_a   = {acc[46:0], bits[23]};
      acc_next  = adder_sum[47] ? adder_a : adder_sum;
      bits_next = {bits[22:0], ~adder_sum[47]};
    end else if (is_multiply) begin
      // Multiplier bits from the least significant end
      adder_subtract = multiply_subtract;
      if (bits[0])
        acc_next = adder_sum;
      operand_next = operand << 1;
      bits_next    = bits >> 1;
    end else begin
      case (phase)

        // Dividend 2 * sum + N over 2 * N, split after its low 10 bits
        MEAN_CB, MEAN_CR: begin
          adder_a        = {13'd0, mean_sum, 1'b0};
          adder_b        = {24'd0, pixel_count};
          adder_subtract = 1'b0;
          acc_next       = adder_sum >> 10;
          bits_next      = {adder_sum[9:0], 14'd0};
          operand_next   = {23'd0, pixel_count, 1'b0};
          if (phase == MEAN_CR)
            mean_cb_next = bits[9:0];
        end

        DEV_CB, DEV_CR: begin
          operand_next = {24'd0, pixel_count};
          if (phase == DEV_CB) begin
            mean_cr_next = bits[9:0];
            bits_next    = {14'd0, mean_cb};
            acc_next     = {14'd0, sum_cb};
          end else begin
            var_br_next  = bits[21:0];
            bits_next    = {14'd0, mean_cr};
            acc_next     = {14'd0, sum_cr};
          end
        end

        MOM_BB_A, MOM_BR_A, MOM_RR_A: begin
          acc_next     = {4'd0, moment_sum};
          operand_next = {14'd0, moment_operand};
          bits_next    = {14'd0, moment_mean};
          if (phase == MOM_BR_A)
            var_bb_next = bits[21:0];
          else
            deviation_next = acc[24:0];
        end

        MOM_BB_B, MOM_BR_B, MOM_RR_B: begin
          operand_next = {{23{deviation[24]}}, deviation};
          bits_next    = {14'd0, moment_mean};
        end

        // Dividend 16 * |moment| over N, split after its low 22 bits
        VAR_BB, VAR_BR, VAR_RR: begin
          adder_a        = '0;
          adder_b        = acc;
          adder_subtract = acc[47];
          acc_next       = adder_sum >> 18;
          bits_next      = {adder_sum[17:0], 6'd0};
          operand_next   = {24'd0, pixel_count};
          if (phase == VAR_BR)
            br_negative_next = acc[47];
        end

        DET_A: begin
          var_rr_next  = bits[21:0];
          acc_next     = '0;
          operand_next = {26'd0, var_bb};
        end

        DET_B: begin
          operand_next = {26'd0, var_br};
          bits_next    = {2'd0, var_br};
        end

        // Determinant against the floor, then kept as the divisor
        FLOOR: begin
          adder_b      = {8'd0, det_floor, 8'd0};
          operand_next = acc;
          fail         = acc[47] || (acc == '0) || adder_sum[47];
        end

        // Dividend 2^24 * variance, range check in step 1
        INV_BB, INV_RR, INV_BR: begin
          if (step == 5'd0) begin
            bits_next = '0;
            case (phase)
              INV_BB:  acc_next = {18'd0, var_rr, 8'd0};
              INV_RR:  acc_next = {18'd0, var_bb, 8'd0};
              default: acc_next = {17'd0, var_br, 9'd0};
            endcase
            if (phase == INV_RR)
              inv_bb_next = bits[15:0];
            if (phase == INV_BR)
              inv_rr_next = bits[15:0];
          end else begin
            fail = ~adder_sum[47];
          end
        end

        // The off-diagonal entry has the opposite sign of the covariance
        SIGN: begin
          adder_a        = '0;
          adder_b        = {33'd0, bits[14:0]};
          adder_subtract = ~br_negative;
          inv_br_next    = adder_sum[15:0];
        end

        default: begin
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------
  // Datapath registers
  // ----------------------------------------------------------------------

  // Every register is written before it is read in a run, and the results
  // are used only with result_ready, so the datapath has no reset.
  logic datapath_clk;

  stp_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (phase != IDLE),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  always_ff @(posedge datapath_clk) begin
    acc         <= acc_next;
    operand     <= operand_next;
    bits        <= bits_next;
    deviation   <= deviation_next;
    var_bb      <= var_bb_next;
    var_rr      <= var_rr_next;
    var_br      <= var_br_next;
    br_negative <= br_negative_next;
    mean_cb     <= mean_cb_next;
    mean_cr     <= mean_cr_next;
    inv_bb      <= inv_bb_next;
    inv_br      <= inv_br_next;
    inv_rr      <= inv_rr_next;
  end

endmodule
