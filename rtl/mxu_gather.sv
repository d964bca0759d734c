// Drain selection by row or column order, result FIFO and result port.
module mxu_gather (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              drain_valid,
  input  logic [3:0]        drain_beat,
  input  logic              drain_column,
  input  logic [15:0][31:0] tile_data,        // tile 4 * row + column

  output logic              res_valid,
  input  logic              res_ready,
  output logic              res_last,
  output logic [127:0]      res_data,

  output logic              credit_return
);

  // Tile results appear five cycles after the request leaves the sequencer.
  localparam int DELAY      = 5;
  localparam int STORE_ROWS = 15;  // plus the port register, 16 rows

  logic [DELAY-1:0]             delay_valid;
  logic [DELAY-1:0]             delay_last;
  logic [DELAY-1:0]             delay_column;

  logic [3:0][31:0]             row_order;
  logic [3:0][31:0]             column_order;

  logic                         gather_valid;
  logic                         gather_last;
  logic [127:0]                 gather_data;

  logic [STORE_ROWS-1:0][127:0] store_data;
  logic [STORE_ROWS-1:0]        store_last;
  logic [3:0]                   store_count;
  logic [3:0]                   store_read_pointer;
  logic [3:0]                   store_write_pointer;
  logic                         store_push;
  logic                         store_pop;
  logic [STORE_ROWS-1:0]        row_load;
  logic                         port_load;
  logic                         port_clk;
  logic                         take;

  // ALIGN WITH TILE OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY-2:0], drain_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_last   <= {delay_last[DELAY-2:0], drain_beat == 4'd15};
    delay_column <= {delay_column[DELAY-2:0], drain_column};
  end

  // SELECT
  // Tiles without a result drive zero, so an OR of four picks the one that has it.
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      row_order[g]    = tile_data[g] | tile_data[4 + g] | tile_data[8 + g] | tile_data[12 + g];
      column_order[g] = tile_data[4 * g] | tile_data[4 * g + 1] | tile_data[4 * g + 2] | tile_data[4 * g + 3];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= delay_valid[DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    gather_last <= delay_last[DELAY-1];
    gather_data <= delay_column[DELAY-1] ? column_order : row_order;
  end

  // RESULT FIFO
  // The port register is the head row. It loads straight from the gather
  // register when the store is empty.
  assign take       = res_valid & res_ready;
  assign port_load  = ~res_valid | take;
  assign store_pop  = port_load & (store_count != 4'd0);
  assign store_push = gather_valid & ~(port_load & (store_count == 4'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_count         <= 4'd0;
      store_read_pointer  <= 4'd0;
      store_write_pointer <= 4'd0;
    end else begin
      store_count <= store_count + {3'd0, store_push} - {3'd0, store_pop};
      if (store_pop) begin
        store_read_pointer <= (store_read_pointer == 4'(STORE_ROWS - 1)) ? 4'd0 : store_read_pointer + 4'd1;
      end
      if (store_push) begin
        store_write_pointer <= (store_write_pointer == 4'(STORE_ROWS - 1)) ? 4'd0 : store_write_pointer + 4'd1;
      end
    end
  end

  assign row_load = store_push ? STORE_ROWS'(1) << store_write_pointer : '0;

  for (genvar i = 0; i < STORE_ROWS; i++) begin : g_row
    logic         row_clk;
    logic [127:0] data;
    logic         last;

    mxu_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (row_load[i]),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      data <= gather_data;
      last <= gather_last;
    end

    assign store_data[i] = data;
    assign store_last[i] = last;
  end

  // RESULT PORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid     <= 1'b0;
      res_last      <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      credit_return <= take;
      if (port_load) begin
        res_valid <= store_pop | gather_valid;
        res_last  <= store_pop ? store_last[store_read_pointer] : gather_valid & gather_last;
      end
    end
  end

  mxu_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (store_pop | (port_load & gather_valid)),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    res_data <= store_pop ? store_data[store_read_pointer] : gather_data;
  end

endmodule
