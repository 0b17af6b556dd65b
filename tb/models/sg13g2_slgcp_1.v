// ---------------------------------------------------------------
// sg13g2_slgcp_1.v: simulation model of the clock gate cell
// ---------------------------------------------------------------

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);

  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;

  reg enable_latched;

  // Enable latch, open while CLK is low
  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
