// Reset synchronizer: asserts at once, releases after two edges.
module cell_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // The port drives the reset directly in test mode, so a scan shift
  // through this cell never resets the chains.
  assign rst_n_out = test_mode ? rst_n : sync;

endmodule
