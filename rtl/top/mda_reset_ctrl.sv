// Reset control

module mda_reset_ctrl (
  input  logic clk,
  input  logic axi_clk,
  input  logic rst_n,
  input  logic axi_rst_n,
  input  logic test_mode,

  output logic core_rst_n,
  output logic core_ready_ok,
  output logic [3:0] slice_rst_n,
  output logic axi_logic_rst_n,
  output logic axi_ready_ok
);

  logic core_early;
  logic core_sync;
  logic core_late;
  logic [3:0] slice_rst_q;
  logic axi_early;
  logic axi_sync;
  logic axi_late;
  logic core_axi_late;

  // synchronize each reset in its own domain
  mda_reset_sync u_core_sync (
    .clk(clk),
    .rst_n_raw(rst_n),
    .test_mode(test_mode),
    .rst_n_early(core_early),
    .rst_n_sync(core_sync)
  );

  mda_reset_sync u_axi_sync (
    .clk(axi_clk),
    .rst_n_raw(axi_rst_n),
    .test_mode(test_mode),
    .rst_n_early(axi_early),
    .rst_n_sync(axi_sync)
  );

  // Only the synchronizer outputs are used from here on, in test mode too,
  // so that the reset pins reach nothing but the synchronizer chains.

  // delay the release of the core ready registers by one edge
  always_ff @(posedge clk) begin
    core_late <= core_sync;
  end

  assign core_rst_n = core_sync;
  assign core_ready_ok = core_early & core_late;

  // register the slice resets, one flop per slice
  always_ff @(posedge clk) begin
    slice_rst_q <= {4{core_sync}};
  end

  assign slice_rst_n = slice_rst_q;

  // hold the AXI slave in reset by either reset
  assign axi_logic_rst_n = axi_sync & core_sync;

  always_ff @(posedge axi_clk) begin
    axi_late <= axi_sync;
    core_axi_late <= core_sync;
  end

  // The first core stage falls on the edge that samples rst_n low, and the
  // next axi_clk edge, at most two clk edges later, clears the AXI ready
  // registers before the first transfer that must be refused.
  assign axi_ready_ok = axi_early & axi_late & core_early & core_axi_late;

endmodule
