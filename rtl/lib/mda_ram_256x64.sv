// Single-port RAM wrapper

module mda_ram_256x64 (
  input  logic clk,
  input  logic enable,
  input  logic write_enable,
  input  logic [7:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // no write mask, so every write replaces the whole word
  fakeram_256x64 u_macro (
    .rd_out(read_data),
    .wd_in(write_data),
    .addr_in(address),
    .we_in(write_enable),
    .ce_in(enable),
    .clk(clk)
  );

endmodule
