// Clock gate sg13g2_slgcp_1 for simulation beside the cell models that Yosys
// writes from the kit's Liberty, which leave this cell out
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  // The latch is open while CLK is low. It is written with blocking
  // assignments so that the gated clock rises in the same scheduling region
  // as CLK, as a clock buffer's output does.
  reg enable;

  always @*
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
