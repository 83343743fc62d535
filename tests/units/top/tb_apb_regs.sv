// APB registers, handshakes, sequencers and slice relays of the top, with behavioural slices, across both clocks and resets.
`timescale 1ns / 1ps

module tb_apb_regs;

  localparam real CORE_NS  = 7.843;
  localparam real PCLK_NS  = 20.0;
  localparam real RESET_NS = 200.0;

  // CLOCKS AND RESETS
  logic core_clk;
  logic pclk;
  logic core_rst_n;
  logic presetn;
  real  pclk_phase;

  initial begin
    core_clk = 1'b0;
    forever #(CORE_NS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    pclk = 1'b0;
    #(pclk_phase);
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // DESIGN
  // As at the top, the north strip, frame timing, each slice relay and each
  // slice release the core reset through synchronizers of their own.
  logic        north_rst_n;
  logic        frame_rst_n;
  logic        apb_rst_n;

  cell_rst_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (1'b0),
    .rst_n_out (north_rst_n)
  );

  cell_rst_sync u_frame_rst_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (1'b0),
    .rst_n_out (frame_rst_n)
  );

  cell_rst_sync u_apb_rst_sync (
    .clk       (pclk),
    .rst_n     (presetn),
    .test_mode (1'b0),
    .rst_n_out (apb_rst_n)
  );

  logic        core_rst_view_n;

  cell_rst_sync u_core_rst_view (
    .clk       (pclk),
    .rst_n     (core_rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_view_n)
  );

  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [3:0]  pstrb;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        bist_done;
  logic        bist_fail;

  logic        cfg_req;
  logic [1:0]  cfg_slice;
  logic        cfg_write;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic [3:0]  cfg_wstrb;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        lcas_req;
  logic        lcas_ack;
  logic        bist_req;
  logic        bist_ack;
  logic        lcas_busy;
  logic [3:0]  page;
  logic        bist_busy;
  logic        bist_finished;
  logic [27:0] bist_result;
  logic [15:0] bist_cycles;

  apb_regs u_apb_regs (
    .pclk             (pclk),
    .rst_n            (apb_rst_n),
    .core_rst_n       (core_rst_view_n),
    .psel             (psel),
    .pwrite           (pwrite),
    .paddr            (paddr),
    .pwdata           (pwdata),
    .pstrb            (pstrb),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .cfg_req          (cfg_req),
    .cfg_slice        (cfg_slice),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_wstrb        (cfg_wstrb),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .lcas_req         (lcas_req),
    .lcas_ack         (lcas_ack),
    .bist_req         (bist_req),
    .bist_ack         (bist_ack),
    .core_lcas_busy   (lcas_busy),
    .core_page        (page),
    .core_bist_busy   (bist_busy),
    .core_bist_done   (bist_finished),
    .core_bist_result (bist_result),
    .core_bist_cycles (bist_cycles),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail)
  );

  logic             lcas_request;
  logic             bist_request;
  logic             cfg_busy;
  logic [3:0]       slice_cfg_valid;
  logic             slice_cfg_write;
  logic [7:0]       slice_cfg_addr;
  logic [31:0]      slice_cfg_wdata;
  logic [3:0]       slice_cfg_wstrb;
  logic [3:0]       slice_cfg_done;
  logic [3:0][31:0] slice_cfg_rdata;

  core_bridge u_core_bridge (
    .clk             (core_clk),
    .rst_n           (north_rst_n),
    .cfg_req         (cfg_req),
    .cfg_slice       (cfg_slice),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_wstrb       (cfg_wstrb),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .lcas_req        (lcas_req),
    .lcas_ack        (lcas_ack),
    .bist_req        (bist_req),
    .bist_ack        (bist_ack),
    .lcas_request    (lcas_request),
    .bist_request    (bist_request),
    .cfg_busy        (cfg_busy),
    .slice_cfg_valid (slice_cfg_valid),
    .slice_cfg_write (slice_cfg_write),
    .slice_cfg_addr  (slice_cfg_addr),
    .slice_cfg_wdata (slice_cfg_wdata),
    .slice_cfg_wstrb (slice_cfg_wstrb),
    .slice_cfg_done  (slice_cfg_done),
    .slice_cfg_rdata (slice_cfg_rdata)
  );

  logic       fp_frame;
  logic       fp_mframe;
  logic       half_point;
  logic [3:0] mframe;
  logic [3:0] lcas_arm;
  logic [3:0] lcas_pending;

  frame_timing u_frame_timing (
    .clk        (core_clk),
    .rst_n      (frame_rst_n),
    .fp_frame   (fp_frame),
    .fp_mframe  (fp_mframe),
    .half_point (half_point),
    .mframe     (mframe)
  );

  lcas_seq u_lcas_seq (
    .clk          (core_clk),
    .rst_n        (north_rst_n),
    .request      (lcas_request),
    .half_point   (half_point),
    .lcas_pending (lcas_pending),
    .lcas_arm     (lcas_arm),
    .busy         (lcas_busy)
  );

  logic            quiesce;
  logic            bist_active;
  logic            bist_start;
  logic [3:0]      engine_done;
  logic [3:0][6:0] engine_fail;
  logic [3:0]      relay_idle;
  logic [3:0]      slice_idle;                 // driven by the test, as the slices' own flags

  bist_seq u_bist_seq (
    .clk           (core_clk),
    .rst_n         (north_rst_n),
    .request       (bist_request),
    .slice_idle    (relay_idle),
    .station_empty (4'hF),
    .buffer_empty  (4'hF),
    .cfg_busy      (cfg_busy),
    .engine_done   (engine_done),
    .engine_fail   (engine_fail),
    .quiesce       (quiesce),
    .bist_active   (bist_active),
    .bist_start    (bist_start),
    .busy          (bist_busy),
    .done          (bist_finished),
    .result        (bist_result),
    .cycles        (bist_cycles)
  );

  // SLICES
  int         cfg_latency [4];
  int         bist_length;
  logic [6:0] fail_pattern [4];

  logic [3:0]       west_rst_n;
  logic [3:0]       slice_rst_n;
  logic [3:0]       west_cfg_valid;
  logic [3:0]       west_cfg_write;
  logic [3:0][7:0]  west_cfg_addr;
  logic [3:0][31:0] west_cfg_wdata;
  logic [3:0][3:0]  west_cfg_wstrb;
  logic [3:0]       west_cfg_done;
  logic [3:0][31:0] west_cfg_rdata;
  logic [3:0]       west_lcas_arm;
  logic [3:0]       west_mframe;
  logic [3:0]       west_lcas_pending;
  logic [3:0]       west_page;
  logic [3:0]       west_bist_active;
  logic [3:0]       west_bist_start;
  logic [3:0]       west_bist_done;
  logic [3:0][6:0]  west_bist_fail;

  // RESET SKEW
  // The reset reaches each relay and slice through its own wire, delayed by
  // up to one core cycle per seed, so the groups leave reset in different
  // cycles as they may on the die.
  real              west_skew [4];
  real              slice_skew [4];
  logic [3:0]       west_rst_in = '0;
  logic [3:0]       slice_rst_in = '0;

  for (genvar s = 0; s < 4; s++) begin : g_slice
    always @(core_rst_n) begin
      west_rst_in[s] <= #(west_skew[s]) core_rst_n;
      slice_rst_in[s] <= #(slice_skew[s]) core_rst_n;
    end

    cell_rst_sync u_west_rst_sync (
      .clk       (core_clk),
      .rst_n     (west_rst_in[s]),
      .test_mode (1'b0),
      .rst_n_out (west_rst_n[s])
    );

    slice_relay u_relay (
      .clk                (core_clk),
      .rst_n              (west_rst_n[s]),
      .cfg_valid          (slice_cfg_valid[s]),
      .cfg_write          (slice_cfg_write),
      .cfg_addr           (slice_cfg_addr),
      .cfg_wdata          (slice_cfg_wdata),
      .cfg_wstrb          (slice_cfg_wstrb),
      .lcas_arm           (lcas_arm[s]),
      .mframe             (mframe[s]),
      .bist_active        (bist_active),
      .bist_start         (bist_start),
      .cfg_done           (slice_cfg_done[s]),
      .cfg_rdata          (slice_cfg_rdata[s]),
      .lcas_pending       (lcas_pending[s]),
      .page               (page[s]),
      .bist_done          (engine_done[s]),
      .bist_fail          (engine_fail[s]),
      .idle               (relay_idle[s]),
      .slice_cfg_valid    (west_cfg_valid[s]),
      .slice_cfg_write    (west_cfg_write[s]),
      .slice_cfg_addr     (west_cfg_addr[s]),
      .slice_cfg_wdata    (west_cfg_wdata[s]),
      .slice_cfg_wstrb    (west_cfg_wstrb[s]),
      .slice_lcas_arm     (west_lcas_arm[s]),
      .slice_mframe       (west_mframe[s]),
      .slice_bist_active  (west_bist_active[s]),
      .slice_bist_start   (west_bist_start[s]),
      .slice_cfg_done     (west_cfg_done[s]),
      .slice_cfg_rdata    (west_cfg_rdata[s]),
      .slice_lcas_pending (west_lcas_pending[s]),
      .slice_page         (west_page[s]),
      .slice_bist_done    (west_bist_done[s]),
      .slice_bist_fail    (west_bist_fail[s]),
      .slice_idle         (slice_idle[s])
    );

    cell_rst_sync u_slice_rst_sync (
      .clk       (core_clk),
      .rst_n     (slice_rst_in[s]),
      .test_mode (1'b0),
      .rst_n_out (slice_rst_n[s])
    );

    slice_model #(
      .SLICE (s)
    ) u_slice (
      .clk          (core_clk),
      .rst_n        (slice_rst_n[s]),
      .cfg_valid    (west_cfg_valid[s]),
      .cfg_write    (west_cfg_write[s]),
      .cfg_addr     (west_cfg_addr[s]),
      .cfg_wdata    (west_cfg_wdata[s]),
      .cfg_wstrb    (west_cfg_wstrb[s]),
      .cfg_done     (west_cfg_done[s]),
      .cfg_rdata    (west_cfg_rdata[s]),
      .lcas_arm     (west_lcas_arm[s]),
      .mframe       (west_mframe[s]),
      .lcas_pending (west_lcas_pending[s]),
      .page         (west_page[s]),
      .bist_active  (west_bist_active[s]),
      .bist_start   (west_bist_start[s]),
      .bist_done    (west_bist_done[s]),
      .bist_fail    (west_bist_fail[s]),
      .cfg_latency  (cfg_latency[s]),
      .bist_length  (bist_length),
      .fail_pattern (fail_pattern[s])
    );
  end

  // FRAME PULSES
  // A frame every 8 cycles and a multiframe of 16 frames, so the half point
  // is frame 8.
  localparam int FRAME_CYCLES = 8;
  localparam int MFRAME_FRAMES = 16;

  int frame_timer;
  int frame_index;
  int half_edge;

  always @(posedge core_clk) begin
    fp_frame  <= 1'b0;
    fp_mframe <= 1'b0;
    half_edge <= half_edge + 1;
    frame_timer <= frame_timer == FRAME_CYCLES - 1 ? 0 : frame_timer + 1;
    if (frame_timer == FRAME_CYCLES - 1) begin
      frame_index <= frame_index == MFRAME_FRAMES - 1 ? 0 : frame_index + 1;
      fp_frame    <= 1'b1;
      fp_mframe   <= frame_index == MFRAME_FRAMES - 1;
      if (frame_index == MFRAME_FRAMES / 2 - 1) begin
        half_edge <= 0;
      end
    end
  end

  // MONITORS
  int   errors;
  int   arms;
  logic bist_done_last;
  logic bist_fail_last;

  // The arm passes the frame timing's input and half-point registers, the
  // sequencer's receive and arm registers and the relay, so it reaches the
  // slices five edges after the frame pulse.
  localparam int ARM_EDGES = 5;

  always @(posedge core_clk) begin
    if (core_rst_n && west_lcas_arm != 4'h0) begin
      arms <= arms + 1;
      if (west_lcas_arm != 4'hF) begin
        $error("arm reached only slices %b", west_lcas_arm);
        errors++;
      end
      if (half_edge != ARM_EDGES) begin
        $error("arm %0d edges after the half-multiframe frame pulse, expected %0d", half_edge, ARM_EDGES);
        errors++;
      end
    end
  end

  // Every pulse and level that the four slices must see together arrives at
  // their west edges in one cycle.
  always @(posedge core_clk) begin
    if (core_rst_n && &west_rst_n) begin
      if (west_mframe != 4'h0 && west_mframe != 4'hF) begin
        $error("multiframe pulse reached only slices %b", west_mframe);
        errors++;
      end
      if (west_bist_active != 4'h0 && west_bist_active != 4'hF) begin
        $error("bist_active reached only slices %b", west_bist_active);
        errors++;
      end
      if (west_bist_start != 4'h0 && west_bist_start != 4'hF) begin
        $error("bist_start reached only slices %b", west_bist_start);
        errors++;
      end
    end
  end

  // A request still high several pclk edges into a core reset would be taken
  // when the core leaves it.
  int core_reset_edges;

  always @(posedge pclk) begin
    core_reset_edges <= core_rst_n ? 0 : core_reset_edges + 1;
    if (core_reset_edges >= 5 && cfg_req) begin
      $error("cfg_req still high %0d pclk edges into a core reset", core_reset_edges);
      errors++;
    end
  end

  // Every command that the bridge sends to a slice while a test watches must
  // be the one that test launched, whole.
  logic        watch_commands;
  logic [1:0]  expected_slice;
  logic [7:0]  expected_addr;
  logic [31:0] expected_wdata;
  int          commands_seen;

  always @(posedge core_clk) begin
    if (watch_commands && slice_cfg_valid != 4'h0) begin
      commands_seen <= commands_seen + 1;
      if (slice_cfg_valid != 4'(1 << expected_slice) || slice_cfg_write !== 1'b1
          || slice_cfg_addr !== expected_addr || slice_cfg_wdata !== expected_wdata
          || slice_cfg_wstrb !== 4'hF) begin
        $error("bridge sent slices %b write %b word %h data %h strobes %b, launched slice %0d word %h data %h",
               slice_cfg_valid, slice_cfg_write, slice_cfg_addr, slice_cfg_wdata, slice_cfg_wstrb,
               expected_slice, expected_addr, expected_wdata);
        errors++;
      end
    end
  end

  always @(posedge pclk) begin
    bist_done_last <= bist_done;
    bist_fail_last <= bist_fail;
    if (presetn && bist_done && !bist_done_last && bist_fail !== bist_fail_last) begin
      $error("bist_fail changed in the cycle that bist_done rose");
      errors++;
    end
  end

  // APB MASTER
  int core_waits_min;
  int core_waits_max;

  task automatic apb_now(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                         input logic [3:0] strb, output logic [31:0] rdata, output logic err,
                         output int waits);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = wdata;
    pstrb   = write ? strb : 4'd0;
    @(negedge pclk);
    penable = 1'b1;
    waits   = 0;
    while (!pready) begin
      @(negedge pclk);
      waits++;
      if (waits > 100) begin
        $fatal(1, "no pready for %h", addr);
      end
    end
    rdata = prdata;
    err   = pslverr;
    @(posedge pclk);
    #1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  // As apb_now, but gives up after limit wait states and leaves the bus idle.
  task automatic apb_bounded(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                             input logic [3:0] strb, input int limit, output logic [31:0] rdata,
                             output logic err, output logic answered);
    int waits;
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = wdata;
    pstrb   = write ? strb : 4'd0;
    @(negedge pclk);
    penable = 1'b1;
    waits   = 0;
    while (!pready && waits < limit) begin
      @(negedge pclk);
      waits++;
    end
    answered = pready;
    rdata    = prdata;
    err      = pslverr;
    @(posedge pclk);
    #1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                     input logic [3:0] strb, output logic [31:0] rdata, output logic err,
                     output int waits);
    @(negedge pclk);
    apb_now(write, addr, wdata, strb, rdata, err, waits);
  endtask

  function automatic logic is_core(input logic [11:0] addr);
    return addr[11] || addr[11:8] == 4'h1;
  endfunction

  // A core register answers after 4 to 12 wait states.
  localparam int CORE_WAITS_MIN = 4;
  localparam int CORE_WAITS_MAX = 12;

  task automatic note_waits(input logic [11:0] addr, input logic err, input int waits);
    if (is_core(addr) && !err) begin
      core_waits_min = waits < core_waits_min ? waits : core_waits_min;
      core_waits_max = waits > core_waits_max ? waits : core_waits_max;
      if (waits < CORE_WAITS_MIN || waits > CORE_WAITS_MAX) begin
        $error("%h answered after %0d wait states", addr, waits);
        errors++;
      end
    end else if (waits != 0) begin
      $error("%h answered after %0d wait states", addr, waits);
      errors++;
    end
  endtask

  task automatic check_read(input logic [11:0] addr, input logic [31:0] expected, input logic expect_err);
    logic [31:0] rdata;
    logic        err;
    int          waits;
    apb(1'b0, addr, '0, '0, rdata, err, waits);
    note_waits(addr, err, waits);
    if (err !== expect_err || rdata !== expected) begin
      $error("read %h: %h err %b, expected %h err %b", addr, rdata, err, expected, expect_err);
      errors++;
    end
  endtask

  task automatic check_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                             input logic expect_err);
    logic [31:0] rdata;
    logic        err;
    int          waits;
    apb(1'b1, addr, data, strb, rdata, err, waits);
    note_waits(addr, err, waits);
    if (err !== expect_err) begin
      $error("write %h: err %b, expected %b", addr, err, expect_err);
      errors++;
    end
  endtask

  task automatic read_value(input logic [11:0] addr, output logic [31:0] rdata);
    logic err;
    int   waits;
    apb(1'b0, addr, '0, '0, rdata, err, waits);
    note_waits(addr, err, waits);
  endtask

  function automatic int slice_writes();
    return g_slice[0].u_slice.writes + g_slice[1].u_slice.writes + g_slice[2].u_slice.writes
         + g_slice[3].u_slice.writes;
  endfunction

  function automatic int slice_accesses();
    return g_slice[0].u_slice.accesses + g_slice[1].u_slice.accesses + g_slice[2].u_slice.accesses
         + g_slice[3].u_slice.accesses;
  endfunction

  function automatic logic [31:0] order_word(input int s, input int w);
    case (s)
      0: return g_slice[0].u_slice.order[w];
      1: return g_slice[1].u_slice.order[w];
      2: return g_slice[2].u_slice.order[w];
      default: return g_slice[3].u_slice.order[w];
    endcase
  endfunction

  function automatic logic [11:0] order_addr(input int s, input int w);
    return 12'h800 + 12'(s * 12'h200) + 12'(4 * w);
  endfunction

  function automatic logic [11:0] slice_addr(input int s, input int offset);
    return 12'h100 + 12'(s * 12'h40) + 12'(offset);
  endfunction

  // RESET TASKS
  task automatic reset_both();
    core_rst_n = 1'b0;
    presetn    = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    presetn    = 1'b1;
    repeat (4) @(posedge pclk);
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    logic        err;
    int          waits;
    int          polls;
    polls = 0;
    do begin
      apb(1'b0, 12'h008, '0, '0, status, err, waits);
      if (err || waits > 2) begin
        $error("STATUS after a reset: err %b after %0d wait states", err, waits);
        errors++;
      end
      polls++;
      if (polls > 50) begin
        $fatal(1, "core_reset stays set");
      end
    end while (status[4]);
  endtask

  // TESTS
  logic [3:0] page_before;

  task automatic test_map();
    logic [11:0] unlisted [16];
    int          count_then;
    $display("register map and errors");
    check_read(12'h000, 32'h5643_0100, 1'b0);
    check_read(12'h008, 32'h0, 1'b0);
    check_read(12'h014, 32'h0, 1'b0);
    check_read(12'h024, 32'h0, 1'b0);
    check_read(12'h010, 32'h0, 1'b0);
    check_read(12'h020, 32'h0, 1'b0);
    check_write(12'h000, 32'hFFFF_FFFF, 4'hF, 1'b0);
    check_read(12'h000, 32'h5643_0100, 1'b0);
    unlisted = '{12'h004, 12'h00C, 12'h018, 12'h01C, 12'h030, 12'h0FC, 12'h118, 12'h11C,
                 12'h128, 12'h13C, 12'h1FC, 12'h200, 12'h7FC, 12'h802, 12'h101, 12'h001};
    count_then = slice_accesses();
    foreach (unlisted[i]) begin
      check_read(unlisted[i], 32'h0, 1'b1);
      check_write(unlisted[i], 32'h1, 4'hF, 1'b1);
    end
    if (slice_accesses() != count_then) begin
      $error("an unlisted address reached a slice");
      errors++;
    end
  endtask

  task automatic test_core_registers();
    logic [31:0] data;
    $display("core registers");
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 4; k++) begin
        int w;
        w = (k == 0) ? 0 : (k == 3) ? 127 : int'($urandom_range(1, 126));
        data = $urandom;
        check_write(order_addr(s, w), data, 4'hF, 1'b0);
        check_read(order_addr(s, w), data, 1'b0);
        if (order_word(s, w) !== data) begin
          $error("slice %0d order word %0d not written", s, w);
          errors++;
        end
        check_write(order_addr(s, w), 32'hAAAA_5555, 4'b0011, 1'b0);
        check_read(order_addr(s, w), {data[31:16], 16'h5555}, 1'b0);
        check_write(order_addr(s, w), 32'h1234_FFFF, 4'b1100, 1'b0);
        check_read(order_addr(s, w), 32'h1234_5555, 1'b0);
      end
      for (int i = 0; i < 6; i++) begin
        data = $urandom;
        check_write(slice_addr(s, 4 * i), data, 4'hF, 1'b0);
        check_write(slice_addr(s, 4 * i), 32'h0, 4'b0100, 1'b0);
        check_read(slice_addr(s, 4 * i), data & 32'hFF00_FFFF, 1'b0);
      end
      check_read(slice_addr(s, 'h20), 32'h1000_0000 + s, 1'b0);
      check_write(slice_addr(s, 'h20), 32'h5, 4'h0, 1'b0);
      check_read(slice_addr(s, 'h20), 32'h0, 1'b0);
      check_read(slice_addr(s, 'h24), 32'h2000_0000 + s, 1'b0);
      check_write(slice_addr(s, 'h24), 32'h5, 4'hF, 1'b0);
      check_read(slice_addr(s, 'h24), 32'h0, 1'b0);
    end
  endtask

  task automatic test_lcas();
    logic [31:0] data;
    logic [31:0] kept;
    int          count_then;
    int          polls;
    $display("page switch");
    arms = 0;
    read_value(order_addr(2, 5), kept);
    check_write(12'h010, 32'h0, 4'hF, 1'b0);
    read_value(12'h008, data);
    if (data[1:0] !== 2'b00) begin
      $error("STATUS %h before the switch request", data);
      errors++;
    end
    check_write(12'h010, 32'h1, 4'hF, 1'b0);
    read_value(12'h008, data);
    if (data[1:0] !== 2'b01) begin
      $error("STATUS %h right after the switch request", data);
      errors++;
    end
    count_then = slice_writes();
    check_write(order_addr(2, 5), 32'hFFFF_0000, 4'hF, 1'b1);
    check_read(order_addr(2, 5), kept, 1'b0);
    check_write(12'h010, 32'h1, 4'hF, 1'b1);
    check_write(12'h020, 32'h1, 4'hF, 1'b1);
    check_write(12'h010, 32'h0, 4'hF, 1'b0);
    check_write(slice_addr(1, 0), 32'h3, 4'hF, 1'b0);
    check_read(slice_addr(1, 0), 32'h3, 1'b0);
    if (slice_writes() != count_then + 1) begin
      $error("a refused write reached a slice");
      errors++;
    end
    polls = 0;
    do begin
      read_value(12'h014, data);
      polls++;
      if (polls > 2000) begin
        $fatal(1, "page switch never finished");
      end
    end while (data[0]);
    if (data[7:4] !== ~page_before) begin
      $error("pages %b after the switch, expected %b", data[7:4], ~page_before);
      errors++;
    end
    page_before = data[7:4];
    if (arms != 1) begin
      $error("%0d arm pulses, expected 1", arms);
      errors++;
    end
    check_write(order_addr(2, 5), 32'h0BAD_F00D, 4'hF, 1'b0);
    check_read(order_addr(2, 5), 32'h0BAD_F00D, 1'b0);
  endtask

  task automatic test_bist(input logic [27:0] expected_result, input int idle_delay);
    logic [31:0] data;
    int          polls;
    $display("BIST, expected result %h", expected_result);
    for (int s = 0; s < 4; s++) begin
      fail_pattern[s] = expected_result[7*s +: 7];
    end
    slice_idle = 4'b1010;
    check_write(12'h020, 32'h1, 4'hF, 1'b0);
    check_read(12'h024, 32'h1, 1'b0);
    check_read(12'h008, 32'h2, 1'b0);
    check_read(order_addr(0, 1), 32'h0, 1'b1);
    check_write(order_addr(0, 1), 32'h0, 4'hF, 1'b1);
    check_write(slice_addr(3, 0), 32'h0, 4'hF, 1'b1);
    check_read(slice_addr(3, 'h20), 32'h0, 1'b1);
    check_read(slice_addr(3, 'h24), 32'h0, 1'b1);
    check_write(12'h010, 32'h1, 4'hF, 1'b1);
    check_write(12'h020, 32'h1, 4'hF, 1'b1);
    repeat (idle_delay) @(posedge core_clk);
    if (bist_active) begin
      $error("bist_active rose before the slices were idle");
      errors++;
    end
    slice_idle = 4'b1111;

    // Done must never be seen without its result, at any poll.
    polls = 0;
    do begin
      read_value(12'h024, data);
      polls++;
      if (polls > 5000) begin
        $fatal(1, "BIST never finished");
      end
      if (data[1] && data[2] !== (expected_result != 0)) begin
        $error("BIST_STATUS %h: done without the right fail bit", data);
        errors++;
      end
    end while (!data[1]);
    check_read(12'h028, {4'h0, expected_result}, 1'b0);
    if (bist_done !== 1'b1 || bist_fail !== (expected_result != 0)) begin
      $error("bist_done %b bist_fail %b on the ports", bist_done, bist_fail);
      errors++;
    end
    read_value(12'h02C, data);
    $display("BIST_CYCLES %0d", data);
    if (data < bist_length || data > bist_length + 200) begin
      $error("BIST_CYCLES %0d out of range", data);
      errors++;
    end
    polls = 0;
    do begin
      read_value(12'h008, data);
      polls++;
      if (polls > 100) begin
        $fatal(1, "bist_busy never fell");
      end
      if (!data[2]) begin
        $error("STATUS %h: done fell before busy", data);
        errors++;
      end
    end while (data[1]);
    check_read(12'h008, {28'h0, expected_result != 0, 3'b100}, 1'b0);
    check_write(order_addr(0, 1), 32'h0, 4'hF, 1'b0);
  endtask

  task automatic test_core_reset();
    logic [31:0] rdata;
    logic        err;
    int          waits;
    logic [31:0] kept;
    $display("core reset alone");
    read_value(order_addr(1, 9), kept);
    check_write(slice_addr(1, 4), 32'hFF, 4'hF, 1'b0);
    fork
      begin
        cfg_latency[1] = 30;
        apb(1'b0, order_addr(1, 9), '0, '0, rdata, err, waits);
        if (!err) begin
          $error("access cut by a core reset answered without PSLVERR");
          errors++;
        end
      end
      begin
        #(4 * PCLK_NS + 3.3);
        core_rst_n = 1'b0;
      end
    join
    cfg_latency[1] = 2;
    check_read(12'h008, 32'h10, 1'b0);
    check_read(12'h000, 32'h5643_0100, 1'b0);
    check_read(order_addr(1, 9), 32'h0, 1'b1);
    check_write(slice_addr(0, 0), 32'h0, 4'hF, 1'b1);
    check_write(12'h010, 32'h1, 4'hF, 1'b1);
    check_write(12'h020, 32'h1, 4'hF, 1'b1);
    check_write(12'h010, 32'h0, 4'hF, 1'b1);
    if (bist_done || bist_fail) begin
      $error("BIST status ports still set during a core reset");
      errors++;
    end
    #(RESET_NS);
    @(negedge pclk);
    core_rst_n = 1'b1;
    apb_now(1'b0, order_addr(1, 9), '0, '0, rdata, err, waits);
    if (!err && rdata !== kept) begin
      $error("first access after the core reset read %h", rdata);
      errors++;
    end
    wait_core_ready();
    check_read(order_addr(1, 9), kept, 1'b0);
    check_read(slice_addr(1, 4), 32'h0, 1'b0);
    check_read(12'h028, 32'h0, 1'b0);
    check_read(12'h008, 32'h0, 1'b0);

    // A switch request that meets a core reset before its acknowledge is
    // dropped, and no switch follows the release.
    arms = 0;
    fork
      check_write(12'h010, 32'h1, 4'hF, 1'b0);
      begin
        @(negedge pclk);
        @(posedge pclk);
        #2;
        core_rst_n = 1'b0;
      end
    join
    #(RESET_NS);
    core_rst_n = 1'b1;
    wait_core_ready();
    repeat (3 * FRAME_CYCLES * MFRAME_FRAMES) @(posedge core_clk);
    check_read(12'h014, {24'h0, page, 4'h0}, 1'b0);
    if (arms != 0) begin
      $error("a switch request cut by a core reset still armed the slices");
      errors++;
    end
  endtask

  task automatic test_apb_reset();
    logic [31:0] rdata;
    logic        err;
    int          waits;
    logic [31:0] data;
    int          polls;
    $display("APB reset alone, during a BIST run");
    for (int s = 0; s < 4; s++) begin
      fail_pattern[s] = '0;
    end
    fail_pattern[2] = 7'h10;
    check_write(12'h020, 32'h1, 4'hF, 1'b0);
    repeat (20) @(posedge pclk);
    #3.1;
    presetn = 1'b0;
    #1;
    if (pready || bist_done || bist_fail) begin
      $error("pready or BIST status high during the APB reset");
      errors++;
    end
    #(RESET_NS);
    @(negedge pclk);
    presetn = 1'b1;
    apb_now(1'b0, 12'h008, '0, '0, rdata, err, waits);
    if (err || rdata !== 32'h2 || waits < 1) begin
      $error("first access after the APB reset: STATUS %h err %b after %0d waits", rdata, err, waits);
      errors++;
    end
    check_read(12'h000, 32'h5643_0100, 1'b0);
    check_read(12'h024, 32'h1, 1'b0);
    polls = 0;
    do begin
      read_value(12'h024, data);
      polls++;
      if (polls > 5000) begin
        $fatal(1, "BIST run lost by the APB reset");
      end
    end while (!data[1]);
    check_read(12'h028, {4'h0, 7'h0, 7'h10, 14'h0}, 1'b0);
    if (!bist_fail) begin
      $error("bist_fail low after the run");
      errors++;
    end
    do begin
      read_value(12'h024, data);
    end while (data[0]);

    // An APB reset after the run clears the ports for good, and the first
    // access after it still reads the last result.
    presetn = 1'b0;
    #(RESET_NS);
    @(negedge pclk);
    presetn = 1'b1;
    apb_now(1'b0, 12'h028, '0, '0, rdata, err, waits);
    if (err || rdata !== {4'h0, 7'h0, 7'h10, 14'h0}) begin
      $error("first access after the APB reset: BIST_RESULT %h err %b", rdata, err);
      errors++;
    end
    check_read(12'h024, 32'h0, 1'b0);
    check_read(12'h028, {4'h0, 7'h0, 7'h10, 14'h0}, 1'b0);
    if (bist_done || bist_fail) begin
      $error("BIST status ports set again after an APB reset");
      errors++;
    end
  endtask

  // Each kind of reset is applied at every offset of one configuration
  // write, at 200 ns, and one more write must then complete.
  logic transfer_done;

  task automatic test_reset_sweep(input int kind, input int offsets);
    logic [31:0] rdata;
    logic        err;
    int          waits;
    int          count_then;
    logic [11:0] addr;
    logic [31:0] data;
    $display("reset sweep, %s", kind == 0 ? "core" : kind == 1 ? "APB" : "both");
    for (int k = 0; k < offsets; k++) begin
      addr   = order_addr(k % 4, 64 + k % 64);
      data   = $urandom;
      count_then = slice_writes();
      transfer_done = 1'b0;
      fork
        begin
          apb(1'b1, addr, data, 4'hF, rdata, err, waits);
          transfer_done = 1'b1;
          if (kind == 0 && !err && order_word(k % 4, 64 + k % 64) !== data) begin
            $error("offset %0d: write answered but not done", k);
            errors++;
          end
        end
      join_none
      #(PCLK_NS / 2.0 + 2.1 * k);
      if (kind != 1) core_rst_n = 1'b0;
      if (kind != 0) begin
        presetn = 1'b0;
        disable fork;
        psel    = 1'b0;
        penable = 1'b0;
      end
      #(RESET_NS);
      if (kind == 2 && k % 2 == 1) begin
        presetn = 1'b1;
        #(1.3 * k);
        core_rst_n = 1'b1;
      end else begin
        core_rst_n = 1'b1;
        if (kind == 2) #(1.3 * k);
        presetn = 1'b1;
      end
      if (kind == 0) begin
        wait (transfer_done);
      end
      wait_core_ready();
      if (slice_writes() > count_then + 1) begin
        $error("offset %0d: the write was done %0d times", k, slice_writes() - count_then);
        errors++;
      end
      count_then = slice_writes();
      data   = $urandom;
      check_write(order_addr(k % 4, k % 64), data, 4'hF, 1'b0);
      check_read(order_addr(k % 4, k % 64), data, 1'b0);
      if (slice_writes() != count_then + 1) begin
        $error("offset %0d: %0d writes after recovery", k, slice_writes() - count_then);
        errors++;
      end
    end
  endtask

  // Bit 0 of LCAS_CTRL and BIST_CTRL acts only when its byte lane is written.
  task automatic test_strobes();
    $display("control writes without byte lane 0");
    check_write(12'h020, 32'hFFFF_FFFF, 4'hE, 1'b0);
    check_read(12'h008, 32'h0, 1'b0);
    check_write(12'h010, 32'hFFFF_FFFF, 4'hE, 1'b0);
    check_read(12'h008, 32'h0, 1'b0);
    check_write(12'h020, 32'hFFFF_FFFF, 4'h0, 1'b0);
    check_write(12'h010, 32'hFFFF_FFFF, 4'h0, 1'b0);
    repeat (4) @(posedge pclk);
    check_read(12'h008, 32'h0, 1'b0);
    check_read(12'h024, 32'h0, 1'b0);
    check_read(12'h014, {24'h0, page_before, 4'h0}, 1'b0);
  endtask

  // A core reset that falls just inside the setup window of a pclk edge must
  // reach no register of the APB domain at that edge or the next, since only
  // the first stage of a synchronizer may take it. Zero-delay simulation
  // gives every register that takes the view as data its new value at once,
  // so an early answer shows such a register.
  localparam real APERTURE_NS = 0.05;

  task automatic test_reset_aperture();
    logic [31:0] rdata;
    logic        err;
    int          waits;
    logic [31:0] kept;
    logic [31:0] status;
    logic [44:0] registers_then;
    logic [44:0] registers_now;
    int          count_then;
    $display("core reset inside a pclk setup window");

    // Waiting access
    read_value(order_addr(1, 20), kept);
    count_then = slice_writes();
    cfg_latency[1] = 40;
    fork
      begin
        apb(1'b1, order_addr(1, 20), ~kept, 4'hF, rdata, err, waits);
        if (!err) begin
          $error("write waiting when the core reset came answered without PSLVERR");
          errors++;
        end
      end
      begin
        wait (cfg_req === 1'b1);
        repeat (2) @(posedge pclk);
        #(PCLK_NS - APERTURE_NS);
        registers_then = {pready, pslverr, prdata, cfg_req, lcas_req, bist_req, bist_done, bist_fail, u_apb_regs.state};
        core_rst_n = 1'b0;
        for (int edge_count = 1; edge_count <= 2; edge_count++) begin
          @(posedge pclk);
          #(APERTURE_NS * 2.0);
          registers_now = {pready, pslverr, prdata, cfg_req, lcas_req, bist_req, bist_done, bist_fail, u_apb_regs.state};
          if (registers_now !== registers_then) begin
            $error("a core reset %0.2f ns before a pclk edge changed APB registers %h to %h at edge %0d",
                   APERTURE_NS, registers_then, registers_now, edge_count);
            errors++;
          end
        end
      end
    join
    cfg_latency[1] = 2;
    #(RESET_NS);
    @(negedge pclk);
    core_rst_n = 1'b1;
    wait_core_ready();
    check_read(order_addr(1, 20), kept, 1'b0);
    if (slice_writes() != count_then) begin
      $error("the write refused by the core reset reached a slice");
      errors++;
    end

    // STATUS read answered at the edge the reset falls before, with only
    // the synchronized busy flag of a BIST run high. The slices stay busy,
    // so the run waits in its drain and no engine is cut.
    slice_idle = 4'h0;
    check_write(12'h020, 32'h1, 4'hF, 1'b0);
    repeat (16) @(posedge pclk);
    read_value(12'h008, status);
    if (status[4:0] !== 5'b00010) begin
      $error("STATUS %h before the aperture read", status);
      errors++;
    end
    @(negedge pclk);
    fork
      apb_now(1'b0, 12'h008, '0, '0, rdata, err, waits);
      begin
        #(PCLK_NS / 2.0 - APERTURE_NS);
        core_rst_n = 1'b0;
      end
    join
    if (err || waits != 0 || rdata[4:0] !== status[4:0]) begin
      $error("STATUS answered at the edge after a core reset %0.2f ns before it: %h err %b, expected %h",
             APERTURE_NS, rdata, err, status);
      errors++;
    end
    slice_idle = 4'hF;
    #(RESET_NS);
    @(negedge pclk);
    core_rst_n = 1'b1;
    wait_core_ready();
    check_read(12'h008, 32'h0, 1'b0);
  endtask

  // The reset may reach the state and the request on different pclk edges.
  // Forcing the request to miss the edge at which the state answers stands
  // in for that, and the request must still fall before the core leaves
  // reset, so that the refused write is never done and later accesses go on.
  task automatic test_request_skew();
    logic [31:0] rdata;
    logic        err;
    int          waits;
    logic [31:0] kept;
    logic        answered;
    int          count_then;
    $display("core reset reaching the request one edge late");
    read_value(order_addr(3, 33), kept);
    count_then = slice_writes();
    cfg_latency[3] = 40;
    fork
      begin
        apb(1'b1, order_addr(3, 33), ~kept, 4'hF, rdata, err, waits);
        if (!err) begin
          $error("write cut by the core reset answered without PSLVERR");
          errors++;
        end
      end
      begin
        wait (cfg_req === 1'b1);
        repeat (2) @(posedge pclk);
        #(PCLK_NS / 2.0);
        force u_apb_regs.cfg_req = 1'b1;
        core_rst_n = 1'b0;
        wait (pready === 1'b1);
        #1;
        release u_apb_regs.cfg_req;
      end
    join
    cfg_latency[3] = 2;
    repeat (4) @(posedge pclk);
    #1;
    if (cfg_req !== 1'b0) begin
      $error("cfg_req still high in the core reset after the refused write");
      errors++;
    end
    #(RESET_NS);
    @(negedge pclk);
    core_rst_n = 1'b1;
    repeat (10) @(posedge pclk);
    apb_bounded(1'b0, order_addr(3, 33), '0, '0, 100, rdata, err, answered);
    if (!answered) begin
      $error("core access after the core reset never answered");
      errors++;
      presetn = 1'b0;
      #(RESET_NS);
      presetn = 1'b1;
      repeat (4) @(posedge pclk);
    end
    wait_core_ready();
    check_read(order_addr(3, 33), kept, 1'b0);
    if (slice_writes() != count_then) begin
      $error("the write refused by the core reset was done after it");
      errors++;
    end
  endtask

  // A core reset that drops the acknowledge of a read after the APB side has
  // taken it must not clear the word that the read returns.
  task automatic test_read_under_reset();
    logic [31:0] rdata;
    logic        err;
    int          waits;
    logic [31:0] kept;
    $display("core reset as a read is acknowledged");
    for (int lag = 0; lag < 3; lag++) begin
      kept = order_word(2, 40 + lag);
      fork
        apb(1'b0, order_addr(2, 40 + lag), '0, '0, rdata, err, waits);
        begin
          wait (cfg_ack === 1'b1);
          repeat (lag) @(posedge pclk);
          #1;
          core_rst_n = 1'b0;
        end
      join
      if (!err && rdata !== kept) begin
        $error("read acknowledged %0d pclk edges before a core reset returned %h, word holds %h", lag, rdata, kept);
        errors++;
      end
      #(RESET_NS);
      @(negedge pclk);
      core_rst_n = 1'b1;
      wait_core_ready();
    end
  endtask

  // An APB reset while the bridge is taking a launched write: the slice gets
  // that write whole or nothing, at each core edge of the capture.
  task automatic test_apb_reset_capture();
    logic [31:0] rdata;
    logic        err;
    int          waits;
    logic [31:0] kept;
    logic [31:0] data;
    int          word;
    int          count_then;
    $display("APB reset under the bridge's capture");
    for (int k = 0; k < 8; k++) begin
      word = 96 + k;
      kept = order_word(2, word);
      data = kept ^ 32'h5A5A_A5A5;
      count_then = slice_writes();
      expected_slice = 2'd2;
      expected_addr  = 8'(word);
      expected_wdata = data;
      commands_seen  = 0;
      watch_commands = 1'b1;
      fork
        apb(1'b1, order_addr(2, word), data, 4'hF, rdata, err, waits);
      join_none
      wait (cfg_req === 1'b1);
      repeat (k / 2) @(posedge core_clk);
      #(1.0 + 3.0 * (k % 2));
      presetn = 1'b0;
      disable fork;
      psel    = 1'b0;
      penable = 1'b0;
      #(RESET_NS);
      @(negedge pclk);
      presetn = 1'b1;
      repeat (4) @(posedge pclk);
      watch_commands = 1'b0;
      if (order_word(2, word) !== kept && order_word(2, word) !== data) begin
        $error("offset %0d: word %0d holds %h, neither %h nor %h", k, word, order_word(2, word), kept, data);
        errors++;
      end
      if (slice_writes() > count_then + 1 || commands_seen > 1) begin
        $error("offset %0d: %0d commands and %0d writes for one launched write", k, commands_seen,
               slice_writes() - count_then);
        errors++;
      end
      wait_core_ready();
      check_read(order_addr(2, word), order_word(2, word), 1'b0);
    end
  endtask

  // RUN
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    pclk_phase = 0.37 * (seed % 17);
    errors         = 0;
    arms           = 0;
    core_waits_min = 1000;
    core_waits_max = 0;
    bist_length    = 400;
    page_before    = 4'h0;
    slice_idle     = 4'hF;
    frame_timer    = 0;
    frame_index    = 0;
    half_edge      = 100;
    watch_commands = 1'b0;
    commands_seen  = 0;
    core_reset_edges = 0;
    for (int s = 0; s < 4; s++) begin
      cfg_latency[s]  = s + 1;
      west_skew[s]    = CORE_NS * $urandom_range(99) / 100.0;
      slice_skew[s]   = CORE_NS * $urandom_range(99) / 100.0;
      fail_pattern[s] = '0;
    end
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = '0;
    pwdata  = '0;
    pstrb   = '0;
    core_rst_n = 1'b0;
    presetn    = 1'b0;
    #(RESET_NS + 3.0);
    presetn    = 1'b1;
    #5.0;
    core_rst_n = 1'b1;
    repeat (4) @(posedge pclk);

    test_map();
    test_strobes();
    test_core_registers();
    test_lcas();
    test_bist(28'h0A0_0200, 30);
    test_bist(28'h0, 0);
    test_lcas();
    test_core_reset();
    test_reset_aperture();
    test_request_skew();
    test_read_under_reset();
    test_apb_reset();
    test_apb_reset_capture();
    test_reset_sweep(0, 90);
    test_reset_sweep(1, 90);
    test_reset_sweep(2, 90);
    reset_both();
    test_core_registers();
    test_bist(28'h800_0001, 5);

    $display("core access wait states %0d to %0d", core_waits_min, core_waits_max);
    errors += g_slice[0].u_slice.errors + g_slice[1].u_slice.errors + g_slice[2].u_slice.errors
            + g_slice[3].u_slice.errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "watchdog");
  end

endmodule
