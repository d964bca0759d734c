// Processing element with exact product, align-add accumulator and shadow copy.
module mxu_pe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [7:0]  in_x,
  input  logic [7:0]  in_y,

  output logic [38:0] shadow_sum,
  output logic [4:0]  shadow_exponent,
  output logic        shadow_nan
);

  logic              operand_valid;
  logic              operand_first;
  logic              operand_last;
  logic [7:0]        operand_x;
  logic [7:0]        operand_y;

  logic [6:0]        magnitude_x;
  logic [6:0]        magnitude_y;
  logic              product_nan;
  logic              product_zero;
  logic              product_negative;
  logic [5:0]        product_mantissa;
  logic [4:0]        product_exponent;
  logic              product_active;
  logic [4:0]        base_exponent;
  logic              product_leads;
  logic [4:0]        rise;
  logic [4:0]        fall;

  logic [4:0]        track_exponent;  // accumulator exponent after the update held in E6
  logic signed [6:0] addend;
  logic [4:0]        sum_shift;       // in base-4 digits
  logic [4:0]        addend_shift;    // in base-4 digits
  logic              sum_keep;
  logic              nan_set;
  logic              stage_last;

  logic signed [39:0] kept_sum;
  logic signed [39:0] aligned_sum;
  logic signed [39:0] placed_addend;

  logic signed [39:0] acc_sum;
  logic [4:0]         acc_exponent;
  logic               acc_nan;
  logic               acc_last;

  logic               shadow_clk;

  // ==========================================================================
  // OPERAND REGISTERS (E5)
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
    end else begin
      operand_valid <= in_valid;
      operand_first <= in_valid && in_first;
      operand_last <= in_valid && in_last;
    end
  end

  always_ff @(posedge clk) begin
    operand_x <= in_x;
    operand_y <= in_y;
  end

  // ==========================================================================
  // PRODUCT (E6)
  // ==========================================================================

  // Operand decode
  assign magnitude_x = operand_x[7] ? ~operand_x[6:0] : operand_x[6:0];
  assign magnitude_y = operand_y[7] ? ~operand_y[6:0] : operand_y[6:0];

  assign product_nan = (magnitude_x == 7'h7F) || (magnitude_y == 7'h7F);
  assign product_zero = (magnitude_x[2:0] == 3'd0) || (magnitude_y[2:0] == 3'd0);
  assign product_negative = operand_x[7] ^ operand_y[7];
  assign product_mantissa = magnitude_x[2:0] * magnitude_y[2:0];
  assign product_exponent = magnitude_x[6:3] + magnitude_y[6:3];

  assign product_active = operand_valid && !product_zero && !product_nan;

  // Exponent lookahead
  // The accumulator exponent does not depend on the sum, so it is tracked one
  // stage early and E7 receives both alignment shifts ready in registers. The
  // loop through the sum register is left with one AND, a shift and an add.
  assign base_exponent = operand_first ? 5'd0 : track_exponent;
  assign product_leads = product_exponent >= base_exponent;
  assign rise = product_exponent - base_exponent;
  assign fall = base_exponent - product_exponent;

  always_ff @(posedge clk) begin
    if (product_active && product_leads) begin
      track_exponent <= product_exponent;
    end else if (operand_first) begin
      track_exponent <= 5'd0;
    end
  end

  // Signed product and shifts
  always_ff @(posedge clk) begin
    if (!product_active) begin
      addend <= 7'sd0;
    end else if (product_negative) begin
      addend <= -$signed({1'b0, product_mantissa});
    end else begin
      addend <= $signed({1'b0, product_mantissa});
    end

    sum_shift <= (product_active && product_leads) ? rise : 5'd0;
    addend_shift <= product_leads ? 5'd0 : fall;
    sum_keep <= !operand_first;
    nan_set <= operand_valid && product_nan;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_last <= 1'b0;
    end else begin
      stage_last <= operand_last;
    end
  end

  // ==========================================================================
  // ACCUMULATOR (E7)
  // ==========================================================================

  // Align and add
  assign kept_sum = sum_keep ? acc_sum : 40'sd0;
  assign aligned_sum = kept_sum >>> {sum_shift, 1'b0};
  assign placed_addend = $signed({{9{addend[6]}}, addend, 24'd0}) >>> {addend_shift, 1'b0};

  always_ff @(posedge clk) begin
    acc_sum <= aligned_sum + placed_addend;
    acc_exponent <= track_exponent;
    acc_nan <= (acc_nan && sum_keep) || nan_set;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_last <= 1'b0;
    end else begin
      acc_last <= stage_last;
    end
  end

  // ==========================================================================
  // SHADOW (E8)
  // ==========================================================================

  mxu_clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    (acc_last),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  // Bit 39 of the sum always equals bit 38 because |S| < 2^38 for K <= 256,
  // so the shadow drops it.
  always_ff @(posedge shadow_clk) begin
    shadow_sum <= acc_sum[38:0];
    shadow_exponent <= acc_exponent;
    shadow_nan <= acc_nan;
  end

endmodule
