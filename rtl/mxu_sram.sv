// Operand buffer macro with its address and chip-enable register.
module mxu_sram (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        read_enable,
  input  logic [7:0]  read_address,

  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,

  output logic [63:0] read_data
);

  logic        enable_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [63:0] data_q;

  // E0 REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q  <= 1'b0;
    end else begin
      enable_q <= read_enable | write_enable;
      write_q  <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= write_enable ? write_address : read_address;
    data_q    <= write_data;
  end

  // MACRO
  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (enable_q),
    .we_in   (write_q),
    .addr_in (address_q),
    .wd_in   (data_q),
    .rd_out  (read_data)
  );

endmodule
