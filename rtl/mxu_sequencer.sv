// Command queue, update issue with buffer reads, and drain issue against result credits.
module mxu_sequencer (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            cmd_valid,
  output logic            cmd_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]     cmd_data,         // bits 31:12 are reserved and ignored
  /* verilator lint_on UNUSEDSIGNAL */

  output logic            command_accept,
  output logic            command_bank,

  input  logic [1:0]      bank_full,
  input  logic [1:0][7:0] fill_last,
  output logic [1:0]      bank_start,
  output logic [1:0]      bank_release,

  output logic [1:0]      read_enable,
  output logic [7:0]      read_address,

  output logic            update_valid,     // E0
  output logic            update_first,
  output logic            update_last,
  output logic            update_zero,
  output logic            update_bank,
  output logic            update_swap,

  output logic            drain_valid,
  output logic [3:0]      drain_beat,
  output logic            drain_column,
  output logic            drain_stochastic,

  input  logic            credit_return
);

  // A drain request issued in cycle s reads the shadow in cycle s+3, and a last
  // update issued in cycle d loads it at the end of cycle d+8. A product may
  // therefore drain from DRAIN_DELAY cycles after its own last update until
  // five cycles after the next one, which leaves DRAIN_SLOTS issue cycles.
  localparam int unsigned DRAIN_DELAY = 6;
  localparam int unsigned DRAIN_SLOTS = 6;
  localparam int unsigned FIFO_ROWS   = 16;

  logic [1:0]         slot_valid;
  logic [1:0][11:0]   slot_command;
  logic               slot_write_pointer;
  logic               slot_read_pointer;
  logic [1:0]         slot_valid_next;
  logic [1:0]         slot_pop;
  logic [1:0]         slot_push;
  logic               push;
  logic               pop;

  logic [11:0]        head;
  logic               head_valid;

  logic               run_valid;
  logic [7:0]         run_address;
  logic [7:0]         run_address_last;
  logic               run_bank;
  logic               run_swap;
  logic               run_stochastic;
  logic               run_column;

  logic               start;
  logic               current_valid;
  logic [7:0]         address;
  logic               current_bank;
  logic               current_swap;
  logic               current_stochastic;
  logic               current_column;
  logic               is_last;
  logic               issue;
  logic               zero;

  logic               pending_valid;
  logic [2:0]         pending_timer;
  logic               pending_stochastic;
  logic               pending_column;
  logic               active_valid;
  logic [3:0]         active_beat;
  logic               active_stochastic;
  logic               active_column;
  logic [4:0]         credits;
  logic [4:0]         unread;
  logic               drain_clear;
  logic               drain_issue;
  logic               from_pending;
  logic [3:0]         beat;

  // COMMAND QUEUE
  assign push = cmd_valid & cmd_ready;

  assign slot_pop        = {pop & slot_read_pointer, pop & ~slot_read_pointer};
  assign slot_push       = {push & slot_write_pointer, push & ~slot_write_pointer};
  assign slot_valid_next = (slot_valid & ~slot_pop) | slot_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid         <= 2'b00;
      slot_write_pointer <= 1'b0;
      slot_read_pointer  <= 1'b0;
      cmd_ready          <= 1'b0;
      command_accept     <= 1'b0;
    end else begin
      slot_valid         <= slot_valid_next;
      slot_write_pointer <= slot_write_pointer ^ push;
      slot_read_pointer  <= slot_read_pointer ^ pop;
      cmd_ready          <= ~&slot_valid_next;
      command_accept     <= push;
    end
  end

  // The free slot captures the pins without looking at cmd_valid.
  for (genvar i = 0; i < 2; i++) begin : g_slot
    always_ff @(posedge clk) begin
      if (cmd_ready && slot_write_pointer == i) begin
        slot_command[i] <= cmd_data[11:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    command_bank <= cmd_data[8];
  end

  assign head       = slot_command[slot_read_pointer];
  assign head_valid = slot_valid[slot_read_pointer];

  // UPDATE ISSUE
  // A new product is taken straight from the queue head in the cycle after
  // the last update of the one before, so updates stay back to back.
  assign start              = ~run_valid & head_valid & bank_full[head[8]];
  assign current_valid      = run_valid | start;
  assign address            = run_valid ? run_address : 8'd0;
  assign current_bank       = run_valid ? run_bank : head[8];
  assign current_swap       = run_valid ? run_swap : head[9];
  assign current_stochastic = run_valid ? run_stochastic : head[10];
  assign current_column     = run_valid ? run_column : head[11];
  assign is_last            = address == (run_valid ? run_address_last : head[7:0]);
  assign issue              = current_valid & (~is_last | drain_clear);
  assign zero               = address > fill_last[current_bank];
  assign pop                = start & issue;

  assign read_enable[0] = issue & ~zero & (current_bank == 1'b0);
  assign read_enable[1] = issue & ~zero & (current_bank == 1'b1);
  assign read_address   = address;

  assign bank_start[0]   = pop & (current_bank == 1'b0);
  assign bank_start[1]   = pop & (current_bank == 1'b1);
  assign bank_release[0] = issue & is_last & (current_bank == 1'b0);
  assign bank_release[1] = issue & is_last & (current_bank == 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
    end else if (issue) begin
      run_valid <= ~is_last;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      run_address <= address + 8'd1;
    end
    if (pop) begin
      run_address_last <= head[7:0];
      run_bank         <= head[8];
      run_swap         <= head[9];
      run_stochastic   <= head[10];
      run_column       <= head[11];
    end
  end

  // E0 LAUNCH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      update_first <= (address == 8'd0);
      update_last  <= is_last;
      update_zero  <= zero;
      update_bank  <= current_bank;
      update_swap  <= current_swap;
    end
  end

  // LAST UPDATE CHECK
  // The last update waits until the unread rows of the product before fit in
  // the drain slots left and in credits held now, so that drain cannot stall.
  assign unread      = active_valid ? 5'd16 - {1'b0, active_beat} : 5'd0;
  assign drain_clear = ~pending_valid & (unread <= 5'(DRAIN_SLOTS)) & (unread <= credits);

  // DRAIN ISSUE
  assign from_pending = ~active_valid & pending_valid & (pending_timer == 3'd0);
  assign drain_issue  = (active_valid | from_pending) & (credits != 5'd0);
  assign beat         = active_valid ? active_beat : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_timer <= 3'd0;
    end else if (issue && is_last) begin
      pending_valid <= 1'b1;
      pending_timer <= 3'(DRAIN_DELAY - 1);
    end else begin
      if (drain_issue && from_pending) begin
        pending_valid <= 1'b0;
      end
      if (pending_timer != 3'd0) begin
        pending_timer <= pending_timer - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue && is_last) begin
      pending_stochastic <= current_stochastic;
      pending_column     <= current_column;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
      active_beat  <= 4'd0;
    end else if (drain_issue) begin
      active_valid <= (beat != 4'd15);
      active_beat  <= beat + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_issue && from_pending) begin
      active_stochastic <= pending_stochastic;
      active_column     <= pending_column;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 5'(FIFO_ROWS);
    end else begin
      credits <= credits - {4'd0, drain_issue} + {4'd0, credit_return};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= drain_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_issue) begin
      drain_beat       <= beat;
      drain_column     <= from_pending ? pending_column : active_column;
      drain_stochastic <= from_pending ? pending_stochastic : active_stochastic;
    end
  end

endmodule
