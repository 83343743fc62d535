// Unit bench of rotate_merge and slice_egress against a byte model of each group's stream.
module tb_rotate_merge;

  localparam int GROUPS = 192;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         bist_active = 1'b0;

  logic         want;
  logic [7:0]   want_group;
  logic         lookup_valid;
  logic [7:0]   lookup_group;
  logic         delay_valid;
  logic [7:0]   delay_group;
  logic         piece_valid;
  logic [7:0]   piece_group;
  logic [4:0]   piece_length;
  logic [127:0] piece_data;
  logic         piece_allow;

  logic [1:0]   residue_a_men;
  logic [1:0]   residue_a_wen;
  logic [7:0]   residue_a_addr;
  logic [31:0]  residue_a_din [2];
  logic [1:0]   residue_b_men;
  logic [1:0]   residue_b_ren;
  logic [7:0]   residue_b_addr;
  logic [31:0]  residue_b_rdata [2];
  logic [31:0]  unused_a_rdata [2];

  logic [1:0]   word_valid;
  logic [63:0]  word_data0;
  logic [63:0]  word_data1;
  logic [7:0]   word_group;
  logic         merge_idle;

  logic [1:0]   df_valid;
  logic         df_ready = 1'b1;
  logic [63:0]  df_data0;
  logic [63:0]  df_data1;
  logic [7:0]   df_group0;
  logic [7:0]   df_group1;
  logic         egress_idle;

  // BENCH STATE
  logic [7:0]   expected [256][$];          // a power-of-two size, indexed by the full group byte
  int           passed = 0;
  int           failed = 0;
  int           words_checked = 0;
  int           lookups = 0;
  int           cycles = 0;
  int           mode = 0;                   // 0 random, 1 one group, 2 A B A, 3 full rate, 4 single pieces
  int           ready_mode = 0;             // 0 random, 1 long stalls
  int           late_words = 0;
  int           timed_pieces = 0;
  logic         timed = 1'b0;
  logic [7:0]   timed_group;
  int           ready_percent = 100;
  int           last_group = 0;
  logic         stopped = 1'b0;

  always #5 clk = !clk;

  // DUT
  rotate_merge u_rotate_merge (
    .clk             (clk),
    .rst_n           (rst_n),
    .bist_active     (bist_active),
    .lookup_valid    (lookup_valid),
    .lookup_group    (lookup_group),
    .piece_valid     (piece_valid),
    .piece_group     (piece_group),
    .piece_length    (piece_length),
    .piece_data      (piece_data),
    .residue_a_men   (residue_a_men),
    .residue_a_wen   (residue_a_wen),
    .residue_a_addr  (residue_a_addr),
    .residue_a_din   (residue_a_din),
    .residue_b_men   (residue_b_men),
    .residue_b_ren   (residue_b_ren),
    .residue_b_addr  (residue_b_addr),
    .residue_b_rdata (residue_b_rdata),
    .word_valid      (word_valid),
    .word_data0      (word_data0),
    .word_data1      (word_data1),
    .word_group      (word_group),
    .merge_idle      (merge_idle)
  );

  slice_egress u_egress (
    .clk          (clk),
    .rst_n        (rst_n),
    .bist_active  (bist_active),
    .word_valid   (word_valid),
    .word_data0   (word_data0),
    .word_data1   (word_data1),
    .word_group   (word_group),
    .lookup_valid (lookup_valid),
    .piece_allow  (piece_allow),
    .df_valid     (df_valid),
    .df_ready     (df_ready),
    .df_data0     (df_data0),
    .df_data1     (df_data1),
    .df_group0    (df_group0),
    .df_group1    (df_group1),
    .egress_idle  (egress_idle)
  );

  for (genvar index = 0; index < 2; index++) begin : g_residue
    sram_2p_256x32 u_residue (
      .clk         (clk),
      .a_men       (residue_a_men[index]),
      .a_wen       (residue_a_wen[index]),
      .a_ren       (1'b0),
      .a_addr      (residue_a_addr),
      .a_din       (residue_a_din[index]),
      .a_bm        ('1),
      .a_rdata     (unused_a_rdata[index]),
      .b_men       (residue_b_men[index]),
      .b_wen       (1'b0),
      .b_ren       (residue_b_ren[index]),
      .b_addr      (residue_b_addr),
      .b_din       (32'd0),
      .b_bm        (32'd0),
      .b_rdata     (residue_b_rdata[index]),
      .bist_en     (1'b0),
      .a_bist_men  (1'b0),
      .a_bist_wen  (1'b0),
      .a_bist_ren  (1'b0),
      .a_bist_addr (8'd0),
      .a_bist_din  (32'd0),
      .b_bist_men  (1'b0),
      .b_bist_wen  (1'b0),
      .b_bist_ren  (1'b0),
      .b_bist_addr (8'd0),
      .b_bist_din  (32'd0)
    );
  end

  // CORNER TURN MODEL
  // The lookup is combinational in its cycle and the piece follows two
  // cycles later, as the corner turn delivers them.
  assign lookup_valid = want && piece_allow;
  assign lookup_group = want_group;

  function automatic int pick_group();
    int group;
    case (mode)
      1:       group = 17;
      2:       group = ($urandom_range(0, 1) == 0) ? 40 : 41;
      default: begin
        if ($urandom_range(0, 3) == 0) begin
          group = last_group;
        end else if ($urandom_range(0, 1) == 0) begin
          group = $urandom_range(0, 3);
        end else begin
          group = $urandom_range(0, GROUPS - 1);
        end
      end
    endcase
    return group;
  endfunction

  always @(posedge clk) begin
    int length;
    int group;
    logic [127:0] data;
    if (!rst_n || bist_active) begin
      want        <= 1'b0;
      delay_valid <= 1'b0;
      piece_valid <= 1'b0;
    end else begin
      if (lookup_valid) begin
        lookups++;
      end
      delay_valid <= lookup_valid;
      delay_group <= lookup_group;
      piece_valid <= delay_valid;
      piece_group <= delay_group;
      if (delay_valid) begin
        length = (mode == 3 || mode == 4) ? 16 : $urandom_range(1, 16);
        for (int word = 0; word < 4; word++) begin
          data[32 * word +: 32] = $urandom();
        end
        piece_length <= 5'(length);
        piece_data   <= data;
        for (int index = 0; index < length; index++) begin
          expected[delay_group].push_back(data[8 * index +: 8]);
        end
      end else begin
        piece_length <= 5'($urandom_range(1, 16));
        piece_data   <= {4{$urandom()}};
      end
      if (!want || lookup_valid) begin
        group      = pick_group();
        want       <= !stopped && ((mode == 3) || ((mode == 4) ? ($urandom_range(0, 9) == 0) : ($urandom_range(0, 9) < 8)));
        want_group <= 8'(group);
        last_group <= group;
      end
    end
  end

  // DEFRAMER MODEL AND CHECKS
  task automatic check_word(input logic [7:0] group, input logic [63:0] data);
    logic [63:0] model;
    if (expected[group].size() < 8) begin
      failed++;
      $display("FAIL word of group %0d with only %0d bytes expected", group, expected[group].size());
      return;
    end
    for (int index = 0; index < 8; index++) begin
      model[8 * index +: 8] = expected[group].pop_front();
    end
    if (model !== data) begin
      failed++;
      $display("FAIL group %0d word %h expected %h", group, data, model);
    end
    words_checked++;
  endtask

  // LATENCY
  // A 16-byte piece always completes a word, so with the port free its
  // words are on df_* right after the edge that follows its piece register.
  always @(posedge clk) begin
    if (!rst_n || bist_active) begin
      timed <= 1'b0;
    end else begin
      if (timed) begin
        timed_pieces++;
        if ((df_valid == 2'b00) || (df_group0 != timed_group)) begin
          late_words++;
          $display("FAIL words of group %0d not on the port one edge after the piece at %0t", timed_group, $time);
        end
      end
      timed       <= (mode == 4) && piece_valid && egress_idle;
      timed_group <= piece_group;
    end
  end

  always @(posedge clk) begin
    if (rst_n && !bist_active) begin
      cycles++;
      if ((df_valid != 2'b00) && df_ready) begin
        if (!df_valid[0]) begin
          failed++;
          $display("FAIL lane 1 valid without lane 0");
        end
        check_word(df_group0, df_data0);
        if (df_valid[1]) begin
          check_word(df_group1, df_data1);
        end
      end
    end
    if (ready_mode == 1) begin
      // Long stalls between bursts fill the buffer to the top
      if (df_ready ? ($urandom_range(0, 15) == 0) : ($urandom_range(0, 39) == 0)) begin
        df_ready <= !df_ready;
      end
    end else begin
      df_ready <= ($urandom_range(0, 99) < ready_percent);
    end
  end

  // PHASES
  task automatic run(input int phase_mode, input int percent, input int length);
    mode          = phase_mode;
    ready_percent = percent;
    repeat (length) @(posedge clk);
  endtask

  task automatic drain_and_check(input string name);
    int leftover;
    mode          = 0;
    stopped       = 1'b1;
    ready_percent = 100;
    repeat (40) @(posedge clk);
    leftover = 0;
    for (int group = 0; group < GROUPS; group++) begin
      if (expected[group].size() > 7) begin
        leftover++;
      end
    end
    if (leftover == 0 && merge_idle && egress_idle) begin
      passed++;
      $display("PASS %s: %0d words", name, words_checked);
    end else begin
      failed++;
      $display("FAIL %s: %0d groups hold whole words, idle %b %b", name, leftover, merge_idle, egress_idle);
    end
    stopped = 1'b0;
  endtask

  task automatic forget_partial_words();
    for (int group = 0; group < GROUPS; group++) begin
      expected[group].delete();
    end
  endtask

  initial begin
    int start_cycles;
    int start_lookups;
    // The reset falls after time 0, so the gated count registers see its edge.
    #1 rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    run(0, 100, 2000);
    drain_and_check("random groups");

    run(1, 100, 500);
    drain_and_check("one group back to back");

    run(2, 100, 500);
    drain_and_check("two groups alternating");

    run(0, 40, 2000);
    drain_and_check("random groups under back-pressure");

    ready_mode = 1;
    run(3, 100, 3000);
    ready_mode = 0;
    drain_and_check("full rate under long stalls");

    run(4, 100, 2000);
    if (late_words == 0 && timed_pieces > 100) begin
      passed++;
      $display("PASS words on the port one edge after their piece: %0d pieces", timed_pieces);
    end else begin
      failed++;
      $display("FAIL words on the port one edge after their piece: %0d of %0d late", late_words, timed_pieces);
    end
    drain_and_check("single pieces");

    start_cycles  = cycles;
    start_lookups = lookups;
    run(3, 100, 1000);
    if (lookups - start_lookups >= 995) begin
      passed++;
    end else begin
      failed++;
    end
    $display("FIGURE merge_pieces_per_cycle %0.3f", real'(lookups - start_lookups) / real'(cycles - start_cycles));
    drain_and_check("full rate");

    // A BIST run clears the residue-valid bits, so partial words are forgotten.
    @(negedge clk);
    bist_active = 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk);
    bist_active = 1'b0;
    forget_partial_words();
    run(0, 70, 1500);
    drain_and_check("after BIST");

    $display("tb_rotate_merge: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_rotate_merge failed");
    end
    $finish;
  end

endmodule
