// March C- engine against the seven memory wrappers of a slice, with the kit's models.
`timescale 1ns / 1ps

module tb_mbist_engine;

  localparam int MACROS = 7;
  localparam real PERIOD_NS = 7.843;
  localparam real RESET_NS = 200.0;   // minimum core reset

  logic clk;
  logic rst_n;
  logic checking;                     // the pin checks, from the end of the first reset
  logic bist_active;
  logic bist_start;
  logic bist_done;
  logic [MACROS-1:0] bist_fail;
  logic bist_en;

  logic [MACROS-1:0]        bist_a_men;
  logic [MACROS-1:0]        bist_a_wen;
  logic [MACROS-1:0]        bist_a_ren;
  logic [MACROS-1:0][8:0]   bist_a_addr;
  logic [MACROS-1:0][31:0]  bist_a_din;
  logic [MACROS-1:0]        bist_b_men;
  logic [MACROS-1:0]        bist_b_wen;
  logic [MACROS-1:0]        bist_b_ren;
  logic [MACROS-1:0][8:0]   bist_b_addr;
  logic [MACROS-1:0][31:0]  bist_b_din;
  logic [MACROS-1:0][31:0]  mem_a_rdata;
  logic [MACROS-1:0][31:0]  mem_b_rdata;

  initial clk = 1'b0;
  always #(PERIOD_NS / 2.0) clk = ~clk;

  // DESIGN
  mbist_engine u_mbist (
    .clk         (clk),
    .rst_n       (rst_n),
    .bist_active (bist_active),
    .bist_start  (bist_start),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .bist_en     (bist_en),
    .bist_a_men  (bist_a_men),
    .bist_a_wen  (bist_a_wen),
    .bist_a_ren  (bist_a_ren),
    .bist_a_addr (bist_a_addr),
    .bist_a_din  (bist_a_din),
    .bist_b_men  (bist_b_men),
    .bist_b_wen  (bist_b_wen),
    .bist_b_ren  (bist_b_ren),
    .bist_b_addr (bist_b_addr),
    .bist_b_din  (bist_b_din),
    .mem_a_rdata (mem_a_rdata),
    .mem_b_rdata (mem_b_rdata)
  );

  // MACROS
  // The functional ports stay idle, as the slice holds them while BIST runs.
  sram_2p_256x32 u_order (
    .clk         (clk),
    .a_men       (1'b0),
    .a_wen       (1'b0),
    .a_ren       (1'b0),
    .a_addr      (8'd0),
    .a_din       (32'd0),
    .a_bm        (32'd0),
    .a_rdata     (mem_a_rdata[0]),
    .b_men       (1'b0),
    .b_wen       (1'b0),
    .b_ren       (1'b0),
    .b_addr      (8'd0),
    .b_din       (32'd0),
    .b_bm        (32'd0),
    .b_rdata     (mem_b_rdata[0]),
    .bist_en     (bist_en),
    .a_bist_men  (bist_a_men[0]),
    .a_bist_wen  (bist_a_wen[0]),
    .a_bist_ren  (bist_a_ren[0]),
    .a_bist_addr (bist_a_addr[0][7:0]),
    .a_bist_din  (bist_a_din[0]),
    .b_bist_men  (bist_b_men[0]),
    .b_bist_wen  (bist_b_wen[0]),
    .b_bist_ren  (bist_b_ren[0]),
    .b_bist_addr (bist_b_addr[0][7:0]),
    .b_bist_din  (bist_b_din[0])
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_stage
    sram_2p_512x32 u_stage (
      .clk         (clk),
      .a_men       (1'b0),
      .a_wen       (1'b0),
      .a_ren       (1'b0),
      .a_addr      (9'd0),
      .a_din       (32'd0),
      .a_bm        (32'd0),
      .a_rdata     (mem_a_rdata[1 + bank]),
      .b_men       (1'b0),
      .b_wen       (1'b0),
      .b_ren       (1'b0),
      .b_addr      (9'd0),
      .b_din       (32'd0),
      .b_bm        (32'd0),
      .b_rdata     (mem_b_rdata[1 + bank]),
      .bist_en     (bist_en),
      .a_bist_men  (bist_a_men[1 + bank]),
      .a_bist_wen  (bist_a_wen[1 + bank]),
      .a_bist_ren  (bist_a_ren[1 + bank]),
      .a_bist_addr (bist_a_addr[1 + bank]),
      .a_bist_din  (bist_a_din[1 + bank]),
      .b_bist_men  (bist_b_men[1 + bank]),
      .b_bist_wen  (bist_b_wen[1 + bank]),
      .b_bist_ren  (bist_b_ren[1 + bank]),
      .b_bist_addr (bist_b_addr[1 + bank]),
      .b_bist_din  (bist_b_din[1 + bank])
    );

    bist_en_check u_check (
      .clk         (clk),
      .enable      (checking),
      .a_bist_en   (u_stage.u_macro.A_BIST_EN),
      .b_bist_en   (u_stage.u_macro.B_BIST_EN),
      .a_men       (u_stage.u_macro.A_MEN),
      .b_men       (u_stage.u_macro.B_MEN),
      .a_bist_men  (u_stage.u_macro.A_BIST_MEN),
      .b_bist_men  (u_stage.u_macro.B_BIST_MEN),
      .a_bist_wen  (u_stage.u_macro.A_BIST_WEN),
      .b_bist_wen  (u_stage.u_macro.B_BIST_WEN),
      .a_bist_addr (u_stage.u_macro.A_BIST_ADDR),
      .b_bist_addr (u_stage.u_macro.B_BIST_ADDR)
    );
  end

  for (genvar half = 0; half < 2; half++) begin : g_residue
    sram_2p_256x32 u_residue (
      .clk         (clk),
      .a_men       (1'b0),
      .a_wen       (1'b0),
      .a_ren       (1'b0),
      .a_addr      (8'd0),
      .a_din       (32'd0),
      .a_bm        (32'd0),
      .a_rdata     (mem_a_rdata[5 + half]),
      .b_men       (1'b0),
      .b_wen       (1'b0),
      .b_ren       (1'b0),
      .b_addr      (8'd0),
      .b_din       (32'd0),
      .b_bm        (32'd0),
      .b_rdata     (mem_b_rdata[5 + half]),
      .bist_en     (bist_en),
      .a_bist_men  (bist_a_men[5 + half]),
      .a_bist_wen  (bist_a_wen[5 + half]),
      .a_bist_ren  (bist_a_ren[5 + half]),
      .a_bist_addr (bist_a_addr[5 + half][7:0]),
      .a_bist_din  (bist_a_din[5 + half]),
      .b_bist_men  (bist_b_men[5 + half]),
      .b_bist_wen  (bist_b_wen[5 + half]),
      .b_bist_ren  (bist_b_ren[5 + half]),
      .b_bist_addr (bist_b_addr[5 + half][7:0]),
      .b_bist_din  (bist_b_din[5 + half])
    );

    bist_en_check u_check (
      .clk         (clk),
      .enable      (checking),
      .a_bist_en   (u_residue.u_macro.A_BIST_EN),
      .b_bist_en   (u_residue.u_macro.B_BIST_EN),
      .a_men       (u_residue.u_macro.A_MEN),
      .b_men       (u_residue.u_macro.B_MEN),
      .a_bist_men  (u_residue.u_macro.A_BIST_MEN),
      .b_bist_men  (u_residue.u_macro.B_BIST_MEN),
      .a_bist_wen  (u_residue.u_macro.A_BIST_WEN),
      .b_bist_wen  (u_residue.u_macro.B_BIST_WEN),
      .a_bist_addr ({1'b0, u_residue.u_macro.A_BIST_ADDR}),
      .b_bist_addr ({1'b0, u_residue.u_macro.B_BIST_ADDR})
    );
  end

  bist_en_check u_check_order (
    .clk         (clk),
    .enable      (checking),
    .a_bist_en   (u_order.u_macro.A_BIST_EN),
    .b_bist_en   (u_order.u_macro.B_BIST_EN),
    .a_men       (u_order.u_macro.A_MEN),
    .b_men       (u_order.u_macro.B_MEN),
    .a_bist_men  (u_order.u_macro.A_BIST_MEN),
    .b_bist_men  (u_order.u_macro.B_BIST_MEN),
    .a_bist_wen  (u_order.u_macro.A_BIST_WEN),
    .b_bist_wen  (u_order.u_macro.B_BIST_WEN),
    .a_bist_addr ({1'b0, u_order.u_macro.A_BIST_ADDR}),
    .b_bist_addr ({1'b0, u_order.u_macro.B_BIST_ADDR})
  );

  // ACCESS COUNTS
  // Every element touches each word once, so a 512-word macro sees 2,560
  // reads and 2,560 writes per background and a 256-word macro half that.
  int reads [MACROS];
  int writes [MACROS];

  always @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (bist_a_men[m] && bist_a_ren[m]) reads[m] <= reads[m] + 1;
      if (bist_b_men[m] && bist_b_ren[m]) reads[m] <= reads[m] + 1;
      if (bist_a_men[m] && bist_a_wen[m]) writes[m] <= writes[m] + 1;
      if (bist_b_men[m] && bist_b_wen[m]) writes[m] <= writes[m] + 1;
    end
  end

  // FAULT INJECTION
  // A stuck cell is forced into the kit model's array after every edge.
  int          fault_macro;
  int          fault_addr;
  int          fault_bit;
  logic        fault_value;

  always @(negedge clk) begin
    case (fault_macro)
      2: g_stage[1].u_stage.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_addr][fault_bit] = fault_value;
      3: g_stage[2].u_stage.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_addr][fault_bit] = fault_value;
      0: u_order.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_addr][fault_bit] = fault_value;
      6: g_residue[1].u_residue.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_addr][fault_bit] = fault_value;
      default: ;
    endcase
  end

  // RUNS
  int errors;
  int cycles;

  task automatic run_bist(input string name, input logic [MACROS-1:0] expected_fail);
    bist_active = 1'b1;
    repeat (2) @(posedge clk);
    bist_start = 1'b1;
    @(posedge clk);
    bist_start = 1'b0;
    cycles = 1;
    for (int m = 0; m < MACROS; m++) begin
      reads[m]  = 0;
      writes[m] = 0;
    end
    while (!bist_done) begin
      @(posedge clk);
      cycles++;
      if (cycles > 20000) begin
        $fatal(1, "%s: no done after %0d cycles", name, cycles);
      end
    end
    $display("%s: done after %0d cycles, fail %b", name, cycles, bist_fail);
    if (bist_fail !== expected_fail) begin
      $error("%s: fail %b, expected %b", name, bist_fail, expected_fail);
      errors++;
    end
    for (int m = 0; m < MACROS; m++) begin
      if (reads[m] != (m == 0 || m >= 5 ? 2560 : 5120) || writes[m] != (m == 0 || m >= 5 ? 2560 : 5120)) begin
        $error("%s: macro %0d saw %0d reads and %0d writes", name, m, reads[m], writes[m]);
        errors++;
      end
    end
    repeat (3) @(posedge clk);
    if (!bist_done) begin
      $error("%s: done fell while bist_active is high", name);
      errors++;
    end
    bist_active = 1'b0;
    repeat (2) @(posedge clk);
    if (bist_done) begin
      $error("%s: done still high after bist_active fell", name);
      errors++;
    end
    repeat (4) @(posedge clk);
  endtask

  // RESETS IN A RUN
  // The reset falls inside a cycle, as it reaches the engine through the
  // synchronizer's asynchronous clear, and ends just after an edge. The
  // top's sequencer is in the same reset, so bist_active falls with it.
  int changes_expected;
  int guard_before;
  int guard_after;
  int fewest_before;
  int fewest_after;

  task automatic reset_in_run(input int edges, input real offset_ns);
    string name;
    name = $sformatf("core reset %0d cycles into the run", edges);
    bist_active = 1'b1;
    repeat (2) @(posedge clk);
    bist_start = 1'b1;
    @(posedge clk);
    bist_start = 1'b0;
    repeat (edges) @(posedge clk);
    #(offset_ns);
    if (bist_en) begin
      changes_expected += 2;
    end
    rst_n       = 1'b0;
    bist_active = 1'b0;
    #(RESET_NS);
    @(negedge clk);
    rst_n = 1'b1;
    $display("%s: BIST_EN %b, done %b, fail %b at the release", name, bist_en, bist_done, bist_fail);
    if (bist_en !== 1'b0 || bist_done !== 1'b0 || bist_fail !== '0) begin
      $error("%s: the run did not end with the reset", name);
      errors++;
    end
    repeat (8) @(posedge clk);
  endtask

  // The order table stands for the short macros, staging bank 0 for the long ones.
  task automatic check_guard(input string name, input int least_before, input int least_after, output int fewest_before,
                             output int fewest_after);
    fewest_before = u_check_order.fewest_before < g_stage[0].u_check.fewest_before ? u_check_order.fewest_before
                                                                                    : g_stage[0].u_check.fewest_before;
    fewest_after  = u_check_order.fewest_after < g_stage[0].u_check.fewest_after ? u_check_order.fewest_after
                                                                                  : g_stage[0].u_check.fewest_after;
    $display("%s: BIST_EN changes with %0d idle edges before and %0d after, at fewest", name, fewest_before, fewest_after);
    if (fewest_before < least_before || fewest_after < least_after) begin
      $error("%s: fewer idle edges around a BIST_EN change than %0d before and %0d after", name, least_before,
             least_after);
      errors++;
    end
  endtask

  initial begin
    errors      = 0;
    checking    = 1'b0;
    fault_macro = -1;
    fault_addr  = 0;
    fault_bit   = 0;
    fault_value = 1'b0;
    rst_n       = 1'b0;
    bist_active = 1'b0;
    bist_start  = 1'b0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    checking = 1'b1;

    run_bist("clean", 7'b000_0000);
    $display("FIGURE bist_engine_cycles %0d", cycles);

    fault_macro = 3;
    fault_addr  = 300;
    fault_bit   = 17;
    fault_value = 1'b1;
    run_bist("stage bank 2, word 300 bit 17 stuck at 1", 7'b000_1000);

    fault_macro = 6;
    fault_addr  = 255;
    fault_bit   = 3;
    fault_value = 1'b0;
    run_bist("residue 1, word 255 bit 3 stuck at 0", 7'b100_0000);

    fault_macro = 0;
    fault_addr  = 0;
    fault_bit   = 30;
    fault_value = 1'b1;
    run_bist("order table, word 0 bit 30 stuck at 1", 7'b000_0001);

    fault_macro = 2;
    fault_addr  = 511;
    fault_bit   = 0;
    fault_value = 1'b0;
    run_bist("stage bank 1, word 511 bit 0 stuck at 0", 7'b000_0100);

    // A read path fault on port A shows only in the second background.
    fault_macro = -1;
    force g_stage[0].u_stage.a_rdata[5] = 1'b0;
    run_bist("stage bank 0, port A read bit 5 stuck at 0", 7'b000_0010);
    release g_stage[0].u_stage.a_rdata[5];

    run_bist("clean again", 7'b000_0000);

    if (g_stage[0].u_check.changes != 14 || u_check_order.changes != 14) begin
      $error("BIST_EN changed %0d times, expected 14", u_check_order.changes);
      errors++;
    end
    check_guard("whole runs", 2, 2, guard_before, guard_after);

    // A reset in every part of the run, March C- elements of both
    // backgrounds among them, must leave BIST_EN to fall with the guard
    // of a whole run and the macros to pass the next run.
    changes_expected = 16;
    reset_in_run(2, 1.3);
    reset_in_run(6, 6.1);
    reset_in_run(10, 0.4);
    reset_in_run(521, 3.9);
    reset_in_run(1300, 7.4);
    reset_in_run(2573, 2.2);
    reset_in_run(3086, 5.0);
    reset_in_run(4000, 0.9);
    reset_in_run(5500, 4.6);
    reset_in_run(6163, 3.1);
    reset_in_run(6166, 6.8);
    run_bist("clean after the resets", 7'b000_0000);

    if (g_stage[0].u_check.changes != changes_expected || u_check_order.changes != changes_expected) begin
      $error("BIST_EN changed %0d times, expected %0d", u_check_order.changes, changes_expected);
      errors++;
    end
    check_guard("with resets", guard_before, guard_after, fewest_before, fewest_after);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
