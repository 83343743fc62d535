// Clock gate with scan enable, on the kit's latch-based cell.
module cell_clkgate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  // The scan enable opens the gate only while shifting, so capture cycles
  // exercise the functional enable.
  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (scan_en),
    .GCLK (gclk)
  );

endmodule
