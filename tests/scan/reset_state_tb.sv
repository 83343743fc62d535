// Checks that no control output of the slice is unknown once a core reset of minimum length ends.
`timescale 1ns / 1ps

module reset_state_tb;

  localparam int  CHAINS   = vcat_pkg::SLICE_CHAINS;
  localparam int  MACROS   = vcat_pkg::SLICE_MACROS;
  localparam real PERIOD   = 7.843;
  localparam real RESET_NS = 200.0;   // minimum reset length
  localparam int  CYCLES   = 64;      // cycles checked after the release

  // CLOCK AND RESET
  logic core_clk   = 0;
  logic core_rst_n = 1;

  initial
    forever #(PERIOD / 2.0) core_clk = ~core_clk;

  // The reset falls just after time zero, so every flop sees a falling reset.
  initial begin
    #0.5;
    core_rst_n = 0;
    #(RESET_NS);
    core_rst_n = 1;
  end

  // DUT
  logic              al_ready;
  logic [1:0]        df_valid;
  logic              cfg_done;
  logic [31:0]       cfg_rdata;
  logic              lcas_pending;
  logic              page;
  logic              bist_done;
  logic [MACROS-1:0] bist_fail;
  logic              slice_idle;
  logic [CHAINS-1:0] scan_out;

  vcat_slice dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out),
    .al_valid     (1'b0),
    .al_ready     (al_ready),
    .al_data      ('0),
    .al_group     ('0),
    .al_seq       ('0),
    .al_mfs       (1'b0),
    .df_valid     (df_valid),
    .df_ready     (1'b1),
    .df_data0     (),
    .df_data1     (),
    .df_group0    (),
    .df_group1    (),
    .cfg_valid    (1'b0),
    .cfg_write    (1'b0),
    .cfg_addr     ('0),
    .cfg_wdata    ('0),
    .cfg_wstrb    ('0),
    .cfg_done     (cfg_done),
    .cfg_rdata    (cfg_rdata),
    .lcas_arm     (1'b0),
    .mframe       (1'b0),
    .mframe_half  (1'b0),
    .lcas_pending (lcas_pending),
    .page         (page),
    .bist_active  (1'b0),
    .bist_start   (1'b0),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .slice_idle   (slice_idle)
  );

  // CHECK
  logic [7:0] control;
  int         unknown;
  int         open_port;

  assign control = {al_ready, df_valid, cfg_done, lcas_pending, page, bist_done, slice_idle};

  // The ports stay closed from the first edge of the reset.
  initial begin
    open_port = 0;
    @(negedge core_rst_n);
    @(posedge core_clk);
    while (!core_rst_n) begin
      @(negedge core_clk);
      if (!core_rst_n && (al_ready !== 1'b0 || df_valid !== 2'b00))
        open_port++;
    end
  end

  initial begin
    unknown = 0;
    @(posedge core_rst_n);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      if ($isunknown(control)) begin
        if (unknown < 8)
          $display("RESET cycle %0d after release: al_ready %b df_valid %b cfg_done %b lcas_pending %b page %b bist_done %b slice_idle %b",
                   cycle, al_ready, df_valid, cfg_done, lcas_pending, page, bist_done, slice_idle);
        unknown++;
      end
    end
    $display("RESET after %0d cycles: al_ready %b df_valid %b cfg_done %b lcas_pending %b page %b bist_done %b slice_idle %b",
             CYCLES, al_ready, df_valid, cfg_done, lcas_pending, page, bist_done, slice_idle);
    if (open_port)
      $error("RESET FAIL: al_ready or df_valid not low in %0d cycles of the reset", open_port);
    if (unknown)
      $error("RESET FAIL: control outputs unknown in %0d of %0d cycles", unknown, CYCLES);
    if (!open_port && !unknown)
      $display("RESET PASS: control outputs known in all %0d cycles after a %0.0f ns reset", CYCLES, RESET_NS);
    $finish;
  end

endmodule
