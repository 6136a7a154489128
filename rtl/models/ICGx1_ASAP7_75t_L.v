// ----------------------------------------------------------------------
// ICGx1_ASAP7_75t_L.v
// Simulation model of the ASAP7 clock gate
// ----------------------------------------------------------------------

module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  // Latch open while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
