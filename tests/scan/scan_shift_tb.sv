// Shifts a pseudo-random pattern through every scan chain of the stitched slice at once.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS = vcat_pkg::SLICE_CHAINS;
  localparam real PERIOD = 40.0;   // scan shift at 25 MHz

  // CLOCK
  logic core_clk = 0;

  initial
    forever #(PERIOD / 2.0) core_clk = ~core_clk;

  // DUT
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  vcat_slice dut (
    .core_clk     (core_clk),
    .core_rst_n   (1'b1),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .al_valid     (1'b0),
    .al_ready     (),
    .al_data      ('0),
    .al_group     ('0),
    .al_seq       ('0),
    .al_mfs       (1'b0),
    .df_valid     (),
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
    .cfg_done     (),
    .cfg_rdata    (),
    .lcas_arm     (1'b0),
    .mframe       (1'b0),
    .mframe_half  (1'b0),
    .lcas_pending (),
    .page         (),
    .bist_active  (1'b0),
    .bist_start   (1'b0),
    .bist_done    (),
    .bist_fail    (),
    .slice_idle   ()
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
