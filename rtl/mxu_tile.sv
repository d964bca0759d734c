// Hardened tile holding a 4x4 block of processing elements and its drain.
module mxu_tile (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        op_valid,
  input  logic        op_first,
  input  logic        op_last,
  input  logic [31:0] op_x,
  input  logic [31:0] op_y,

  input  logic        drain_valid,
  input  logic [1:0]  drain_index,
  input  logic        drain_column,
  input  logic        drain_stochastic,
  output logic [31:0] drain_data,

  input  logic [31:0] seed_data,
  input  logic        seed_load
);

  logic        rst_n_q;

  logic        op_valid_q;
  logic        op_first_q;
  logic        op_last_q;
  logic [31:0] op_x_q;
  logic [31:0] op_y_q;

  logic        drain_valid_q;
  logic [1:0]  drain_index_q;
  logic        drain_column_q;
  logic        drain_stochastic_q;

  logic [31:0] seed_data_q;
  logic        seed_load_q;

  logic [38:0] shadow_sum [4][4];
  logic [4:0]  shadow_exponent [4][4];
  logic        shadow_nan [4][4];

  logic [31:0] random;

  logic [38:0] pick_sum [4];
  logic [4:0]  pick_exponent [4];
  logic        pick_nan [4];

  logic        read_valid;
  logic        stage_valid;
  logic [7:0]  lane_code [4];

  // ==========================================================================
  // SCAN
  // ==========================================================================

  // The chains are stitched after placement, so scan_in has no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] scan_in_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in_unused = scan_in;
  assign scan_out = 4'd0;

  // ==========================================================================
  // INPUT REGISTERS (E4)
  // ==========================================================================

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      op_valid_q <= 1'b0;
      drain_valid_q <= 1'b0;
      seed_load_q <= 1'b0;
    end else begin
      op_valid_q <= op_valid;
      drain_valid_q <= drain_valid;
      seed_load_q <= seed_load;
    end
  end

  always_ff @(posedge clk) begin
    op_first_q <= op_first;
    op_last_q <= op_last;
    op_x_q <= op_x;
    op_y_q <= op_y;
    drain_index_q <= drain_index;
    drain_column_q <= drain_column;
    drain_stochastic_q <= drain_stochastic;
    seed_data_q <= seed_data;
  end

  // ==========================================================================
  // PROCESSING ELEMENTS
  // ==========================================================================

  for (genvar row = 0; row < 4; row++) begin : g_row
    for (genvar column = 0; column < 4; column++) begin : g_column
      mxu_pe u_pe (
        .clk             (clk),
        .rst_n           (rst_n_q),
        .scan_en         (scan_en),
        .in_valid        (op_valid_q),
        .in_first        (op_first_q),
        .in_last         (op_last_q),
        .in_x            (op_x_q[8*row +: 8]),
        .in_y            (op_y_q[8*column +: 8]),
        .shadow_sum      (shadow_sum[row][column]),
        .shadow_exponent (shadow_exponent[row][column]),
        .shadow_nan      (shadow_nan[row][column])
      );
    end
  end

  // ==========================================================================
  // STOCHASTIC ROUNDING SOURCE
  // ==========================================================================

  // The LFSR steps in the cycle the drain request is read, and the beat uses
  // the value held before that step.
  mxu_lfsr u_lfsr (
    .clk   (clk),
    .rst_n (rst_n_q),
    .step  (drain_valid_q),
    .load  (seed_load_q),
    .seed  (seed_data_q),
    .state (random)
  );

  // ==========================================================================
  // DRAIN
  // ==========================================================================

  // Lane pipeline valids
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      read_valid <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      read_valid <= drain_valid_q;
      stage_valid <= read_valid;
    end
  end

  // Shadow read and lanes
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always_comb begin
      if (drain_column_q) begin
        pick_sum[lane] = shadow_sum[lane][drain_index_q];
        pick_exponent[lane] = shadow_exponent[lane][drain_index_q];
        pick_nan[lane] = shadow_nan[lane][drain_index_q];
      end else begin
        pick_sum[lane] = shadow_sum[drain_index_q][lane];
        pick_exponent[lane] = shadow_exponent[drain_index_q][lane];
        pick_nan[lane] = shadow_nan[drain_index_q][lane];
      end
    end

    mxu_drain_lane u_lane (
      .clk        (clk),
      .sum        (pick_sum[lane]),
      .exponent   (pick_exponent[lane]),
      .nan        (pick_nan[lane]),
      .stochastic (drain_stochastic_q),
      .random     (random[8*lane +: 8]),
      .code       (lane_code[lane])
    );
  end

  // Output register
  always_ff @(posedge clk) begin
    if (stage_valid) begin
      drain_data <= {lane_code[3], lane_code[2], lane_code[1], lane_code[0]};
    end else begin
      drain_data <= 32'd0;
    end
  end

endmodule
