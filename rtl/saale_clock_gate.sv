// Clock gate wrapper around the kit's integrated clock gate.
module saale_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,   // opens the gate in test
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_mode),
    .GCLK (gated_clk)
  );

endmodule
