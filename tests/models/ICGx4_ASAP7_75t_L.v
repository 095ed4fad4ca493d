// Simulation model of the kit's ICGx4 LVT clock gate for our own simulator runs
// The drive strength and flavour change no function, so it is the ICGx1 model.
module ICGx4_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  ICGx1_ASAP7_75t_R u_gate (
    .CLK  (CLK),
    .ENA  (ENA),
    .SE   (SE),
    .GCLK (GCLK)
  );

endmodule
