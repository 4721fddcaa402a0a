// Two-port register file wrapper

module mda_rf_64x64 (
  input  logic clk,
  input  logic test_mode,
  input  logic read_enable,
  input  logic [5:0] read_address,
  output logic [63:0] read_data,
  input  logic write_enable,
  input  logic [5:0] write_address,
  input  logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;

  // Each port's clock runs only in cycles that use it, since the macro's
  // clock pins cost the same energy whether enabled or not.
  mda_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .test_mode(test_mode),
    .gated_clk(read_clk)
  );

  mda_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .test_mode(test_mode),
    .gated_clk(write_clk)
  );

  // The two gated clocks do not keep one edge in timing, so a read and a write
  // of one address on the same edge may return either contents. The tracker
  // never makes such a read, since its bypass supplies that entry.
  fakeregfile_64x64 u_macro (
    .rdata_out(read_data),
    .wdata_in(write_data),
    .raddr_in(read_address),
    .waddr_in(write_address),
    .wmask_in({64{1'b1}}),
    .rclk(read_clk),
    .wclk(write_clk),
    .ren_in(read_enable),
    .wen_in(write_enable)
  );

endmodule
