// Register ring node with the seed transfer into the core clock domain.
module mxu_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  input  logic        clk,
  input  logic        rst_n,
  output logic [31:0] seed_data,
  output logic [3:0]  seed_tile,
  output logic        seed_load
);

  localparam logic [31:0] ID_VALUE = 32'h4D58_5501;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_SEED_DATA = 8'h02;
  localparam logic [7:0] ADDRESS_SEED_CTRL = 8'h03;

  localparam logic [2:0] RUN_DROP = 3'd4;  // run too long, or not preceded by an idle cycle

  // core_in_reset stays high for this many clk cycles after rst_n rises, so that a reset of the
  // minimum 4 cycles lasts 16 clk cycles (20 ns, four ring cycles) at the ring's synchronizer.
  localparam logic [3:0] RESET_HOLD = 4'd12;

  logic        in_valid_q;
  logic [15:0] in_data_q;
  logic [2:0]  run_length;
  logic [15:0] header_word;
  logic [15:0] low_word;
  logic [15:0] high_word;

  logic        packet_done;
  logic        header_response;
  logic        header_write;
  logic [5:0]  header_hop;
  logic [7:0]  header_address;
  logic        take;
  logic        take_write;

  logic [31:0] seed_register;
  logic        seed_request;
  logic        seed_ack_sync;
  logic        core_in_reset_sync;
  logic        reset_seen;
  logic        seed_busy;
  logic [31:0] hold_seed;
  logic [3:0]  hold_tile;

  logic        core_request;
  logic        seed_ack;
  logic        core_in_reset;
  logic [3:0]  reset_hold;

  logic [31:0] read_data;
  logic [15:0] out_header;
  logic [31:0] out_payload;
  logic [31:0] out_pending;
  logic [1:0]  out_remaining;

  // ==========================================================================
  // RING DOMAIN
  // ==========================================================================

  // Input register and framing
  // in_valid_q resets to 1 so that the reset itself never counts as the idle
  // cycle that re-arms the framing. Only an idle cycle seen after release does.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid_q <= 1'b1;
      run_length <= RUN_DROP;
    end else begin
      in_valid_q <= ring_in_valid;
      if (!in_valid_q) begin
        run_length <= 3'd0;
      end else if (run_length != RUN_DROP) begin
        run_length <= run_length + 3'd1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data_q <= ring_in_data;
  end

  // Packet words
  always_ff @(posedge ring_clk) begin
    if (in_valid_q) begin
      case (run_length)
        3'd0: header_word <= in_data_q;
        3'd1: low_word <= in_data_q;
        3'd2: high_word <= in_data_q;
        default: ;
      endcase
    end
  end

  // Header decode
  assign packet_done = !in_valid_q && run_length == 3'd3;
  assign header_response = header_word[15];
  assign header_write = header_word[14];
  assign header_hop = header_word[13:8];
  assign header_address = header_word[7:0];
  assign take = !header_response && header_hop == 6'd0;
  assign take_write = packet_done && take && header_write;

  // Register map
  assign seed_busy = seed_request || seed_ack_sync;

  always_comb begin
    case (header_address)
      ADDRESS_ID: read_data = ID_VALUE;
      ADDRESS_STATUS: read_data = {30'd0, seed_busy, core_in_reset_sync || reset_seen};
      ADDRESS_SEED_DATA: read_data = seed_register;
      default: read_data = 32'd0;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      seed_register <= 32'd0;
    end else if (take_write && header_address == ADDRESS_SEED_DATA) begin
      seed_register <= {high_word, low_word};
    end
  end

  // Core reset status
  // A core reset seen by the synchronizer is held until a STATUS read has returned it, so that a
  // controller learns of every core reset whatever its polling interval. The read that returns it
  // clears the flag unless the core is still seen in reset. After a ring reset the flag is set,
  // because a core reset during the ring reset cannot be seen.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      reset_seen <= 1'b1;
    end else if (packet_done && take && !header_write && header_address == ADDRESS_STATUS) begin
      reset_seen <= core_in_reset_sync;
    end else if (core_in_reset_sync) begin
      reset_seen <= 1'b1;
    end
  end

  // Seed request
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      seed_request <= 1'b0;
    end else if (take_write && header_address == ADDRESS_SEED_CTRL && !seed_busy) begin
      seed_request <= 1'b1;
    end else if (seed_ack_sync) begin
      seed_request <= 1'b0;
    end
  end

  // The holding register is read in the core domain without a synchronizer.
  // It is quasi-static: it changes only while no transfer is busy and holds
  // still while seed_request is high, so its path into the core is bounded by
  // a max delay instead of a clock relation.
  always_ff @(posedge ring_clk) begin
    if (take_write && header_address == ADDRESS_SEED_CTRL && !seed_busy) begin
      hold_seed <= seed_register;
      hold_tile <= low_word[3:0];
    end
  end

  mxu_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_ack (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (seed_ack),
    .data_out (seed_ack_sync)
  );

  mxu_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_sync_core_reset (  // in reset until known
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (core_in_reset),
    .data_out (core_in_reset_sync)
  );

  // Outgoing packet
  always_comb begin
    if (take) begin
      out_header = {1'b1, header_write, header_hop, header_address};
    end else if (header_response) begin
      out_header = header_word;
    end else begin
      out_header = {header_response, header_write, header_hop - 6'd1, header_address};
    end
  end

  assign out_payload = (take && !header_write) ? read_data : {high_word, low_word};

  // Output register
  // Packets finish at least four cycles apart, which leaves room for three
  // words and an idle cycle, so no output queue is needed.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      out_remaining <= 2'd0;
    end else if (packet_done) begin
      ring_out_valid <= 1'b1;
      out_remaining <= 2'd2;
    end else if (out_remaining != 2'd0) begin
      ring_out_valid <= 1'b1;
      out_remaining <= out_remaining - 2'd1;
    end else begin
      ring_out_valid <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (packet_done) begin
      ring_out_data <= out_header;
      out_pending <= out_payload;
    end else if (out_remaining != 2'd0) begin
      ring_out_data <= out_pending[15:0];
      out_pending[15:0] <= out_pending[31:16];
    end
  end

  // ==========================================================================
  // CORE DOMAIN
  // ==========================================================================

  // This synchronizer is kept out of rst_n so that a request that arrives
  // during the reset is seen at release, and an acknowledge can fall with its
  // request while the core is in reset.
  mxu_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_request (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (seed_request),
    .data_out (core_request)
  );

  // Handshake and load
  // The acknowledge rises only while rst_n is high, in the cycle that the load
  // is registered, and falls with the request in or out of reset. A request
  // that reaches the core during rst_n therefore stays pending, with STATUS[1]
  // high, until the tile is loaded after release, and an acknowledge that is
  // already high when rst_n falls gives no second load.
  always_ff @(posedge clk) begin
    seed_ack <= core_request && (rst_n || seed_ack);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_load <= 1'b0;
    end else begin
      seed_load <= core_request && !seed_ack;
    end
  end

  // Seed capture
  always_ff @(posedge clk) begin
    if (core_request && !seed_ack) begin
      seed_data <= hold_seed;
      seed_tile <= hold_tile;
    end
  end

  // Core reset status, held RESET_HOLD cycles past the reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_in_reset <= 1'b1;
      reset_hold <= RESET_HOLD;
    end else if (reset_hold != 4'd0) begin
      reset_hold <= reset_hold - 4'd1;
    end else begin
      core_in_reset <= 1'b0;
    end
  end

endmodule
