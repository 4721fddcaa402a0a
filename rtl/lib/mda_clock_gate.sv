// Clock gate wrapper

module mda_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  // kit integrated clock gate; SE forces it open in test mode
  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(test_mode),
    .GCLK(gated_clk)
  );

endmodule
