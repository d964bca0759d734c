// Top of the matrix-multiply slice: buffers, sequencing, network, gather, ring and 16 tiles.
module bamberg_mxu (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          ld_valid,
  output logic          ld_ready,
  input  logic          ld_last,
  input  logic [255:0]  ld_data,

  input  logic          cmd_valid,
  output logic          cmd_ready,
  input  logic [31:0]   cmd_data,

  output logic          res_valid,
  input  logic          res_ready,
  output logic          res_last,
  output logic [127:0]  res_data,

  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          ring_in_valid,
  input  logic [15:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [15:0]   ring_out_data,

  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]   scan_in,        // chain 16 is stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]   scan_out
);

  logic                 tile_rst_n;

  logic                 command_accept;
  logic                 command_bank;
  logic [1:0]           bank_full;
  logic [1:0][7:0]      fill_last;
  logic [1:0]           bank_start;
  logic [1:0]           bank_release;
  logic [1:0]           write_enable;
  logic [7:0]           write_address;
  logic [255:0]         write_data;
  logic [1:0]           read_enable;
  logic [7:0]           read_address;
  logic [7:0][63:0]     sram_data;

  logic                 update_valid;
  logic                 update_first;
  logic                 update_last;
  logic                 update_zero;
  logic                 update_bank;
  logic                 update_swap;

  logic                 drain_valid;
  logic [3:0]           drain_beat;
  logic                 drain_column;
  logic                 drain_stochastic;
  logic                 credit_return;

  logic [15:0]          op_valid;
  logic [15:0]          op_first;
  logic [15:0]          op_last;
  logic [15:0][31:0]    op_x;
  logic [15:0][31:0]    op_y;
  logic [15:0]          tile_drain_valid;
  logic [15:0][1:0]     tile_drain_index;
  logic [15:0]          tile_drain_column;
  logic [15:0]          tile_drain_stochastic;
  logic [15:0][31:0]    tile_data;

  logic [31:0]          ring_seed_data;
  logic [3:0]           ring_seed_tile;
  logic                 ring_seed_load;
  logic [31:0]          seed_data;
  logic [15:0]          seed_load;

  logic [15:0][3:0]     tile_scan_in;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0][3:0]     tile_scan_out;  // bit 3 feeds a top segment stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */

  // RESET TO TILES AND RING
  // rst_n is registered here before it crosses the block, so the tiles and the
  // ring's core side leave reset one cycle after the rest of the top. The top
  // sends them no update, drain or seed in the cycles around either edge.
  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
  end

  // LOAD PORT AND BANKS
  mxu_load u_load (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ld_valid       (ld_valid),
    .ld_ready       (ld_ready),
    .ld_last        (ld_last),
    .ld_data        (ld_data),
    .command_accept (command_accept),
    .command_bank   (command_bank),
    .bank_start     (bank_start),
    .bank_release   (bank_release),
    .bank_full      (bank_full),
    .fill_last      (fill_last),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data)
  );

  // COMMANDS AND ISSUE
  mxu_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (rst_n),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_data         (cmd_data),
    .command_accept   (command_accept),
    .command_bank     (command_bank),
    .bank_full        (bank_full),
    .fill_last        (fill_last),
    .bank_start       (bank_start),
    .bank_release     (bank_release),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .update_valid     (update_valid),
    .update_first     (update_first),
    .update_last      (update_last),
    .update_zero      (update_zero),
    .update_bank      (update_bank),
    .update_swap      (update_swap),
    .drain_valid      (drain_valid),
    .drain_beat       (drain_beat),
    .drain_column     (drain_column),
    .drain_stochastic (drain_stochastic),
    .credit_return    (credit_return)
  );

  // OPERAND BUFFERS
  mxu_sram u_sram_0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_data[63:0]),
    .read_data     (sram_data[0])
  );

  mxu_sram u_sram_1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_data[127:64]),
    .read_data     (sram_data[1])
  );

  mxu_sram u_sram_2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_data[191:128]),
    .read_data     (sram_data[2])
  );

  mxu_sram u_sram_3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_data[255:192]),
    .read_data     (sram_data[3])
  );

  mxu_sram u_sram_4 (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_enable   (read_enable[1]),
    .read_address  (read_address),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (write_data[63:0]),
    .read_data     (sram_data[4])
  );

  mxu_sram u_sram_5 (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_enable   (read_enable[1]),
    .read_address  (read_address),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (write_data[127:64]),
    .read_data     (sram_data[5])
  );

  mxu_sram u_sram_6 (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_enable   (read_enable[1]),
    .read_address  (read_address),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (write_data[191:128]),
    .read_data     (sram_data[6])
  );

  mxu_sram u_sram_7 (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_enable   (read_enable[1]),
    .read_address  (read_address),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (write_data[255:192]),
    .read_data     (sram_data[7])
  );

  // NETWORK
  mxu_network u_network (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .update_valid          (update_valid),
    .update_first          (update_first),
    .update_last           (update_last),
    .update_zero           (update_zero),
    .update_bank           (update_bank),
    .update_swap           (update_swap),
    .sram_data             (sram_data),
    .drain_valid           (drain_valid),
    .drain_beat            (drain_beat),
    .drain_column          (drain_column),
    .drain_stochastic      (drain_stochastic),
    .op_valid              (op_valid),
    .op_first              (op_first),
    .op_last               (op_last),
    .op_x                  (op_x),
    .op_y                  (op_y),
    .tile_drain_valid      (tile_drain_valid),
    .tile_drain_index      (tile_drain_index),
    .tile_drain_column     (tile_drain_column),
    .tile_drain_stochastic (tile_drain_stochastic)
  );

  // GATHER AND RESULT PORT
  mxu_gather u_gather (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .drain_valid   (drain_valid),
    .drain_beat    (drain_beat),
    .drain_column  (drain_column),
    .tile_data     (tile_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_last      (res_last),
    .res_data      (res_data),
    .credit_return (credit_return)
  );

  // RING AND SEEDS
  mxu_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .seed_data      (ring_seed_data),
    .seed_tile      (ring_seed_tile),
    .seed_load      (ring_seed_load)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_load <= '0;
    end else begin
      for (int t = 0; t < 16; t++) begin
        seed_load[t] <= ring_seed_load & (ring_seed_tile == 4'(t));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ring_seed_load) begin
      seed_data <= ring_seed_data;
    end
  end

  // SCAN
  // Each top chain runs through the four chains of its tile. The top segments
  // and chain 16 are stitched into the netlist after placement.
  for (genvar t = 0; t < 16; t++) begin : g_scan
    assign tile_scan_in[t] = {tile_scan_out[t][2:0], scan_in[t]};
  end

  assign scan_out = '0;

  // TILES
  mxu_tile u_tile_0 (
    .clk              (clk),
    .rst_n            (tile_rst_n),
    .scan_en          (scan_en),
    .scan_in          (tile_scan_in[0]),
    .scan_out         (tile_scan_out[0]),
    .op_valid         (op_valid[0]),
    .op_first         (op_first[0]),
    .op_last          (op_last[0]),
    .op_x             (op_x[0]),
    .op_y             (op_y[0]),
    .drain_valid      (tile_drain_valid[0]),
    .drain_index      (tile_drain_index[0]),
    .drain_column     (tile_drain_column[0]),
    .drain_stochastic (tile_drain_stochastic[0]),
    .drain_data       (tile_data[0]),
    .seed_data        (seed_data),
    .seed_load        (seed_load[0])
  );

  mxu_tile u_tile_1 (
    .clk              (clk),
    .rst_n            (tile_rst_n),
    .scan_en          (scan_en),
    .scan_in          (tile_scan_in[1]),
    .scan_out         (tile_scan_out[1]),
    .op_valid         (op_valid[1]),
    .op_first         (op_first[1]),
    .op_last          (op_last[1]),
    .op_x             (op_x[1]),
    .op_y             (op_y[1]),
    .drain_valid      (tile_drain_valid[1]),
    .drain_index      (tile_drain_index[1]),
    .drain_column     (tile_drain_column[1]),
    .drain_stochastic (tile_drain_stochastic[1]),
    .drain_data       (tile_data[1]),
    .seed_data        (seed_data),
    .seed_load        (seed_load[1])
  );

  mxu_tile u_tile_2 (
    .clk              (clk),
    .rst_n            (tile_rst_n),
    .scan_en          (scan_en),
    .scan_in          (tile_scan_in[2]),
    .scan_out         (tile_scan_out[2]),
    .op_valid         (op_valid[2]),
    .op_first         (op_first[2]),
    .op_last          (op_last[2]),
    .op_x             (op_x[2]),
    .op_y             (op_y[2]),
    .drain_valid      (tile_drain_valid[2]),
    .drain_index      (tile_drain_index[2]),
    .drain_column     (tile_drain_column[2]),
    .drain_stochastic (tile_drain_stochastic[2]),
    .drain_data       (tile_data[2]),
    .seed_data        (seed_data),
    .seed_load        (seed_load[2])
  );

  mxu_tile u_tile_3 (
    .clk              (clk),
    .rst_n            (tile_rst_n),
    .scan_en          (scan_en),
    .scan_in          (tile_scan_in[3]),
    .scan_out         (tile_scan_out[3]),
    .op_valid         (op_valid[3]),
    .op_first         (op_first[3]),
    .op_last          (op_last[3]),
    .op_x             (op_x[3]),
    .op_y             (op_y[3]),
    .drain_valid      (tile_drain_valid[3]),
    .drain_index      (tile_drain_index[3]),
    .drain_column     (tile_drain_column[3]),
    .drain_stochastic (tile_drain_stochastic[3]),
    .drain_data       (tile_data[3]),
    .seed_data        (seed_data),
    .seed_load        (seed_load[3])
  );

  mxu_tile u_tile_4 (
    .clk              (clk),
    .rst_n            (tile_rst_n),
    .scan_en          (scan_en),
    .scan_in          (tile_scan_in[4]),
    .scan_out         (tile_scan_out[4]),
    .op_valid         (op_valid[4]),
    .op_first         (op_first[4]),
    .op_last          (op_last[4]),
    .op_x             (op_x[4]),
    .op_y             (op_y[4]),
    .drain_valid      (tile_drain_valid[4]),
    .drain_index      (tile_drain_index[4]),
    .drain_column     (tile_drain_column[4]),
    .drain_stochastic (tile_drain_stochastic[4]),
    .drain_data       (tile_data[4]),
    .seed_data        (seed_data),
    .seed_load        (seed_load[4])
  );

  mxu_tile u_tile_5 (
    .clk              (clk),
    .rst_n            (tile_rst_n),
    .scan_en          (scan_en),
    .scan_in          (tile_scan_in[5]),
    .scan_out         (tile_scan_out[5]),
    .op_valid         (op_valid[5]),
    .op_first         (op_first[5]),
    .op_last          (op_last[5]),
    .op_x             (op_x[5]),
    .op_y             (op_y[5]),
    .drain_valid      (tile_drain_valid[5]),
    .drain_index      (tile_drain_index[5]),
    .drain_column     (tile_drain_column[5]),
    .drain_stochastic (tile_drain_stochastic[5]),
    .drain_data       (tile_data[5]),
    .seed_data        (seed_data),
    .seed_load        (seed_load[5])
  );

  mxu_tile u_tile_6 (
    .clk              (clk),
    .rst_n            (tile_rst_n),
    .scan_en          (scan_en),
    .scan_in          (tile_scan_in[6]),
    .scan_out         (tile_scan_out[6]),
    .op_valid         (op_valid[6]),
    .op_first         (op_first[6]),
    .op_last          (op_last[6]),
    .op_x             (op_x[6]),
    .op_y             (op_y[6]),
    .drain_valid      (tile_drain_valid[6]),
    .drain_index      (tile_drain_index[6]),
    .drain_column     (tile_drain_column[6]),
    .drain_stochastic (tile_drain_stochastic[6]),
    .drain_data       (tile_data[6]),
    .seed_data        (seed_data),
    .seed_load        (seed_load[6])
  );

  mxu_tile u_tile_7 (
    .clk              (clk),
    .rst_n            (tile_rst_n),
    .scan_en          (scan_en),
    .scan_in          (tile_scan_in[7]),
    .scan_out         (tile_scan_out[7]),
    .op_valid         (op_valid[7]),
    .op_first         (op_first[7]),
    .op_last          (op_last[7]),
    .op_x             (op_x[7]),
    .op_y             (op_y[7]),
    .drain_valid      (tile_drain_valid[7]),
    .drain_index      (tile_drain_index[7]),
    .drain_column     (tile_drain_column[7]),
    .drain_stochastic (tile_drain_stochastic[7]),
    .drain_data       (tile_data[7]),
    .seed_data        (seed_data),
    .seed_load        (seed_load[7])
  );

  mxu_tile u_tile_8 (
    .clk              (clk),
    .rst_n            (tile_rst_n),
    .scan_en          (scan_en),
    .scan_in          (tile_scan_in[8]),
    .scan_out         (tile_scan_out[8]),
    .op_valid         (op_valid[8]),
    .op_first         (op_first[8]),
    .op_last          (op_last[8]),
    .op_x             (op_x[8]),
    .op_y             (op_y[8]),
    .drain_valid      (tile_drain_valid[8]),
    .drain_index      (tile_drain_index[8]),
    .drain_column     (tile_drain_column[8]),
    .drain_stochastic (tile_drain_stochastic[8]),
    .drain_data       (tile_data[8]),
    .seed_data        (seed_data),
    .seed_load        (seed_load[8])
  );

  mxu_tile u_tile_9 (
    .clk              (clk),
    .rst_n            (tile_rst_n),
    .scan_en          (scan_en),
    .scan_in          (tile_scan_in[9]),
    .scan_out         (tile_scan_out[9]),
    .op_valid         (op_valid[9]),
    .op_first         (op_first[9]),
    .op_last          (op_last[9]),
    .op_x             (op_x[9]),
    .op_y             (op_y[9]),
    .drain_valid      (tile_drain_valid[9]),
    .drain_index      (tile_drain_index[9]),
    .drain_column     (tile_drain_column[9]),
    .drain_stochastic (tile_drain_stochastic[9]),
    .drain_data       (tile_data[9]),
    .seed_data        (seed_data),
    .seed_load        (seed_load[9])
  );

  mxu_tile u_tile_10 (
    .clk              (clk),
    .rst_n            (tile_rst_n),
    .scan_en          (scan_en),
    .scan_in          (tile_scan_in[10]),
    .scan_out         (tile_scan_out[10]),
    .op_valid         (op_valid[10]),
    .op_first         (op_first[10]),
    .op_last          (op_last[10]),
    .op_x             (op_x[10]),
    .op_y             (op_y[10]),
    .drain_valid      (tile_drain_valid[10]),
    .drain_index      (tile_drain_index[10]),
    .drain_column     (tile_drain_column[10]),
    .drain_stochastic (tile_drain_stochastic[10]),
    .drain_data       (tile_data[10]),
    .seed_data        (seed_data),
    .seed_load        (seed_load[10])
  );

  mxu_tile u_tile_11 (
    .clk              (clk),
    .rst_n            (tile_rst_n),
    .scan_en          (scan_en),
    .scan_in          (tile_scan_in[11]),
    .scan_out         (tile_scan_out[11]),
    .op_valid         (op_valid[11]),
    .op_first         (op_first[11]),
    .op_last          (op_last[11]),
    .op_x             (op_x[11]),
    .op_y             (op_y[11]),
    .drain_valid      (tile_drain_valid[11]),
    .drain_index      (tile_drain_index[11]),
    .drain_column     (tile_drain_column[11]),
    .drain_stochastic (tile_drain_stochastic[11]),
    .drain_data       (tile_data[11]),
    .seed_data        (seed_data),
    .seed_load        (seed_load[11])
  );

  mxu_tile u_tile_12 (
    .clk              (clk),
    .rst_n            (tile_rst_n),
    .scan_en          (scan_en),
    .scan_in          (tile_scan_in[12]),
    .scan_out         (tile_scan_out[12]),
    .op_valid         (op_valid[12]),
    .op_first         (op_first[12]),
    .op_last          (op_last[12]),
    .op_x             (op_x[12]),
    .op_y             (op_y[12]),
    .drain_valid      (tile_drain_valid[12]),
    .drain_index      (tile_drain_index[12]),
    .drain_column     (tile_drain_column[12]),
    .drain_stochastic (tile_drain_stochastic[12]),
    .drain_data       (tile_data[12]),
    .seed_data        (seed_data),
    .seed_load        (seed_load[12])
  );

  mxu_tile u_tile_13 (
    .clk              (clk),
    .rst_n            (tile_rst_n),
    .scan_en          (scan_en),
    .scan_in          (tile_scan_in[13]),
    .scan_out         (tile_scan_out[13]),
    .op_valid         (op_valid[13]),
    .op_first         (op_first[13]),
    .op_last          (op_last[13]),
    .op_x             (op_x[13]),
    .op_y             (op_y[13]),
    .drain_valid      (tile_drain_valid[13]),
    .drain_index      (tile_drain_index[13]),
    .drain_column     (tile_drain_column[13]),
    .drain_stochastic (tile_drain_stochastic[13]),
    .drain_data       (tile_data[13]),
    .seed_data        (seed_data),
    .seed_load        (seed_load[13])
  );

  mxu_tile u_tile_14 (
    .clk              (clk),
    .rst_n            (tile_rst_n),
    .scan_en          (scan_en),
    .scan_in          (tile_scan_in[14]),
    .scan_out         (tile_scan_out[14]),
    .op_valid         (op_valid[14]),
    .op_first         (op_first[14]),
    .op_last          (op_last[14]),
    .op_x             (op_x[14]),
    .op_y             (op_y[14]),
    .drain_valid      (tile_drain_valid[14]),
    .drain_index      (tile_drain_index[14]),
    .drain_column     (tile_drain_column[14]),
    .drain_stochastic (tile_drain_stochastic[14]),
    .drain_data       (tile_data[14]),
    .seed_data        (seed_data),
    .seed_load        (seed_load[14])
  );

  mxu_tile u_tile_15 (
    .clk              (clk),
    .rst_n            (tile_rst_n),
    .scan_en          (scan_en),
    .scan_in          (tile_scan_in[15]),
    .scan_out         (tile_scan_out[15]),
    .op_valid         (op_valid[15]),
    .op_first         (op_first[15]),
    .op_last          (op_last[15]),
    .op_x             (op_x[15]),
    .op_y             (op_y[15]),
    .drain_valid      (tile_drain_valid[15]),
    .drain_index      (tile_drain_index[15]),
    .drain_column     (tile_drain_column[15]),
    .drain_stochastic (tile_drain_stochastic[15]),
    .drain_data       (tile_data[15]),
    .seed_data        (seed_data),
    .seed_load        (seed_load[15])
  );

endmodule
