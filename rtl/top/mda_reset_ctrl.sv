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

  logic core_sync;
  logic core_logic;
  logic core_late;
  logic [3:0] slice_rst_q;
  logic axi_sync;
  logic axi_logic;
  logic axi_late;
  logic core_axi_late;

  // synchronize each reset in its own domain
  mda_reset_sync u_core_sync (
    .clk(clk),
    .rst_n_raw(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(core_sync)
  );

  mda_reset_sync u_axi_sync (
    .clk(axi_clk),
    .rst_n_raw(axi_rst_n),
    .test_mode(test_mode),
    .rst_n_sync(axi_sync)
  );

  // Only the synchronizers' last stages are used from here on, in test mode
  // too: the first stage feeds the second and nothing else, and the reset
  // pins reach nothing but the synchronizer chains.

  // The ready registers are cleared from the synchronized reset, and the
  // logic behind them one register later, so that ready falls one edge
  // before the logic enters reset.
  always_ff @(posedge clk) begin
    core_logic <= core_sync;
  end

  assign core_rst_n = core_logic;

  // register the slice resets, one flop per slice, one edge behind the spine
  always_ff @(posedge clk) begin
    slice_rst_q <= {4{core_logic}};
  end

  assign slice_rst_n = slice_rst_q;

  // The ready registers rise one edge after the slices leave reset.
  always_ff @(posedge clk) begin
    core_late <= core_logic;
  end

  assign core_ready_ok = core_sync & core_late;

  // the AXI4-Lite slave's logic, one register behind its synchronizer
  always_ff @(posedge axi_clk) begin
    axi_logic <= axi_sync;
    axi_late <= axi_logic;
    core_axi_late <= core_logic;
  end

  // Hold the AXI slave in reset by either reset. The core reset reaches it
  // through an axi_clk register, so that the slave is cleared no earlier
  // than the axi_clk edge after its ready registers fall and a request
  // taken on that edge is still answered.
  assign axi_logic_rst_n = axi_logic & core_axi_late;

  // The AXI ready registers fall on the first axi_clk edge after the core
  // synchronizer's last stage falls, at most two clk edges later, and rise
  // once both the slave and the core logic have left reset.
  assign axi_ready_ok = axi_sync & axi_late & core_sync & core_axi_late;

endmodule
