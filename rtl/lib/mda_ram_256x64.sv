// Single-port RAM wrapper

module mda_ram_256x64 (
  input  logic clk,
  input  logic test_mode,
  input  logic enable,
  input  logic write_enable,
  input  logic [7:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_clk;

  // The macro's clock pin costs the same energy whether it is enabled or not,
  // so its clock runs only in cycles that access it. While it is held the read
  // data keeps the word of the last access, which nothing reads.
  mda_clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable),
    .test_mode(test_mode),
    .gated_clk(macro_clk)
  );

  // no write mask, so every write replaces the whole word
  fakeram_256x64 u_macro (
    .rd_out(read_data),
    .wd_in(write_data),
    .addr_in(address),
    .we_in(write_enable),
    .ce_in(enable),
    .clk(macro_clk)
  );

endmodule
