// Reset synchronizer wrapper

module mda_reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  // sample the raw reset as data, on assertion and release
  always_ff @(posedge clk) begin
    stage1 <= rst_n_raw;
  end

  // Test mode bypasses the first stage at the second one's input. A bypass
  // behind the flops let synthesis fold the pin into the reset logic, so the
  // raw reset reached registers other than this chain.
  always_ff @(posedge clk) begin
    stage2 <= test_mode ? rst_n_raw : stage1;
  end

  assign rst_n_sync = stage2;

endmodule
