// Drain lane that rounds one shadow accumulator to an 8-bit code.
module mxu_drain_lane (
  input  logic        clk,

  input  logic [38:0] sum,
  input  logic [4:0]  exponent,
  input  logic        nan,
  input  logic        stochastic,
  input  logic [7:0]  random,

  output logic [7:0]  code
);

  logic [37:0] lower_first;
  logic [37:0] lower_set;
  logic [37:0] magnitude;

  logic        read_negative;
  logic [37:0] read_magnitude;
  logic [4:0]  read_exponent;
  logic        read_nan;
  logic        read_stochastic;
  logic [7:0]  read_random;

  logic [18:0] digit_nonzero;
  logic [4:0]  leading_digit;
  logic [4:0]  trailing_digit;
  logic [5:0]  leading_place;
  logic        positive_exponent;

  logic        stage_negative;
  logic [37:0] stage_magnitude;
  logic [4:0]  stage_shift;
  logic [4:0]  stage_exponent;
  logic [4:0]  stage_trailing;
  logic        stage_zero;
  logic        stage_nan;
  logic        stage_stochastic;
  logic [7:0]  stage_random;

  logic [10:0] window;
  logic [2:0]  truncated;
  logic [7:0]  fraction;
  logic        sticky;
  logic        nearest_up;
  logic        stochastic_up;
  logic        round_up;
  logic        keep_saturate;
  logic [6:0]  keep_magnitude;
  logic        carry;
  logic [4:0]  up_exponent;
  logic [2:0]  up_mantissa;
  logic        up_saturate;
  logic [6:0]  up_magnitude;
  logic [6:0]  packed_magnitude;

  // ==========================================================================
  // STAGE 1: MAGNITUDE
  // ==========================================================================

  // The negation shares the read cycle with the shadow select, so it is built
  // as a log-depth prefix OR instead of a carry chain. A bit of -x is inverted
  // where any lower bit of x is set.
  assign lower_first = {sum[36:0], 1'b0};

  always_comb begin
    lower_set = lower_first;
    for (int level = 0; level < 6; level++) begin
      lower_set = lower_set | (lower_set << (1 << level));
    end
  end

  assign magnitude = sum[37:0] ^ ({38{sum[38]}} & lower_set);

  always_ff @(posedge clk) begin
    read_negative <= sum[38];
    read_magnitude <= magnitude;
    read_exponent <= exponent;
    read_nan <= nan;
    read_stochastic <= stochastic;
    read_random <= random;
  end

  // ==========================================================================
  // STAGE 2: LEADING DIGIT AND EXPONENT
  // ==========================================================================

  // Leading and trailing nonzero digits
  always_comb begin
    for (int j = 0; j < 19; j++) begin
      digit_nonzero[j] = read_magnitude[2*j] || read_magnitude[2*j+1];
    end
  end

  always_comb begin
    leading_digit = 5'd0;
    for (int j = 0; j < 19; j++) begin
      if (digit_nonzero[j]) begin
        leading_digit = 5'(j);
      end
    end
  end

  always_comb begin
    trailing_digit = 5'd0;
    for (int j = 18; j >= 0; j--) begin
      if (digit_nonzero[j]) begin
        trailing_digit = 5'(j);
      end
    end
  end

  // Result exponent
  // Result exponent E keeps the mantissa from bit 2E - 2Lb + 41 of the
  // magnitude up, where Lb is the accumulator exponent. The smallest E that
  // fits three bits is E0 = shift - (21 - Lb) with shift = max(leading digit,
  // 21 - Lb), and the kept mantissa then starts at bit 2 * shift - 1.
  assign leading_place = {1'b0, leading_digit} + {1'b0, read_exponent};
  assign positive_exponent = leading_place > 6'd21;

  always_ff @(posedge clk) begin
    stage_negative <= read_negative;
    stage_magnitude <= read_magnitude;
    stage_trailing <= trailing_digit;
    stage_zero <= !(|digit_nonzero);
    stage_nan <= read_nan;
    stage_stochastic <= read_stochastic;
    stage_random <= read_random;

    if (positive_exponent) begin
      stage_shift <= leading_digit;
      stage_exponent <= 5'(leading_place - 6'd21);
    end else begin
      stage_shift <= 5'd21 - read_exponent;
      stage_exponent <= 5'd0;
    end
  end

  // ==========================================================================
  // STAGE 3: ROUND AND PACK
  // ==========================================================================

  // Mantissa and fraction
  assign window = 11'({stage_magnitude, 9'd0} >> {stage_shift, 1'b0});
  assign truncated = window[10:8];
  assign fraction = window[7:0];

  // Rounding decision
  assign sticky = ({1'b0, stage_trailing} + 6'd1) < {1'b0, stage_shift};
  assign nearest_up = fraction[7] && (sticky || truncated[0]);
  assign stochastic_up = ({1'b0, fraction} + {1'b0, stage_random}) >= 9'd256;
  assign round_up = stage_stochastic ? stochastic_up : nearest_up;

  // Both rounded results
  // They depend on the kept mantissa alone and form while the rounding
  // decision settles. Magnitude 0x7F is NaN, so a result that reaches it
  // saturates to 0x7E as well.
  assign keep_saturate = (stage_exponent > 5'd15) || (stage_exponent == 5'd15 && truncated == 3'd7);
  assign keep_magnitude = keep_saturate ? 7'h7E : {stage_exponent[3:0], truncated};

  assign carry = truncated == 3'd7;
  assign up_exponent = stage_exponent + {4'd0, carry};
  assign up_mantissa = carry ? 3'd2 : truncated + 3'd1;
  assign up_saturate = (up_exponent > 5'd15) || (up_exponent == 5'd15 && up_mantissa == 3'd7);
  assign up_magnitude = up_saturate ? 7'h7E : {up_exponent[3:0], up_mantissa};

  assign packed_magnitude = round_up ? up_magnitude : keep_magnitude;

  // Code
  always_comb begin
    if (stage_nan) begin
      code = 8'h7F;
    end else if (stage_zero) begin
      code = 8'h00;
    end else if (stage_negative) begin
      code = {1'b1, ~packed_magnitude};
    end else begin
      code = {1'b0, packed_magnitude};
    end
  end

endmodule
