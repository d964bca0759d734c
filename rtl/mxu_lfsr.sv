// Galois LFSR that supplies the stochastic rounding bytes of one tile.
module mxu_lfsr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        step,
  input  logic        load,
  input  logic [31:0] seed,
  output logic [31:0] state
);

  localparam logic [31:0] RESET_STATE = 32'h1D87_2B41;
  localparam logic [31:0] FEEDBACK = 32'h8020_0003;  // x^32 + x^22 + x^2 + x + 1

  logic [31:0] next_state;

  assign next_state = {1'b0, state[31:1]} ^ (state[0] ? FEEDBACK : 32'd0);

  // A load in a step cycle drops that step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= RESET_STATE;
    end else if (load) begin
      state <= seed;
    end else if (step) begin
      state <= next_state;
    end
  end

endmodule
