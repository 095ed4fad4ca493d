// Simulation model of the kit's ICGx1 clock gate for our own Verilator runs
// The enable latch is open while CLK is low, and GCLK is CLK AND the latch.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
