// Latch-based clock gate with scan enable, for the cells read from Liberty, which lack it.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK)
      enable <= GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
