// Shifts a pseudo-random pattern through all scan chains of the stitched block at once.
`timescale 1ns / 1ps

module scan_shift_top_tb;

  localparam int  CHAINS = 4 * vcat_pkg::SLICE_CHAINS + vcat_pkg::TOP_CHAINS;
  localparam real PERIOD = 40.0;   // scan shift at 25 MHz

  // CLOCK
  // Both clocks come from the tester in phase, so one clock drives both ports.
  logic core_clk = 0;

  initial
    forever #(PERIOD / 2.0) core_clk = ~core_clk;

  // DUT
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  vcat_sink dut (
    .core_clk    (core_clk),
    .pclk        (core_clk),
    .core_rst_n  (1'b1),
    .presetn     (1'b1),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .al0_valid   (1'b0),
    .al0_ready   (),
    .al0_data    ('0),
    .al0_group   ('0),
    .al0_seq     ('0),
    .al0_mfs     (1'b0),
    .al1_valid   (1'b0),
    .al1_ready   (),
    .al1_data    ('0),
    .al1_group   ('0),
    .al1_seq     ('0),
    .al1_mfs     (1'b0),
    .al2_valid   (1'b0),
    .al2_ready   (),
    .al2_data    ('0),
    .al2_group   ('0),
    .al2_seq     ('0),
    .al2_mfs     (1'b0),
    .al3_valid   (1'b0),
    .al3_ready   (),
    .al3_data    ('0),
    .al3_group   ('0),
    .al3_seq     ('0),
    .al3_mfs     (1'b0),
    .fp_frame    (1'b0),
    .fp_mframe   (1'b0),
    .df0_valid   (),
    .df0_ready   (1'b0),
    .df0_data0   (),
    .df0_data1   (),
    .df0_group0  (),
    .df0_group1  (),
    .df1_valid   (),
    .df1_ready   (1'b0),
    .df1_data0   (),
    .df1_data1   (),
    .df1_group0  (),
    .df1_group1  (),
    .df2_valid   (),
    .df2_ready   (1'b0),
    .df2_data0   (),
    .df2_data1   (),
    .df2_group0  (),
    .df2_group1  (),
    .df3_valid   (),
    .df3_ready   (1'b0),
    .df3_data0   (),
    .df3_data1   (),
    .df3_group0  (),
    .df3_group1  (),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .apb_pstrb   ('0),
    .apb_pprot   ('0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .bist_done   (),
    .bist_fail   ()
  );

  // PATTERN
  // Each chain gets its own seed, so a chain that reads another chain's input also fails.
  logic [30:0] lfsr [CHAINS];
  logic [CHAINS-1:0] sent [$];   // scan_in of each cycle

  function automatic logic [30:0] advance(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // SHIFT AND COMPARE
  int length [CHAINS];
  int longest;
  int errors [CHAINS];
  int failed;

  initial begin
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i])) begin
        $error("no length given for chain %0d", i);
        $finish;
      end
      if (length[i] > longest)
        longest = length[i];
      lfsr[i]   = 31'h2545_f491 ^ (31'(i + 1) * 31'h0101_3579);
      errors[i] = 0;
    end

    // At the falling edge of cycle n, the last flop of a chain of length L holds the bit driven in
    // cycle n - L.
    for (int cycle = 0; cycle < 2 * longest + 64; cycle++) begin
      @(negedge core_clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle >= length[i] && scan_out[i] !== sent[cycle - length[i]][i]) begin
          if (errors[i] < 4)
            $display("SCAN chain %0d: cycle %0d out %b, expected %b", i, cycle, scan_out[i],
                     sent[cycle - length[i]][i]);
          errors[i]++;
        end
      end
      for (int i = 0; i < CHAINS; i++) begin
        lfsr[i] = advance(lfsr[i]);
        scan_in[i] = lfsr[i][0];
      end
      sent.push_back(scan_in);
    end

    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("SCAN chain %0d length %0d %s (%0d of %0d bits wrong)", i, length[i],
               errors[i] ? "FAIL" : "PASS", errors[i], 2 * longest + 64 - length[i]);
      if (errors[i])
        failed++;
    end
    if (failed)
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    else
      $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
