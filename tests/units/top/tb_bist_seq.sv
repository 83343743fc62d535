// BIST sequencer against model engines, with runs past the range of its cycle count.
`timescale 1ns / 1ps

module tb_bist_seq;

  localparam int  MACROS     = vcat_pkg::SLICE_MACROS;
  localparam real PERIOD_NS  = 7.843;
  localparam int  ENGINE_RUN = 6160;      // bist_start to the engines' done, as in the slices
  localparam int  CYCLES_MAX = 16'hFFFF;

  logic                    clk;
  logic                    rst_n;
  logic                    request;
  logic [3:0]              slice_idle;
  logic [3:0]              station_empty;
  logic [3:0]              buffer_empty;
  logic                    cfg_busy;
  logic [3:0]              engine_done;
  logic [3:0][MACROS-1:0]  engine_fail;
  logic                    quiesce;
  logic                    bist_active;
  logic                    bist_start;
  logic                    busy;
  logic                    done;
  logic [4*MACROS-1:0]     result;
  logic [15:0]             cycles;

  initial clk = 1'b0;
  always #(PERIOD_NS / 2.0) clk = ~clk;

  // DESIGN
  bist_seq u_bist_seq (
    .clk           (clk),
    .rst_n         (rst_n),
    .request       (request),
    .slice_idle    (slice_idle),
    .station_empty (station_empty),
    .buffer_empty  (buffer_empty),
    .cfg_busy      (cfg_busy),
    .engine_done   (engine_done),
    .engine_fail   (engine_fail),
    .quiesce       (quiesce),
    .bist_active   (bist_active),
    .bist_start    (bist_start),
    .busy          (busy),
    .done          (done),
    .result        (result),
    .cycles        (cycles)
  );

  // EDGE COUNT
  longint edge_count;

  initial edge_count = 0;
  always @(posedge clk) edge_count <= edge_count + 1;

  // MODEL ENGINES
  // Each engine raises done a fixed time after bist_start and holds it
  // until bist_active falls, with the run's fail bits beside it.
  logic [3:0][MACROS-1:0] run_fail;
  int                     engine_edges;

  always @(posedge clk) begin
    if (!bist_active) begin
      engine_done  <= '0;
      engine_edges <= 0;
    end else if (bist_start || engine_edges != 0) begin
      engine_edges <= engine_edges + 1;
      if (engine_edges == ENGINE_RUN - 1) begin
        engine_done  <= '1;
        engine_edges <= 0;
      end
    end
  end

  assign engine_fail = engine_done != '0 ? run_fail : '0;

  // RUNS
  // The deframers hold the east buffers full for hold_edges cycles after the
  // request, as when they keep df_ready low, and the quiesce waits for them.
  // BIST_CYCLES counts from the edge that takes the request to the edge that
  // sets done, and stops at its 16-bit maximum.
  int     errors;
  longint overhead;

  task automatic run_bist(input string name, input int hold_edges, input longint aimed_edges,
                          output longint run_edges);
    longint request_edge;
    longint done_edge;
    longint expected;
    logic [15:0] cycles_at_done;
    int          held;

    foreach (run_fail[s]) begin
      run_fail[s] = MACROS'($urandom);
    end
    @(negedge clk);
    request = 1'b1;
    @(negedge clk);
    request_edge = edge_count;
    request      = 1'b0;

    // The buffers stay full for hold_edges, and a watchdog waits for done.
    // This is one loop rather than a fork, which the coverage build of the
    // simulator does not compile.
    held = 0;
    if (hold_edges > 0) begin
      buffer_empty = 4'b0000;
    end
    while (!done || held < hold_edges) begin
      @(negedge clk);
      held++;
      if (held == hold_edges) begin
        buffer_empty = 4'b1111;
      end
      if (edge_count - request_edge > 200000) begin
        $fatal(1, "%s: no done after %0d cycles", name, edge_count - request_edge);
      end
    end
    done_edge      = edge_count;
    cycles_at_done = cycles;
    run_edges      = done_edge - request_edge;
    expected       = run_edges > CYCLES_MAX ? CYCLES_MAX : run_edges;
    $display("%s: done %0d cycles after the request, BIST_CYCLES 0x%04h", name, run_edges, cycles_at_done);
    if (aimed_edges >= 0 && run_edges != aimed_edges) begin
      $error("%s: the run took %0d cycles, not the %0d aimed at", name, run_edges, aimed_edges);
      errors++;
    end
    if (cycles_at_done !== 16'(expected)) begin
      $error("%s: BIST_CYCLES 0x%04h, expected 0x%04h", name, cycles_at_done, 16'(expected));
      errors++;
    end
    if (result !== run_fail) begin
      $error("%s: result %h, expected %h", name, result, run_fail);
      errors++;
    end
    while (busy) begin
      @(negedge clk);
    end
    if (cycles !== cycles_at_done || !done) begin
      $error("%s: BIST_CYCLES or done moved before the next request", name);
      errors++;
    end
    repeat (4) @(negedge clk);
  endtask

  // A run of exactly total_edges, from the overhead of a held run
  task automatic run_exact(input longint total_edges);
    longint run_edges;
    run_bist($sformatf("run of %0d cycles", total_edges), int'(total_edges - overhead), total_edges, run_edges);
  endtask

  initial begin
    longint run_edges;
    errors        = 0;
    rst_n         = 1'b0;
    request       = 1'b0;
    slice_idle    = 4'b1111;
    station_empty = 4'b1111;
    buffer_empty  = 4'b1111;
    cfg_busy      = 1'b0;
    run_fail      = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // The cycles beside a hold are the same in every run, so the later runs
    // can be aimed at exact lengths.
    run_bist("no traffic", 0, -1, run_edges);
    run_bist("quiesce of 1,000 cycles", 1000, -1, run_edges);
    overhead = run_edges - 1000;

    // Lengths on either side of the count's maximum, with and without the
    // tail after the engines' done
    run_exact(65534);
    run_exact(65535);
    run_exact(65536);
    run_exact(65539);
    run_bist("deframers hold ready low for 70,000 cycles", 70000, overhead + 70000, run_edges);
    run_bist("no traffic again", 0, -1, run_edges);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
