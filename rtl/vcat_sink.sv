// VCAT sink byte reassembler: four slices and the shared logic at the top.
module vcat_sink
  import vcat_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   pclk,
  input  logic                   core_rst_n,
  input  logic                   presetn,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // ALIGNER BEATS
  input  logic                   al0_valid,
  output logic                   al0_ready,
  input  logic [127:0]           al0_data,
  input  logic [7:0]             al0_group,
  input  logic [7:0]             al0_seq,
  input  logic                   al0_mfs,
  input  logic                   al1_valid,
  output logic                   al1_ready,
  input  logic [127:0]           al1_data,
  input  logic [7:0]             al1_group,
  input  logic [7:0]             al1_seq,
  input  logic                   al1_mfs,
  input  logic                   al2_valid,
  output logic                   al2_ready,
  input  logic [127:0]           al2_data,
  input  logic [7:0]             al2_group,
  input  logic [7:0]             al2_seq,
  input  logic                   al2_mfs,
  input  logic                   al3_valid,
  output logic                   al3_ready,
  input  logic [127:0]           al3_data,
  input  logic [7:0]             al3_group,
  input  logic [7:0]             al3_seq,
  input  logic                   al3_mfs,

  // FRAME TIMING
  input  logic                   fp_frame,
  input  logic                   fp_mframe,

  // DEFRAMER WORDS
  output logic [1:0]             df0_valid,
  input  logic                   df0_ready,
  output logic [63:0]            df0_data0,
  output logic [63:0]            df0_data1,
  output logic [7:0]             df0_group0,
  output logic [7:0]             df0_group1,
  output logic [1:0]             df1_valid,
  input  logic                   df1_ready,
  output logic [63:0]            df1_data0,
  output logic [63:0]            df1_data1,
  output logic [7:0]             df1_group0,
  output logic [7:0]             df1_group1,
  output logic [1:0]             df2_valid,
  input  logic                   df2_ready,
  output logic [63:0]            df2_data0,
  output logic [63:0]            df2_data1,
  output logic [7:0]             df2_group0,
  output logic [7:0]             df2_group1,
  output logic [1:0]             df3_valid,
  input  logic                   df3_ready,
  output logic [63:0]            df3_data0,
  output logic [63:0]            df3_data1,
  output logic [7:0]             df3_group0,
  output logic [7:0]             df3_group1,

  // APB
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  input  logic [3:0]             apb_pstrb,
  input  logic [2:0]             apb_pprot,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // BIST STATUS
  output logic                   bist_done,
  output logic                   bist_fail
);

  // RESETS
  // The core reset port reaches every strip and every slice asynchronously,
  // and each group releases it through a synchronizer of its own, so no
  // synchronous reset net crosses the die. u_core_rst_sync serves the north
  // strip. Two groups may leave reset one cycle apart, which is safe because
  // every valid, ready and request between them is low from reset. The APB
  // block takes a view of the core reset, released on pclk, and uses it as
  // data only through a synchronizer of its own.
  logic       north_rst_n;
  logic       frame_rst_n;
  logic [3:0] west_rst_n;              // west station and relay of each slice
  logic [3:0] east_rst_n;              // east buffer of each slice
  logic       apb_rst_n;
  logic       core_rst_view_n;

  cell_rst_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (north_rst_n)
  );

  cell_rst_sync u_frame_rst_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (frame_rst_n)
  );

  cell_rst_sync u_west_rst_sync0 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (west_rst_n[0])
  );

  cell_rst_sync u_west_rst_sync1 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (west_rst_n[1])
  );

  cell_rst_sync u_west_rst_sync2 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (west_rst_n[2])
  );

  cell_rst_sync u_west_rst_sync3 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (west_rst_n[3])
  );

  cell_rst_sync u_east_rst_sync0 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (east_rst_n[0])
  );

  cell_rst_sync u_east_rst_sync1 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (east_rst_n[1])
  );

  cell_rst_sync u_east_rst_sync2 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (east_rst_n[2])
  );

  cell_rst_sync u_east_rst_sync3 (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (east_rst_n[3])
  );

  cell_rst_sync u_apb_rst_sync (
    .clk       (pclk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // The view turns the asynchronous port into a pclk register, so that the
  // synchronizer inside the APB block samples a timed path.
  cell_rst_sync u_core_rst_view (
    .clk       (pclk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_view_n)
  );

  // WEST STATIONS
  logic                  quiesce;
  logic [3:0]            station_valid;
  logic [3:0]            station_ready;
  logic [3:0][127:0]     station_data;
  logic [3:0][7:0]       station_group;
  logic [3:0][7:0]       station_seq;
  logic [3:0]            station_mfs;
  logic [3:0]            station_empty;

  in_station u_in_station0 (
    .clk         (core_clk),
    .rst_n       (west_rst_n[0]),
    .quiesce     (quiesce),
    .port_valid  (al0_valid),
    .port_ready  (al0_ready),
    .port_data   (al0_data),
    .port_group  (al0_group),
    .port_seq    (al0_seq),
    .port_mfs    (al0_mfs),
    .slice_valid (station_valid[0]),
    .slice_ready (station_ready[0]),
    .slice_data  (station_data[0]),
    .slice_group (station_group[0]),
    .slice_seq   (station_seq[0]),
    .slice_mfs   (station_mfs[0]),
    .empty       (station_empty[0])
  );

  in_station u_in_station1 (
    .clk         (core_clk),
    .rst_n       (west_rst_n[1]),
    .quiesce     (quiesce),
    .port_valid  (al1_valid),
    .port_ready  (al1_ready),
    .port_data   (al1_data),
    .port_group  (al1_group),
    .port_seq    (al1_seq),
    .port_mfs    (al1_mfs),
    .slice_valid (station_valid[1]),
    .slice_ready (station_ready[1]),
    .slice_data  (station_data[1]),
    .slice_group (station_group[1]),
    .slice_seq   (station_seq[1]),
    .slice_mfs   (station_mfs[1]),
    .empty       (station_empty[1])
  );

  in_station u_in_station2 (
    .clk         (core_clk),
    .rst_n       (west_rst_n[2]),
    .quiesce     (quiesce),
    .port_valid  (al2_valid),
    .port_ready  (al2_ready),
    .port_data   (al2_data),
    .port_group  (al2_group),
    .port_seq    (al2_seq),
    .port_mfs    (al2_mfs),
    .slice_valid (station_valid[2]),
    .slice_ready (station_ready[2]),
    .slice_data  (station_data[2]),
    .slice_group (station_group[2]),
    .slice_seq   (station_seq[2]),
    .slice_mfs   (station_mfs[2]),
    .empty       (station_empty[2])
  );

  in_station u_in_station3 (
    .clk         (core_clk),
    .rst_n       (west_rst_n[3]),
    .quiesce     (quiesce),
    .port_valid  (al3_valid),
    .port_ready  (al3_ready),
    .port_data   (al3_data),
    .port_group  (al3_group),
    .port_seq    (al3_seq),
    .port_mfs    (al3_mfs),
    .slice_valid (station_valid[3]),
    .slice_ready (station_ready[3]),
    .slice_data  (station_data[3]),
    .slice_group (station_group[3]),
    .slice_seq   (station_seq[3]),
    .slice_mfs   (station_mfs[3]),
    .empty       (station_empty[3])
  );

  // EAST BUFFERS
  logic [3:0][1:0]       egress_valid;
  logic [3:0]            egress_ready;
  logic [3:0][63:0]      egress_data0;
  logic [3:0][63:0]      egress_data1;
  logic [3:0][7:0]       egress_group0;
  logic [3:0][7:0]       egress_group1;
  logic [3:0]            buffer_empty;

  out_buffer u_out_buffer0 (
    .clk          (core_clk),
    .rst_n        (east_rst_n[0]),
    .slice_valid  (egress_valid[0]),
    .slice_ready  (egress_ready[0]),
    .slice_data0  (egress_data0[0]),
    .slice_data1  (egress_data1[0]),
    .slice_group0 (egress_group0[0]),
    .slice_group1 (egress_group1[0]),
    .port_valid   (df0_valid),
    .port_ready   (df0_ready),
    .port_data0   (df0_data0),
    .port_data1   (df0_data1),
    .port_group0  (df0_group0),
    .port_group1  (df0_group1),
    .empty        (buffer_empty[0])
  );

  out_buffer u_out_buffer1 (
    .clk          (core_clk),
    .rst_n        (east_rst_n[1]),
    .slice_valid  (egress_valid[1]),
    .slice_ready  (egress_ready[1]),
    .slice_data0  (egress_data0[1]),
    .slice_data1  (egress_data1[1]),
    .slice_group0 (egress_group0[1]),
    .slice_group1 (egress_group1[1]),
    .port_valid   (df1_valid),
    .port_ready   (df1_ready),
    .port_data0   (df1_data0),
    .port_data1   (df1_data1),
    .port_group0  (df1_group0),
    .port_group1  (df1_group1),
    .empty        (buffer_empty[1])
  );

  out_buffer u_out_buffer2 (
    .clk          (core_clk),
    .rst_n        (east_rst_n[2]),
    .slice_valid  (egress_valid[2]),
    .slice_ready  (egress_ready[2]),
    .slice_data0  (egress_data0[2]),
    .slice_data1  (egress_data1[2]),
    .slice_group0 (egress_group0[2]),
    .slice_group1 (egress_group1[2]),
    .port_valid   (df2_valid),
    .port_ready   (df2_ready),
    .port_data0   (df2_data0),
    .port_data1   (df2_data1),
    .port_group0  (df2_group0),
    .port_group1  (df2_group1),
    .empty        (buffer_empty[2])
  );

  out_buffer u_out_buffer3 (
    .clk          (core_clk),
    .rst_n        (east_rst_n[3]),
    .slice_valid  (egress_valid[3]),
    .slice_ready  (egress_ready[3]),
    .slice_data0  (egress_data0[3]),
    .slice_data1  (egress_data1[3]),
    .slice_group0 (egress_group0[3]),
    .slice_group1 (egress_group1[3]),
    .port_valid   (df3_valid),
    .port_ready   (df3_ready),
    .port_data0   (df3_data0),
    .port_data1   (df3_data1),
    .port_group0  (df3_group0),
    .port_group1  (df3_group1),
    .empty        (buffer_empty[3])
  );

  // APB REGISTERS
  logic                          cfg_req;
  logic [1:0]                    cfg_slice;
  logic                          cfg_write;
  logic [7:0]                    cfg_addr;
  logic [31:0]                   cfg_wdata;
  logic [3:0]                    cfg_wstrb;
  logic                          cfg_ack;
  logic [31:0]                   cfg_rdata;
  logic                          lcas_req;
  logic                          lcas_ack;
  logic                          bist_req;
  logic                          bist_ack;
  logic                          lcas_busy;
  logic [3:0]                    page;
  logic                          bist_busy;
  logic                          bist_finished;
  logic [4*SLICE_MACROS-1:0]     bist_result;
  logic [15:0]                   bist_cycles;

  apb_regs u_apb_regs (
    .pclk             (pclk),
    .rst_n            (apb_rst_n),
    .core_rst_n       (core_rst_view_n),
    .psel             (apb_psel),
    .pwrite           (apb_pwrite),
    .paddr            (apb_paddr),
    .pwdata           (apb_pwdata),
    .pstrb            (apb_pstrb),
    .prdata           (apb_prdata),
    .pready           (apb_pready),
    .pslverr          (apb_pslverr),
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

  // CORE SIDE OF THE HANDSHAKES
  logic                          lcas_request;
  logic                          bist_request;
  logic                          cfg_busy;
  logic [3:0]                    bridge_cfg_valid;
  logic                          bridge_cfg_write;
  logic [7:0]                    bridge_cfg_addr;
  logic [31:0]                   bridge_cfg_wdata;
  logic [3:0]                    bridge_cfg_wstrb;
  logic [3:0]                    bridge_cfg_done;
  logic [3:0][31:0]              bridge_cfg_rdata;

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
    .slice_cfg_valid (bridge_cfg_valid),
    .slice_cfg_write (bridge_cfg_write),
    .slice_cfg_addr  (bridge_cfg_addr),
    .slice_cfg_wdata (bridge_cfg_wdata),
    .slice_cfg_wstrb (bridge_cfg_wstrb),
    .slice_cfg_done  (bridge_cfg_done),
    .slice_cfg_rdata (bridge_cfg_rdata)
  );

  // FRAME TIMING AND PAGE SWITCH
  logic                          half_point;
  logic [3:0]                    mframe;
  logic [3:0]                    mframe_half;
  logic [3:0]                    lcas_arm;
  logic [3:0]                    lcas_pending;

  frame_timing u_frame_timing (
    .clk         (core_clk),
    .rst_n       (frame_rst_n),
    .fp_frame    (fp_frame),
    .fp_mframe   (fp_mframe),
    .half_point  (half_point),
    .mframe      (mframe),
    .mframe_half (mframe_half)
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

  // BIST
  logic                          bist_active;
  logic                          bist_start;
  logic [3:0]                    engine_done;
  logic [3:0][SLICE_MACROS-1:0]  engine_fail;
  logic [3:0]                    slice_idle;

  bist_seq u_bist_seq (
    .clk           (core_clk),
    .rst_n         (north_rst_n),
    .request       (bist_request),
    .slice_idle    (slice_idle),
    .station_empty (station_empty),
    .buffer_empty  (buffer_empty),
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

  // SLICE RELAYS
  // The configuration, page-switch and BIST signals of each slice pass one
  // register beside its west edge, so the route down from the north strip
  // starts and ends at a register.
  logic [3:0]                    west_cfg_valid;
  logic [3:0]                    west_cfg_write;
  logic [3:0][7:0]               west_cfg_addr;
  logic [3:0][31:0]              west_cfg_wdata;
  logic [3:0][3:0]               west_cfg_wstrb;
  logic [3:0]                    west_cfg_done;
  logic [3:0][31:0]              west_cfg_rdata;
  logic [3:0]                    west_lcas_arm;
  logic [3:0]                    west_mframe;
  logic [3:0]                    west_mframe_half;
  logic [3:0]                    west_lcas_pending;
  logic [3:0]                    west_page;
  logic [3:0]                    west_bist_active;
  logic [3:0]                    west_bist_start;
  logic [3:0]                    west_bist_done;
  logic [3:0][SLICE_MACROS-1:0]  west_bist_fail;
  logic [3:0]                    west_idle;

  slice_relay u_slice_relay0 (
    .clk                (core_clk),
    .rst_n              (west_rst_n[0]),
    .cfg_valid          (bridge_cfg_valid[0]),
    .cfg_write          (bridge_cfg_write),
    .cfg_addr           (bridge_cfg_addr),
    .cfg_wdata          (bridge_cfg_wdata),
    .cfg_wstrb          (bridge_cfg_wstrb),
    .lcas_arm           (lcas_arm[0]),
    .mframe             (mframe[0]),
    .mframe_half        (mframe_half[0]),
    .bist_active        (bist_active),
    .bist_start         (bist_start),
    .cfg_done           (bridge_cfg_done[0]),
    .cfg_rdata          (bridge_cfg_rdata[0]),
    .lcas_pending       (lcas_pending[0]),
    .page               (page[0]),
    .bist_done          (engine_done[0]),
    .bist_fail          (engine_fail[0]),
    .idle               (slice_idle[0]),
    .slice_cfg_valid    (west_cfg_valid[0]),
    .slice_cfg_write    (west_cfg_write[0]),
    .slice_cfg_addr     (west_cfg_addr[0]),
    .slice_cfg_wdata    (west_cfg_wdata[0]),
    .slice_cfg_wstrb    (west_cfg_wstrb[0]),
    .slice_lcas_arm     (west_lcas_arm[0]),
    .slice_mframe       (west_mframe[0]),
    .slice_mframe_half  (west_mframe_half[0]),
    .slice_bist_active  (west_bist_active[0]),
    .slice_bist_start   (west_bist_start[0]),
    .slice_cfg_done     (west_cfg_done[0]),
    .slice_cfg_rdata    (west_cfg_rdata[0]),
    .slice_lcas_pending (west_lcas_pending[0]),
    .slice_page         (west_page[0]),
    .slice_bist_done    (west_bist_done[0]),
    .slice_bist_fail    (west_bist_fail[0]),
    .slice_idle         (west_idle[0])
  );

  slice_relay u_slice_relay1 (
    .clk                (core_clk),
    .rst_n              (west_rst_n[1]),
    .cfg_valid          (bridge_cfg_valid[1]),
    .cfg_write          (bridge_cfg_write),
    .cfg_addr           (bridge_cfg_addr),
    .cfg_wdata          (bridge_cfg_wdata),
    .cfg_wstrb          (bridge_cfg_wstrb),
    .lcas_arm           (lcas_arm[1]),
    .mframe             (mframe[1]),
    .mframe_half        (mframe_half[1]),
    .bist_active        (bist_active),
    .bist_start         (bist_start),
    .cfg_done           (bridge_cfg_done[1]),
    .cfg_rdata          (bridge_cfg_rdata[1]),
    .lcas_pending       (lcas_pending[1]),
    .page               (page[1]),
    .bist_done          (engine_done[1]),
    .bist_fail          (engine_fail[1]),
    .idle               (slice_idle[1]),
    .slice_cfg_valid    (west_cfg_valid[1]),
    .slice_cfg_write    (west_cfg_write[1]),
    .slice_cfg_addr     (west_cfg_addr[1]),
    .slice_cfg_wdata    (west_cfg_wdata[1]),
    .slice_cfg_wstrb    (west_cfg_wstrb[1]),
    .slice_lcas_arm     (west_lcas_arm[1]),
    .slice_mframe       (west_mframe[1]),
    .slice_mframe_half  (west_mframe_half[1]),
    .slice_bist_active  (west_bist_active[1]),
    .slice_bist_start   (west_bist_start[1]),
    .slice_cfg_done     (west_cfg_done[1]),
    .slice_cfg_rdata    (west_cfg_rdata[1]),
    .slice_lcas_pending (west_lcas_pending[1]),
    .slice_page         (west_page[1]),
    .slice_bist_done    (west_bist_done[1]),
    .slice_bist_fail    (west_bist_fail[1]),
    .slice_idle         (west_idle[1])
  );

  slice_relay u_slice_relay2 (
    .clk                (core_clk),
    .rst_n              (west_rst_n[2]),
    .cfg_valid          (bridge_cfg_valid[2]),
    .cfg_write          (bridge_cfg_write),
    .cfg_addr           (bridge_cfg_addr),
    .cfg_wdata          (bridge_cfg_wdata),
    .cfg_wstrb          (bridge_cfg_wstrb),
    .lcas_arm           (lcas_arm[2]),
    .mframe             (mframe[2]),
    .mframe_half        (mframe_half[2]),
    .bist_active        (bist_active),
    .bist_start         (bist_start),
    .cfg_done           (bridge_cfg_done[2]),
    .cfg_rdata          (bridge_cfg_rdata[2]),
    .lcas_pending       (lcas_pending[2]),
    .page               (page[2]),
    .bist_done          (engine_done[2]),
    .bist_fail          (engine_fail[2]),
    .idle               (slice_idle[2]),
    .slice_cfg_valid    (west_cfg_valid[2]),
    .slice_cfg_write    (west_cfg_write[2]),
    .slice_cfg_addr     (west_cfg_addr[2]),
    .slice_cfg_wdata    (west_cfg_wdata[2]),
    .slice_cfg_wstrb    (west_cfg_wstrb[2]),
    .slice_lcas_arm     (west_lcas_arm[2]),
    .slice_mframe       (west_mframe[2]),
    .slice_mframe_half  (west_mframe_half[2]),
    .slice_bist_active  (west_bist_active[2]),
    .slice_bist_start   (west_bist_start[2]),
    .slice_cfg_done     (west_cfg_done[2]),
    .slice_cfg_rdata    (west_cfg_rdata[2]),
    .slice_lcas_pending (west_lcas_pending[2]),
    .slice_page         (west_page[2]),
    .slice_bist_done    (west_bist_done[2]),
    .slice_bist_fail    (west_bist_fail[2]),
    .slice_idle         (west_idle[2])
  );

  slice_relay u_slice_relay3 (
    .clk                (core_clk),
    .rst_n              (west_rst_n[3]),
    .cfg_valid          (bridge_cfg_valid[3]),
    .cfg_write          (bridge_cfg_write),
    .cfg_addr           (bridge_cfg_addr),
    .cfg_wdata          (bridge_cfg_wdata),
    .cfg_wstrb          (bridge_cfg_wstrb),
    .lcas_arm           (lcas_arm[3]),
    .mframe             (mframe[3]),
    .mframe_half        (mframe_half[3]),
    .bist_active        (bist_active),
    .bist_start         (bist_start),
    .cfg_done           (bridge_cfg_done[3]),
    .cfg_rdata          (bridge_cfg_rdata[3]),
    .lcas_pending       (lcas_pending[3]),
    .page               (page[3]),
    .bist_done          (engine_done[3]),
    .bist_fail          (engine_fail[3]),
    .idle               (slice_idle[3]),
    .slice_cfg_valid    (west_cfg_valid[3]),
    .slice_cfg_write    (west_cfg_write[3]),
    .slice_cfg_addr     (west_cfg_addr[3]),
    .slice_cfg_wdata    (west_cfg_wdata[3]),
    .slice_cfg_wstrb    (west_cfg_wstrb[3]),
    .slice_lcas_arm     (west_lcas_arm[3]),
    .slice_mframe       (west_mframe[3]),
    .slice_mframe_half  (west_mframe_half[3]),
    .slice_bist_active  (west_bist_active[3]),
    .slice_bist_start   (west_bist_start[3]),
    .slice_cfg_done     (west_cfg_done[3]),
    .slice_cfg_rdata    (west_cfg_rdata[3]),
    .slice_lcas_pending (west_lcas_pending[3]),
    .slice_page         (west_page[3]),
    .slice_bist_done    (west_bist_done[3]),
    .slice_bist_fail    (west_bist_fail[3]),
    .slice_idle         (west_idle[3])
  );

  // SLICES
  // Each slice releases the core reset through its own synchronizer, which
  // passes the port through in test mode.
  logic [3:0][SLICE_CHAINS-1:0]  slice_scan_out_unused;

  vcat_slice u_slice0 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[SLICE_CHAINS*0 +: SLICE_CHAINS]),
    .scan_out     (slice_scan_out_unused[0]),
    .al_valid     (station_valid[0]),
    .al_ready     (station_ready[0]),
    .al_data      (station_data[0]),
    .al_group     (station_group[0]),
    .al_seq       (station_seq[0]),
    .al_mfs       (station_mfs[0]),
    .df_valid     (egress_valid[0]),
    .df_ready     (egress_ready[0]),
    .df_data0     (egress_data0[0]),
    .df_data1     (egress_data1[0]),
    .df_group0    (egress_group0[0]),
    .df_group1    (egress_group1[0]),
    .cfg_valid    (west_cfg_valid[0]),
    .cfg_write    (west_cfg_write[0]),
    .cfg_addr     (west_cfg_addr[0]),
    .cfg_wdata    (west_cfg_wdata[0]),
    .cfg_wstrb    (west_cfg_wstrb[0]),
    .cfg_done     (west_cfg_done[0]),
    .cfg_rdata    (west_cfg_rdata[0]),
    .lcas_arm     (west_lcas_arm[0]),
    .mframe       (west_mframe[0]),
    .mframe_half  (west_mframe_half[0]),
    .lcas_pending (west_lcas_pending[0]),
    .page         (west_page[0]),
    .bist_active  (west_bist_active[0]),
    .bist_start   (west_bist_start[0]),
    .bist_done    (west_bist_done[0]),
    .bist_fail    (west_bist_fail[0]),
    .slice_idle   (west_idle[0])
  );

  vcat_slice u_slice1 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[SLICE_CHAINS*1 +: SLICE_CHAINS]),
    .scan_out     (slice_scan_out_unused[1]),
    .al_valid     (station_valid[1]),
    .al_ready     (station_ready[1]),
    .al_data      (station_data[1]),
    .al_group     (station_group[1]),
    .al_seq       (station_seq[1]),
    .al_mfs       (station_mfs[1]),
    .df_valid     (egress_valid[1]),
    .df_ready     (egress_ready[1]),
    .df_data0     (egress_data0[1]),
    .df_data1     (egress_data1[1]),
    .df_group0    (egress_group0[1]),
    .df_group1    (egress_group1[1]),
    .cfg_valid    (west_cfg_valid[1]),
    .cfg_write    (west_cfg_write[1]),
    .cfg_addr     (west_cfg_addr[1]),
    .cfg_wdata    (west_cfg_wdata[1]),
    .cfg_wstrb    (west_cfg_wstrb[1]),
    .cfg_done     (west_cfg_done[1]),
    .cfg_rdata    (west_cfg_rdata[1]),
    .lcas_arm     (west_lcas_arm[1]),
    .mframe       (west_mframe[1]),
    .mframe_half  (west_mframe_half[1]),
    .lcas_pending (west_lcas_pending[1]),
    .page         (west_page[1]),
    .bist_active  (west_bist_active[1]),
    .bist_start   (west_bist_start[1]),
    .bist_done    (west_bist_done[1]),
    .bist_fail    (west_bist_fail[1]),
    .slice_idle   (west_idle[1])
  );

  vcat_slice u_slice2 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[SLICE_CHAINS*2 +: SLICE_CHAINS]),
    .scan_out     (slice_scan_out_unused[2]),
    .al_valid     (station_valid[2]),
    .al_ready     (station_ready[2]),
    .al_data      (station_data[2]),
    .al_group     (station_group[2]),
    .al_seq       (station_seq[2]),
    .al_mfs       (station_mfs[2]),
    .df_valid     (egress_valid[2]),
    .df_ready     (egress_ready[2]),
    .df_data0     (egress_data0[2]),
    .df_data1     (egress_data1[2]),
    .df_group0    (egress_group0[2]),
    .df_group1    (egress_group1[2]),
    .cfg_valid    (west_cfg_valid[2]),
    .cfg_write    (west_cfg_write[2]),
    .cfg_addr     (west_cfg_addr[2]),
    .cfg_wdata    (west_cfg_wdata[2]),
    .cfg_wstrb    (west_cfg_wstrb[2]),
    .cfg_done     (west_cfg_done[2]),
    .cfg_rdata    (west_cfg_rdata[2]),
    .lcas_arm     (west_lcas_arm[2]),
    .mframe       (west_mframe[2]),
    .mframe_half  (west_mframe_half[2]),
    .lcas_pending (west_lcas_pending[2]),
    .page         (west_page[2]),
    .bist_active  (west_bist_active[2]),
    .bist_start   (west_bist_start[2]),
    .bist_done    (west_bist_done[2]),
    .bist_fail    (west_bist_fail[2]),
    .slice_idle   (west_idle[2])
  );

  vcat_slice u_slice3 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[SLICE_CHAINS*3 +: SLICE_CHAINS]),
    .scan_out     (slice_scan_out_unused[3]),
    .al_valid     (station_valid[3]),
    .al_ready     (station_ready[3]),
    .al_data      (station_data[3]),
    .al_group     (station_group[3]),
    .al_seq       (station_seq[3]),
    .al_mfs       (station_mfs[3]),
    .df_valid     (egress_valid[3]),
    .df_ready     (egress_ready[3]),
    .df_data0     (egress_data0[3]),
    .df_data1     (egress_data1[3]),
    .df_group0    (egress_group0[3]),
    .df_group1    (egress_group1[3]),
    .cfg_valid    (west_cfg_valid[3]),
    .cfg_write    (west_cfg_write[3]),
    .cfg_addr     (west_cfg_addr[3]),
    .cfg_wdata    (west_cfg_wdata[3]),
    .cfg_wstrb    (west_cfg_wstrb[3]),
    .cfg_done     (west_cfg_done[3]),
    .cfg_rdata    (west_cfg_rdata[3]),
    .lcas_arm     (west_lcas_arm[3]),
    .mframe       (west_mframe[3]),
    .mframe_half  (west_mframe_half[3]),
    .lcas_pending (west_lcas_pending[3]),
    .page         (west_page[3]),
    .bist_active  (west_bist_active[3]),
    .bist_start   (west_bist_start[3]),
    .bist_done    (west_bist_done[3]),
    .bist_fail    (west_bist_fail[3]),
    .slice_idle   (west_idle[3])
  );

  // SCAN
  // The chains are stitched in the layout, so scan_out is tied off here and
  // the top's own chain inputs are still unused.
  logic unused_inputs;

  assign scan_out      = '0;
  assign unused_inputs = ^{scan_in[SCAN_CHAINS-1:4*SLICE_CHAINS], apb_penable, apb_pprot};

endmodule
