// Reset synchronizer wrapper

module mda_reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  input  logic test_mode,
  output logic rst_n_early,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  // sample the raw reset as data, on assertion and release
  always_ff @(posedge clk) begin
    stage1 <= rst_n_raw;
    stage2 <= stage1;
  end

  // test mode takes the pin directly
  assign rst_n_early = test_mode ? rst_n_raw : stage1;
  assign rst_n_sync = test_mode ? rst_n_raw : stage2;

endmodule
