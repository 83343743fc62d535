// West station and east buffer under random valid and ready, with a reset in mid-traffic.
`timescale 1ns / 1ps

module tb_stations;

  localparam real PERIOD_NS = 7.843;
  localparam int  BEATS = 4000;

  logic clk;
  logic rst_n;
  int   errors;
  int   seed;

  initial clk = 1'b0;
  always #(PERIOD_NS / 2.0) clk = ~clk;

  // WEST STATION
  logic         quiesce;
  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic [7:0]   in_group;
  logic [7:0]   in_seq;
  logic         in_mfs;
  logic         st_valid;
  logic         st_ready;
  logic [127:0] st_data;
  logic [7:0]   st_group;
  logic [7:0]   st_seq;
  logic         st_mfs;
  logic         st_empty;

  in_station u_in_station (
    .clk         (clk),
    .rst_n       (rst_n),
    .quiesce     (quiesce),
    .port_valid  (in_valid),
    .port_ready  (in_ready),
    .port_data   (in_data),
    .port_group  (in_group),
    .port_seq    (in_seq),
    .port_mfs    (in_mfs),
    .slice_valid (st_valid),
    .slice_ready (st_ready),
    .slice_data  (st_data),
    .slice_group (st_group),
    .slice_seq   (st_seq),
    .slice_mfs   (st_mfs),
    .empty       (st_empty)
  );

  // EAST BUFFER
  logic [1:0]  eg_valid;
  logic        eg_ready;
  logic [63:0] eg_data0;
  logic [63:0] eg_data1;
  logic [7:0]  eg_group0;
  logic [7:0]  eg_group1;
  logic [1:0]  df_valid;
  logic        df_ready;
  logic [63:0] df_data0;
  logic [63:0] df_data1;
  logic [7:0]  df_group0;
  logic [7:0]  df_group1;
  logic        ob_empty;

  out_buffer u_out_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .slice_valid  (eg_valid),
    .slice_ready  (eg_ready),
    .slice_data0  (eg_data0),
    .slice_data1  (eg_data1),
    .slice_group0 (eg_group0),
    .slice_group1 (eg_group1),
    .port_valid   (df_valid),
    .port_ready   (df_ready),
    .port_data0   (df_data0),
    .port_data1   (df_data1),
    .port_group0  (df_group0),
    .port_group1  (df_group1),
    .empty        (ob_empty)
  );

  // STIMULUS
  // An offer on either side holds until it is taken. Each offer carries its
  // own index, so order and loss show in one compare.
  int offered_beats;
  int sent_beats;
  int got_beats;
  int offered_words;
  int sent_words;
  int got_words;
  int ready_percent;
  int valid_percent;
  logic traffic;

  function automatic logic [127:0] beat_of(input int n);
    return {n, ~n, n * 3, n ^ 32'h5A5A_A5A5};
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      eg_valid <= 2'b00;
    end else begin
      if (in_valid && in_ready) begin
        sent_beats <= sent_beats + 1;
      end
      if (!in_valid || in_ready) begin
        if (traffic && $urandom_range(99) < valid_percent) begin
          in_valid      <= 1'b1;
          in_data       <= beat_of(offered_beats);
          in_group      <= 8'(offered_beats);
          in_seq        <= 8'(offered_beats >> 8);
          in_mfs        <= offered_beats[0];
          offered_beats <= offered_beats + 1;
        end else begin
          in_valid <= 1'b0;
        end
      end
      if (eg_valid[0] && eg_ready) begin
        sent_words <= sent_words + 1;
      end
      if (eg_valid == 2'b00 || eg_ready) begin
        if (traffic && $urandom_range(99) < valid_percent) begin
          eg_valid      <= $urandom_range(1) ? 2'b11 : 2'b01;
          eg_data0      <= {32'(offered_words), 32'($urandom)};
          eg_data1      <= {$urandom, $urandom};
          eg_group0     <= 8'($urandom);
          eg_group1     <= 8'($urandom);
          offered_words <= offered_words + 1;
        end else begin
          eg_valid <= 2'b00;
        end
      end
      st_ready <= $urandom_range(99) < ready_percent;
      df_ready <= $urandom_range(99) < ready_percent;
    end
  end

  // CHECKS
  logic [1:0]   df_valid_last;
  logic [143:0] df_last;
  logic         df_ready_last;
  logic         in_ready_last;
  logic         in_valid_last;

  // Both empty flags are registered and show the cycle before, so each may
  // read 1 only when nothing was held one edge earlier.
  int held_beats_last;
  int held_words_last;

  always @(posedge clk) begin
    if (rst_n) begin
      if (st_empty && held_beats_last != 0) begin
        $error("west station empty while it held %0d beats", held_beats_last);
        errors++;
      end
      if (ob_empty && held_words_last != 0) begin
        $error("east buffer empty while it held %0d entries", held_words_last);
        errors++;
      end
    end
    held_beats_last <= sent_beats - got_beats;
    held_words_last <= sent_words - got_words;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (st_valid && st_ready) begin
        if (st_data !== beat_of(got_beats) || st_group !== 8'(got_beats)) begin
          $error("beat %0d: received %h", got_beats, st_data[31:0]);
          errors++;
        end
        got_beats <= got_beats + 1;
      end
      if (df_valid[0] && df_ready) begin
        if (df_data0[63:32] !== 32'(got_words)) begin
          $error("word %0d: received %0d", got_words, df_data0[63:32]);
          errors++;
        end
        got_words <= got_words + 1;
      end
      if (df_valid == 2'b10) begin
        $error("lane 1 valid without lane 0");
        errors++;
      end
      if (df_valid_last != 2'b00 && !df_ready_last
          && (df_valid !== df_valid_last || {df_group1, df_group0, df_data1, df_data0} !== df_last)) begin
        $error("east port changed while ready was low");
        errors++;
      end
    end
    df_valid_last <= df_valid;
    df_last       <= {df_group1, df_group0, df_data1, df_data0};
    df_ready_last <= df_ready;
    in_ready_last <= in_ready;
    in_valid_last <= in_valid;
  end

  // Ready and valid stay low through the reset and until two edges after
  // its release.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      #0.1;
      if (in_ready !== 1'b0 || df_valid !== 2'b00 || eg_ready !== 1'b0) begin
        $error("port handshake not cleared by reset");
        errors++;
      end
    end
  end

  task automatic run_phase(input int valid_p, input int ready_p, input int cycles);
    valid_percent = valid_p;
    ready_percent = ready_p;
    traffic       = 1'b1;
    repeat (cycles) @(posedge clk);
  endtask

  task automatic drain();
    traffic       = 1'b0;
    ready_percent = 100;
    repeat (40) @(posedge clk);
    if (!st_empty || !ob_empty) begin
      $error("stations not empty after the drain");
      errors++;
    end
    if (got_beats != sent_beats || got_words != sent_words) begin
      $error("beats %0d of %0d, words %0d of %0d", got_beats, sent_beats, got_words, sent_words);
      errors++;
    end
  endtask

  task automatic apply_reset();
    rst_n = 1'b0;
    repeat (26) @(posedge clk);
    #1;
    rst_n = 1'b1;
    offered_beats = 0;
    sent_beats    = 0;
    got_beats     = 0;
    offered_words = 0;
    sent_words    = 0;
    got_words     = 0;
  endtask

  int full_cycles;
  int full_beats;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    errors        = 0;
    quiesce       = 1'b0;
    traffic       = 1'b0;
    valid_percent = 0;
    ready_percent = 100;
    st_ready      = 1'b0;
    df_ready      = 1'b0;
    apply_reset();

    // full rate
    repeat (3) @(posedge clk);
    run_phase(100, 100, 20);
    full_beats  = sent_beats;
    full_cycles = 0;
    repeat (1000) begin
      @(posedge clk);
      full_cycles++;
    end
    full_beats = sent_beats - full_beats;
    $display("full rate: %0d beats in %0d cycles", full_beats, full_cycles + 20);
    if (full_beats < 1000) begin
      $error("in_station lost rate at full flow");
      errors++;
    end
    drain();

    // random stalls
    run_phase(70, 60, 3000);
    run_phase(100, 30, 2000);
    drain();

    // quiesce holds ready low while the slice side drains
    run_phase(100, 50, 200);
    quiesce = 1'b1;
    repeat (2) @(posedge clk);
    ready_percent = 100;
    repeat (10) @(posedge clk);
    if (in_ready || !st_empty) begin
      $error("quiesce: ready %b, empty %b", in_ready, st_empty);
      errors++;
    end
    quiesce = 1'b0;
    drain();

    // reset in mid-traffic
    run_phase(80, 50, 500);
    apply_reset();
    @(posedge clk);
    if (in_ready || df_valid != 2'b00) begin
      $error("handshake high one edge after the release");
      errors++;
    end
    run_phase(80, 50, 1000);
    drain();

    $display("beats %0d, words %0d in the last phase", got_beats, got_words);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "watchdog");
  end

endmodule
