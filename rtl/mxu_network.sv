// Operand capture, swap and per-tile fan-out registers for updates and drain requests.
module mxu_network (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              update_valid,
  input  logic              update_first,
  input  logic              update_last,
  input  logic              update_zero,
  input  logic              update_bank,
  input  logic              update_swap,
  input  logic [7:0][63:0]  sram_data,        // index 4 * bank + 2 * buffer + half

  input  logic              drain_valid,
  input  logic [3:0]        drain_beat,
  input  logic              drain_column,
  input  logic              drain_stochastic,

  output logic [15:0]       op_valid,
  output logic [15:0]       op_first,
  output logic [15:0]       op_last,
  output logic [15:0][31:0] op_x,
  output logic [15:0][31:0] op_y,

  output logic [15:0]       tile_drain_valid,
  output logic [15:0][1:0]  tile_drain_index,
  output logic [15:0]       tile_drain_column,
  output logic [15:0]       tile_drain_stochastic
);

  logic         valid_e1;
  logic         first_e1;
  logic         last_e1;
  logic         zero_e1;
  logic         bank_e1;
  logic         swap_e1;

  logic         capture_clk;
  logic         valid_e2;
  logic         first_e2;
  logic         last_e2;
  logic         swap_e2;
  logic [127:0] activation_e2;
  logic [127:0] weight_e2;

  logic [127:0] x_e2;
  logic [127:0] y_e2;

  // E1 CONTROLS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e1 <= 1'b0;
    end else begin
      valid_e1 <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      first_e1 <= update_first;
      last_e1  <= update_last;
      zero_e1  <= update_zero;
      bank_e1  <= update_bank;
      swap_e1  <= update_swap;
    end
  end

  // E2 CAPTURE
  // Reads past the fill left the macros idle, so their stale outputs are
  // replaced by zero codes here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e2 <= 1'b0;
    end else begin
      valid_e2 <= valid_e1;
    end
  end

  mxu_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (valid_e1),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    first_e2 <= first_e1;
    last_e2  <= last_e1;
    swap_e2  <= swap_e1;
    if (zero_e1) begin
      activation_e2 <= '0;
      weight_e2     <= '0;
    end else if (bank_e1) begin
      activation_e2 <= {sram_data[5], sram_data[4]};
      weight_e2     <= {sram_data[7], sram_data[6]};
    end else begin
      activation_e2 <= {sram_data[1], sram_data[0]};
      weight_e2     <= {sram_data[3], sram_data[2]};
    end
  end

  // E3 SWAP AND FAN-OUT
  assign x_e2 = swap_e2 ? weight_e2 : activation_e2;
  assign y_e2 = swap_e2 ? activation_e2 : weight_e2;

  // Every tile gets its own copy of these registers, placed beside it. The
  // copies have equal inputs, so their always blocks carry keep to stop
  // synthesis from merging them back into one register.
  for (genvar t = 0; t < 16; t++) begin : g_tile
    localparam int ROW = t / 4;
    localparam int COLUMN = t % 4;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        op_valid[t] <= 1'b0;
        op_first[t] <= 1'b0;
        op_last[t]  <= 1'b0;
      end else begin
        op_valid[t] <= valid_e2;
        op_first[t] <= valid_e2 & first_e2;
        op_last[t]  <= valid_e2 & last_e2;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      op_x[t] <= x_e2[32 * ROW +: 32];
      op_y[t] <= y_e2[32 * COLUMN +: 32];
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tile_drain_valid[t] <= 1'b0;
      end else begin
        tile_drain_valid[t] <= drain_valid & (drain_beat[3:2] == (drain_column ? 2'(COLUMN) : 2'(ROW)));
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      tile_drain_index[t]      <= drain_beat[1:0];
      tile_drain_column[t]     <= drain_column;
      tile_drain_stochastic[t] <= drain_stochastic;
    end
  end

endmodule
