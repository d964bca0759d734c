// Load port, fill pairing and bank states of the operand buffers.
module mxu_load (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  ld_valid,
  output logic                  ld_ready,
  input  logic                  ld_last,
  input  logic [255:0]          ld_data,

  input  logic                  command_accept,  // one pulse per queued command, in order
  input  logic                  command_bank,

  input  logic [1:0]            bank_start,
  input  logic [1:0]            bank_release,
  output logic [1:0]            bank_full,
  output logic [1:0][7:0]       fill_last,       // last written address of each bank

  output logic [1:0]            write_enable,
  output logic [7:0]            write_address,
  output logic [255:0]          write_data
);

  typedef enum logic [1:0] {
    BANK_EMPTY,
    BANK_FILLING,
    BANK_FULL,
    BANK_READING
  } bank_state_t;

  logic [1:0]          slot_valid;
  logic [1:0]          slot_last;
  logic [1:0][255:0]   slot_data;
  logic                slot_write_pointer;
  logic                slot_read_pointer;
  logic [1:0]          slot_valid_next;
  logic [1:0]          slot_pop;
  logic [1:0]          slot_push;
  logic [1:0]          slot_load;
  logic                push;
  logic                pop;

  logic [1:0]          pending_count;     // commands whose fill has not started
  logic [1:0]          pending_bank;
  logic                pending_any;
  logic                pending_head;

  logic                filling;
  logic                fill_bank;
  logic [7:0]          fill_count;

  bank_state_t [1:0]   bank_state;

  logic                head_valid;
  logic                head_last;
  logic                target_bank;
  logic                fill_start;
  logic                fill_end;

  // SKID
  // The slot at the write pointer is always free while ld_ready is high, so it
  // captures the pins without looking at ld_valid.
  assign push = ld_valid & ld_ready;

  assign slot_pop        = {pop & slot_read_pointer, pop & ~slot_read_pointer};
  assign slot_push       = {push & slot_write_pointer, push & ~slot_write_pointer};
  assign slot_valid_next = (slot_valid & ~slot_pop) | slot_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid         <= 2'b00;
      slot_write_pointer <= 1'b0;
      slot_read_pointer  <= 1'b0;
      ld_ready           <= 1'b0;
    end else begin
      slot_valid         <= slot_valid_next;
      slot_write_pointer <= slot_write_pointer ^ push;
      slot_read_pointer  <= slot_read_pointer ^ pop;
      ld_ready           <= ~&slot_valid_next;
    end
  end

  assign slot_load[0] = ld_ready & ~slot_write_pointer;
  assign slot_load[1] = ld_ready & slot_write_pointer;

  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic         slot_clk;
    logic [255:0] data;
    logic         last;

    mxu_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (slot_load[i]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= ld_data;
      last <= ld_last;
    end

    assign slot_data[i] = data;
    assign slot_last[i] = last;
  end

  assign head_valid = slot_valid[slot_read_pointer];
  assign head_last  = slot_last[slot_read_pointer];

  // FILL PAIRING
  // A command accepted in this cycle can pair with a fill at once, without
  // passing through the pending list.
  assign pending_any  = (pending_count != 2'd0) | command_accept;
  assign pending_head = (pending_count != 2'd0) ? pending_bank[0] : command_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_count <= 2'd0;
    end else begin
      pending_count <= pending_count + {1'b0, command_accept} - {1'b0, fill_start};
    end
  end

  always_ff @(posedge clk) begin
    if (fill_start) begin
      pending_bank[0] <= (pending_count == 2'd2) ? pending_bank[1] : command_bank;
      if (command_accept) begin
        pending_bank[1] <= command_bank;
      end
    end else if (command_accept) begin
      if (pending_count == 2'd0) begin
        pending_bank[0] <= command_bank;
      end else begin
        pending_bank[1] <= command_bank;
      end
    end
  end

  // WRITE ISSUE
  assign target_bank = filling ? fill_bank : pending_head;
  assign fill_start  = head_valid & ~filling & pending_any & (bank_state[pending_head] == BANK_EMPTY);
  assign pop         = head_valid & (filling | fill_start);
  assign fill_end    = pop & (head_last | (fill_count == 8'hFF));

  assign write_enable[0] = pop & (target_bank == 1'b0);
  assign write_enable[1] = pop & (target_bank == 1'b1);
  assign write_address   = fill_count;
  assign write_data      = slot_data[slot_read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling    <= 1'b0;
      fill_count <= 8'd0;
    end else if (pop) begin
      filling    <= ~fill_end;
      fill_count <= fill_end ? 8'd0 : fill_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_start) begin
      fill_bank <= pending_head;
    end
  end

  // BANK STATES
  // Load and sequencer never act on one bank in the same cycle, because each
  // moves a bank only out of states the other leaves alone.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_state[b] <= BANK_EMPTY;
      end else if (bank_release[b]) begin
        bank_state[b] <= BANK_EMPTY;
      end else if (bank_start[b]) begin
        bank_state[b] <= BANK_READING;
      end else if (fill_end && target_bank == b) begin
        bank_state[b] <= BANK_FULL;
      end else if (fill_start && target_bank == b) begin
        bank_state[b] <= BANK_FILLING;
      end
    end

    always_ff @(posedge clk) begin
      if (fill_end && target_bank == b) begin
        fill_last[b] <= fill_count;
      end
    end

    assign bank_full[b] = (bank_state[b] == BANK_FULL);
  end

endmodule
