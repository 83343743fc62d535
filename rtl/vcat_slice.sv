// One slice of the reassembler: one OC-192 of beats in, group-tagged words out.
module vcat_slice
  import vcat_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,          // asynchronous, released by u_rst_sync
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,

  // ALIGNER BEATS
  input  logic                    al_valid,
  output logic                    al_ready,
  input  logic [127:0]            al_data,
  input  logic [7:0]              al_group,
  input  logic [7:0]              al_seq,
  input  logic                    al_mfs,

  // DEFRAMER WORDS
  output logic [1:0]              df_valid,
  input  logic                    df_ready,
  output logic [63:0]             df_data0,
  output logic [63:0]             df_data1,
  output logic [7:0]              df_group0,
  output logic [7:0]              df_group1,

  // CONFIGURATION
  input  logic                    cfg_valid,
  input  logic                    cfg_write,
  input  logic [7:0]              cfg_addr,            // word index
  input  logic [31:0]             cfg_wdata,
  input  logic [3:0]              cfg_wstrb,
  output logic                    cfg_done,
  output logic [31:0]             cfg_rdata,

  // PAGE SWITCH
  input  logic                    lcas_arm,
  input  logic                    mframe,
  input  logic                    mframe_half,         // half-multiframe point
  output logic                    lcas_pending,
  output logic                    page,

  // BIST
  input  logic                    bist_active,
  input  logic                    bist_start,
  output logic                    bist_done,
  output logic [SLICE_MACROS-1:0] bist_fail,
  output logic                    slice_idle
);

  localparam int ORDER_MACRO   = 0;
  localparam int STAGE_MACRO   = 1;
  localparam int RESIDUE_MACRO = 5;

  // RESET
  logic                              slice_rst_n;

  // INGRESS TO LOOKUP
  logic                              issue_valid;
  logic                              issue_ready;
  logic [127:0]                      issue_data;
  logic [7:0]                        issue_group;
  logic [7:0]                        issue_seq;
  logic                              issue_mfs;
  logic                              issue_hold;

  // LOOKUP TO STAGE WRITE
  logic                              beat_valid;
  logic [127:0]                      beat_data;
  logic [7:0]                        beat_group;
  logic [7:0]                        beat_seq;
  logic                              beat_mfs;
  logic [15:0]                       beat_entry;
  logic                              beat_done;
  logic                              front_busy;

  // CONFIGURATION
  logic                              order_cfg_valid;
  logic                              order_cfg_write;
  logic [6:0]                        order_cfg_addr;
  logic [31:0]                       order_cfg_wdata;
  logic [3:0]                        order_cfg_wstrb;
  logic                              reg_write;
  logic [3:0]                        reg_addr;
  logic [31:0]                       reg_wdata;
  logic [3:0]                        reg_wstrb;
  logic [31:0]                       reg_rdata;

  // ORDER TABLE
  logic                              order_a_men;
  logic                              order_a_ren;
  logic [7:0]                        order_a_addr;
  logic                              order_b_men;
  logic                              order_b_wen;
  logic                              order_b_ren;
  logic [7:0]                        order_b_addr;
  logic [31:0]                       order_b_din;
  logic [31:0]                       order_b_bm;

  // STAGING
  logic [3:0]                        stage_a_men;
  logic [3:0]                        stage_a_wen;
  logic [3:0][8:0]                   stage_a_addr;
  logic [3:0][31:0]                  stage_a_din;
  logic [3:0]                        stage_b_men;
  logic [3:0]                        stage_b_ren;
  logic [3:0][8:0]                   stage_b_addr;
  logic [3:0][31:0]                  stage_b_rdata;

  // COLUMN SETS
  logic                              set_valid;
  logic                              set_ready;
  logic [7:0]                        set_group;
  logic                              set_slot;
  logic [7:0]                        set_base;
  logic [7:0]                        set_count;
  logic                              open_valid;
  logic [7:0]                        open_group;
  logic                              open_slot;
  logic                              open_fast;
  logic                              release_valid;
  logic [7:0]                        release_group;
  logic                              release_slot;
  logic                              read_valid;
  logic [7:0]                        read_group;
  logic                              read_slot;
  logic [3:0][7:0]                   read_done;

  // READ SCHEDULER TO CORNER TURN
  logic                              rs_start_valid;
  logic                              rs_start_small;
  logic [7:0]                        rs_start_group;
  logic [7:0]                        rs_start_entry;
  logic [7:0]                        rs_start_count;
  logic [3:0]                        rs_start_sequence;
  logic [1:0]                        rs_start_quarter;
  logic [2:0]                        rs_start_small_entry;
  logic                              rs_start_urgent;
  logic                              rs_hold;
  logic                              rs_drain_wait;
  logic [3:0]                        rs_word_valid;
  logic [3:0][1:0]                   rs_word_plane;
  logic [3:0][7:0]                   rs_word_entry;
  logic [3:0][1:0]                   rs_word_quarter;
  logic                              rs_tile_valid;
  logic [2:0]                        rs_tile_entry;
  logic [2:0]                        rs_tile_index;
  logic [1:0]                        rs_tile_shift;
  logic [3:0][5:0]                   rs_bank_band;
  logic [3:0][7:0]                   rs_bank_member;
  logic                              rs_idle;
  logic                              rs_plane_pop;
  logic [SMALL_ENTRIES-1:0]          rs_small_pop;
  logic [PLANE_SLOTS-1:0]            rs_clear_valid;
  logic [PLANE_SLOTS-1:0][1:0]       rs_clear_plane;
  logic [PLANE_SLOTS-1:0][7:0]       rs_clear_entry;
  logic [PLANE_SLOTS-1:0][4:0]       rs_clear_length;
  logic [PLANE_SLOTS-1:0][1:0]       rs_clear_quarter;
  logic [PLANE_SLOTS-1:0]            rs_side_valid;
  logic [PLANE_SLOTS-1:0][5:0]       rs_side_first;
  logic [PLANE_SLOTS-1:0][5:0]       rs_side_count;

  // PIECES
  logic                              lookup_valid;
  logic [7:0]                        lookup_group;
  logic                              piece_valid;
  logic [7:0]                        piece_group;
  logic [4:0]                        piece_length;
  logic [127:0]                      piece_data;
  logic                              piece_allow;
  logic                              backend_idle;

  // RESIDUE TABLE
  logic [1:0]                        residue_a_men;
  logic [1:0]                        residue_a_wen;
  logic [7:0]                        residue_a_addr;
  logic [31:0]                       residue_a_din [2];
  logic [1:0]                        residue_b_men;
  logic [1:0]                        residue_b_ren;
  logic [7:0]                        residue_b_addr;
  logic [31:0]                       residue_b_rdata [2];

  // MERGED WORDS
  logic [1:0]                        word_valid;
  logic [63:0]                       word_data0;
  logic [63:0]                       word_data1;
  logic [7:0]                        word_group;
  logic                              merge_idle;
  logic                              egress_idle;

  // BIST PORTS
  logic                              bist_en;
  logic [SLICE_MACROS-1:0]           bist_a_men;
  logic [SLICE_MACROS-1:0]           bist_a_wen;
  logic [SLICE_MACROS-1:0]           bist_a_ren;
  logic [SLICE_MACROS-1:0][8:0]      bist_a_addr;
  logic [SLICE_MACROS-1:0][31:0]     bist_a_din;
  logic [SLICE_MACROS-1:0]           bist_b_men;
  logic [SLICE_MACROS-1:0]           bist_b_wen;
  logic [SLICE_MACROS-1:0]           bist_b_ren;
  logic [SLICE_MACROS-1:0][8:0]      bist_b_addr;
  logic [SLICE_MACROS-1:0][31:0]     bist_b_din;
  logic [SLICE_MACROS-1:0][31:0]     mem_a_rdata;
  logic [SLICE_MACROS-1:0][31:0]     mem_b_rdata;

  // SCAN
  // The chains are stitched into the netlist after placement.
  assign scan_out = '0;

  // RESET SYNCHRONIZER
  // The slice releases its own reset, so the port reaches only this cell's
  // two flops and the tree behind it starts at a register.
  cell_rst_sync u_rst_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (slice_rst_n)
  );

  // FRONT END
  slice_ingress u_ingress (
    .clk         (core_clk),
    .rst_n       (slice_rst_n),
    .bist_active (bist_active),
    .al_valid    (al_valid),
    .al_ready    (al_ready),
    .al_data     (al_data),
    .al_group    (al_group),
    .al_seq      (al_seq),
    .al_mfs      (al_mfs),
    .out_valid   (issue_valid),
    .out_ready   (issue_ready),
    .out_data    (issue_data),
    .out_group   (issue_group),
    .out_seq     (issue_seq),
    .out_mfs     (issue_mfs)
  );

  slice_config u_config (
    .clk         (core_clk),
    .rst_n       (slice_rst_n),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_done    (cfg_done),
    .cfg_rdata   (cfg_rdata),
    .order_valid (order_cfg_valid),
    .order_write (order_cfg_write),
    .order_addr  (order_cfg_addr),
    .order_wdata (order_cfg_wdata),
    .order_wstrb (order_cfg_wstrb),
    .order_rdata (mem_b_rdata[ORDER_MACRO]),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_wstrb   (reg_wstrb),
    .reg_rdata   (reg_rdata)
  );

  order_lookup u_order_lookup (
    .clk             (core_clk),
    .rst_n           (slice_rst_n),
    .bist_active     (bist_active),
    .in_valid        (issue_valid),
    .in_ready        (issue_ready),
    .in_data         (issue_data),
    .in_group        (issue_group),
    .in_seq          (issue_seq),
    .in_mfs          (issue_mfs),
    .page            (page),
    .issue_hold      (issue_hold),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_group      (beat_group),
    .beat_seq        (beat_seq),
    .beat_mfs        (beat_mfs),
    .beat_entry      (beat_entry),
    .beat_done       (beat_done),
    .front_busy      (front_busy),
    .cfg_order_valid (order_cfg_valid),
    .cfg_order_write (order_cfg_write),
    .cfg_order_addr  (order_cfg_addr),
    .cfg_order_wdata (order_cfg_wdata),
    .cfg_order_wstrb (order_cfg_wstrb),
    .order_a_men     (order_a_men),
    .order_a_ren     (order_a_ren),
    .order_a_addr    (order_a_addr),
    .order_a_rdata   (mem_a_rdata[ORDER_MACRO]),
    .order_b_men     (order_b_men),
    .order_b_wen     (order_b_wen),
    .order_b_ren     (order_b_ren),
    .order_b_addr    (order_b_addr),
    .order_b_din     (order_b_din),
    .order_b_bm      (order_b_bm)
  );

  stage_write u_stage_write (
    .clk           (core_clk),
    .rst_n         (slice_rst_n),
    .bist_active   (bist_active),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_group    (beat_group),
    .beat_seq      (beat_seq),
    .beat_mfs      (beat_mfs),
    .beat_entry    (beat_entry),
    .beat_done     (beat_done),
    .front_busy    (front_busy),
    .issue_valid   (issue_valid),
    .issue_mfs     (issue_mfs),
    .issue_hold    (issue_hold),
    .page          (page),
    .stage_a_men   (stage_a_men),
    .stage_a_wen   (stage_a_wen),
    .stage_a_addr  (stage_a_addr),
    .stage_a_din   (stage_a_din),
    .set_valid     (set_valid),
    .set_ready     (set_ready),
    .set_group     (set_group),
    .set_slot      (set_slot),
    .set_base      (set_base),
    .set_count     (set_count),
    .open_valid    (open_valid),
    .open_group    (open_group),
    .open_slot     (open_slot),
    .open_fast     (open_fast),
    .release_valid (release_valid),
    .release_group (release_group),
    .release_slot  (release_slot),
    .read_valid    (read_valid),
    .read_group    (read_group),
    .read_slot     (read_slot),
    .read_done     (read_done),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_wstrb     (reg_wstrb),
    .reg_rdata     (reg_rdata),
    .lcas_arm      (lcas_arm),
    .mframe        (mframe),
    .mframe_half   (mframe_half),
    .lcas_pending  (lcas_pending)
  );

  // BACK END
  read_sched u_read_sched (
    .clk                  (core_clk),
    .rst_n                (slice_rst_n),
    .bist_active          (bist_active),
    .scan_en              (scan_en),
    .set_valid            (set_valid),
    .set_ready            (set_ready),
    .set_group            (set_group),
    .set_slot             (set_slot),
    .set_base             (set_base),
    .set_count            (set_count),
    .open_valid           (open_valid),
    .open_group           (open_group),
    .open_slot            (open_slot),
    .open_fast            (open_fast),
    .release_valid        (release_valid),
    .release_group        (release_group),
    .release_slot         (release_slot),
    .read_valid           (read_valid),
    .read_group           (read_group),
    .read_slot            (read_slot),
    .read_done            (read_done),
    .stage_b_men          (stage_b_men),
    .stage_b_ren          (stage_b_ren),
    .stage_b_addr         (stage_b_addr),
    .rs_start_valid       (rs_start_valid),
    .rs_start_small       (rs_start_small),
    .rs_start_group       (rs_start_group),
    .rs_start_entry       (rs_start_entry),
    .rs_start_count       (rs_start_count),
    .rs_start_sequence    (rs_start_sequence),
    .rs_start_quarter        (rs_start_quarter),
    .rs_start_small_entry (rs_start_small_entry),
    .rs_start_urgent      (rs_start_urgent),
    .rs_hold              (rs_hold),
    .rs_drain_wait        (rs_drain_wait),
    .rs_word_valid        (rs_word_valid),
    .rs_word_plane        (rs_word_plane),
    .rs_word_entry        (rs_word_entry),
    .rs_word_quarter         (rs_word_quarter),
    .rs_tile_valid        (rs_tile_valid),
    .rs_tile_entry        (rs_tile_entry),
    .rs_tile_index        (rs_tile_index),
    .rs_tile_shift        (rs_tile_shift),
    .rs_bank_band         (rs_bank_band),
    .rs_bank_member       (rs_bank_member),
    .rs_idle              (rs_idle),
    .rs_plane_pop         (rs_plane_pop),
    .rs_small_pop         (rs_small_pop),
    .rs_clear_valid       (rs_clear_valid),
    .rs_clear_plane       (rs_clear_plane),
    .rs_clear_entry       (rs_clear_entry),
    .rs_clear_length      (rs_clear_length),
    .rs_clear_quarter        (rs_clear_quarter),
    .rs_side_valid        (rs_side_valid),
    .rs_side_first        (rs_side_first),
    .rs_side_count        (rs_side_count)
  );

  corner_turn u_corner_turn (
    .clk                  (core_clk),
    .rst_n                (slice_rst_n),
    .bist_active          (bist_active),
    .scan_en              (scan_en),
    .stage_b_rdata        (stage_b_rdata),
    .rs_start_valid       (rs_start_valid),
    .rs_start_small       (rs_start_small),
    .rs_start_group       (rs_start_group),
    .rs_start_entry       (rs_start_entry),
    .rs_start_count       (rs_start_count),
    .rs_start_sequence    (rs_start_sequence),
    .rs_start_quarter        (rs_start_quarter),
    .rs_start_small_entry (rs_start_small_entry),
    .rs_start_urgent      (rs_start_urgent),
    .rs_hold              (rs_hold),
    .rs_drain_wait        (rs_drain_wait),
    .rs_word_valid        (rs_word_valid),
    .rs_word_plane        (rs_word_plane),
    .rs_word_entry        (rs_word_entry),
    .rs_word_quarter         (rs_word_quarter),
    .rs_tile_valid        (rs_tile_valid),
    .rs_tile_entry        (rs_tile_entry),
    .rs_tile_index        (rs_tile_index),
    .rs_tile_shift        (rs_tile_shift),
    .rs_bank_band         (rs_bank_band),
    .rs_bank_member       (rs_bank_member),
    .rs_idle              (rs_idle),
    .rs_plane_pop         (rs_plane_pop),
    .rs_small_pop         (rs_small_pop),
    .rs_clear_valid       (rs_clear_valid),
    .rs_clear_plane       (rs_clear_plane),
    .rs_clear_entry       (rs_clear_entry),
    .rs_clear_length      (rs_clear_length),
    .rs_clear_quarter        (rs_clear_quarter),
    .rs_side_valid        (rs_side_valid),
    .rs_side_first        (rs_side_first),
    .rs_side_count        (rs_side_count),
    .lookup_valid         (lookup_valid),
    .lookup_group         (lookup_group),
    .piece_valid          (piece_valid),
    .piece_group          (piece_group),
    .piece_length         (piece_length),
    .piece_data           (piece_data),
    .piece_allow          (piece_allow),
    .backend_idle         (backend_idle)
  );

  // MERGE AND EGRESS
  rotate_merge u_rotate_merge (
    .clk             (core_clk),
    .rst_n           (slice_rst_n),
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
    .clk          (core_clk),
    .rst_n        (slice_rst_n),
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

  assign slice_idle = !issue_valid && !front_busy && !set_valid && backend_idle && merge_idle && egress_idle;

  // MEMORY BIST
  mbist_engine u_mbist (
    .clk         (core_clk),
    .rst_n       (slice_rst_n),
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

  // ORDER TABLE
  sram_2p_256x32 u_order (
    .clk         (core_clk),
    .a_men       (order_a_men),
    .a_wen       (1'b0),
    .a_ren       (order_a_ren),
    .a_addr      (order_a_addr),
    .a_din       (32'd0),
    .a_bm        (32'd0),
    .a_rdata     (mem_a_rdata[ORDER_MACRO]),
    .b_men       (order_b_men),
    .b_wen       (order_b_wen),
    .b_ren       (order_b_ren),
    .b_addr      (order_b_addr),
    .b_din       (order_b_din),
    .b_bm        (order_b_bm),
    .b_rdata     (mem_b_rdata[ORDER_MACRO]),
    .bist_en     (bist_en),
    .a_bist_men  (bist_a_men[ORDER_MACRO]),
    .a_bist_wen  (bist_a_wen[ORDER_MACRO]),
    .a_bist_ren  (bist_a_ren[ORDER_MACRO]),
    .a_bist_addr (bist_a_addr[ORDER_MACRO][7:0]),
    .a_bist_din  (bist_a_din[ORDER_MACRO]),
    .b_bist_men  (bist_b_men[ORDER_MACRO]),
    .b_bist_wen  (bist_b_wen[ORDER_MACRO]),
    .b_bist_ren  (bist_b_ren[ORDER_MACRO]),
    .b_bist_addr (bist_b_addr[ORDER_MACRO][7:0]),
    .b_bist_din  (bist_b_din[ORDER_MACRO])
  );

  // STAGING BANKS
  sram_2p_512x32 u_stage0 (
    .clk         (core_clk),
    .a_men       (stage_a_men[0]),
    .a_wen       (stage_a_wen[0]),
    .a_ren       (1'b0),
    .a_addr      (stage_a_addr[0]),
    .a_din       (stage_a_din[0]),
    .a_bm        ('1),
    .a_rdata     (mem_a_rdata[STAGE_MACRO]),
    .b_men       (stage_b_men[0]),
    .b_wen       (1'b0),
    .b_ren       (stage_b_ren[0]),
    .b_addr      (stage_b_addr[0]),
    .b_din       (32'd0),
    .b_bm        (32'd0),
    .b_rdata     (mem_b_rdata[STAGE_MACRO]),
    .bist_en     (bist_en),
    .a_bist_men  (bist_a_men[STAGE_MACRO]),
    .a_bist_wen  (bist_a_wen[STAGE_MACRO]),
    .a_bist_ren  (bist_a_ren[STAGE_MACRO]),
    .a_bist_addr (bist_a_addr[STAGE_MACRO]),
    .a_bist_din  (bist_a_din[STAGE_MACRO]),
    .b_bist_men  (bist_b_men[STAGE_MACRO]),
    .b_bist_wen  (bist_b_wen[STAGE_MACRO]),
    .b_bist_ren  (bist_b_ren[STAGE_MACRO]),
    .b_bist_addr (bist_b_addr[STAGE_MACRO]),
    .b_bist_din  (bist_b_din[STAGE_MACRO])
  );

  sram_2p_512x32 u_stage1 (
    .clk         (core_clk),
    .a_men       (stage_a_men[1]),
    .a_wen       (stage_a_wen[1]),
    .a_ren       (1'b0),
    .a_addr      (stage_a_addr[1]),
    .a_din       (stage_a_din[1]),
    .a_bm        ('1),
    .a_rdata     (mem_a_rdata[STAGE_MACRO + 1]),
    .b_men       (stage_b_men[1]),
    .b_wen       (1'b0),
    .b_ren       (stage_b_ren[1]),
    .b_addr      (stage_b_addr[1]),
    .b_din       (32'd0),
    .b_bm        (32'd0),
    .b_rdata     (mem_b_rdata[STAGE_MACRO + 1]),
    .bist_en     (bist_en),
    .a_bist_men  (bist_a_men[STAGE_MACRO + 1]),
    .a_bist_wen  (bist_a_wen[STAGE_MACRO + 1]),
    .a_bist_ren  (bist_a_ren[STAGE_MACRO + 1]),
    .a_bist_addr (bist_a_addr[STAGE_MACRO + 1]),
    .a_bist_din  (bist_a_din[STAGE_MACRO + 1]),
    .b_bist_men  (bist_b_men[STAGE_MACRO + 1]),
    .b_bist_wen  (bist_b_wen[STAGE_MACRO + 1]),
    .b_bist_ren  (bist_b_ren[STAGE_MACRO + 1]),
    .b_bist_addr (bist_b_addr[STAGE_MACRO + 1]),
    .b_bist_din  (bist_b_din[STAGE_MACRO + 1])
  );

  sram_2p_512x32 u_stage2 (
    .clk         (core_clk),
    .a_men       (stage_a_men[2]),
    .a_wen       (stage_a_wen[2]),
    .a_ren       (1'b0),
    .a_addr      (stage_a_addr[2]),
    .a_din       (stage_a_din[2]),
    .a_bm        ('1),
    .a_rdata     (mem_a_rdata[STAGE_MACRO + 2]),
    .b_men       (stage_b_men[2]),
    .b_wen       (1'b0),
    .b_ren       (stage_b_ren[2]),
    .b_addr      (stage_b_addr[2]),
    .b_din       (32'd0),
    .b_bm        (32'd0),
    .b_rdata     (mem_b_rdata[STAGE_MACRO + 2]),
    .bist_en     (bist_en),
    .a_bist_men  (bist_a_men[STAGE_MACRO + 2]),
    .a_bist_wen  (bist_a_wen[STAGE_MACRO + 2]),
    .a_bist_ren  (bist_a_ren[STAGE_MACRO + 2]),
    .a_bist_addr (bist_a_addr[STAGE_MACRO + 2]),
    .a_bist_din  (bist_a_din[STAGE_MACRO + 2]),
    .b_bist_men  (bist_b_men[STAGE_MACRO + 2]),
    .b_bist_wen  (bist_b_wen[STAGE_MACRO + 2]),
    .b_bist_ren  (bist_b_ren[STAGE_MACRO + 2]),
    .b_bist_addr (bist_b_addr[STAGE_MACRO + 2]),
    .b_bist_din  (bist_b_din[STAGE_MACRO + 2])
  );

  sram_2p_512x32 u_stage3 (
    .clk         (core_clk),
    .a_men       (stage_a_men[3]),
    .a_wen       (stage_a_wen[3]),
    .a_ren       (1'b0),
    .a_addr      (stage_a_addr[3]),
    .a_din       (stage_a_din[3]),
    .a_bm        ('1),
    .a_rdata     (mem_a_rdata[STAGE_MACRO + 3]),
    .b_men       (stage_b_men[3]),
    .b_wen       (1'b0),
    .b_ren       (stage_b_ren[3]),
    .b_addr      (stage_b_addr[3]),
    .b_din       (32'd0),
    .b_bm        (32'd0),
    .b_rdata     (mem_b_rdata[STAGE_MACRO + 3]),
    .bist_en     (bist_en),
    .a_bist_men  (bist_a_men[STAGE_MACRO + 3]),
    .a_bist_wen  (bist_a_wen[STAGE_MACRO + 3]),
    .a_bist_ren  (bist_a_ren[STAGE_MACRO + 3]),
    .a_bist_addr (bist_a_addr[STAGE_MACRO + 3]),
    .a_bist_din  (bist_a_din[STAGE_MACRO + 3]),
    .b_bist_men  (bist_b_men[STAGE_MACRO + 3]),
    .b_bist_wen  (bist_b_wen[STAGE_MACRO + 3]),
    .b_bist_ren  (bist_b_ren[STAGE_MACRO + 3]),
    .b_bist_addr (bist_b_addr[STAGE_MACRO + 3]),
    .b_bist_din  (bist_b_din[STAGE_MACRO + 3])
  );

  assign stage_b_rdata[0] = mem_b_rdata[STAGE_MACRO];
  assign stage_b_rdata[1] = mem_b_rdata[STAGE_MACRO + 1];
  assign stage_b_rdata[2] = mem_b_rdata[STAGE_MACRO + 2];
  assign stage_b_rdata[3] = mem_b_rdata[STAGE_MACRO + 3];

  // RESIDUE TABLE
  sram_2p_256x32 u_residue0 (
    .clk         (core_clk),
    .a_men       (residue_a_men[0]),
    .a_wen       (residue_a_wen[0]),
    .a_ren       (1'b0),
    .a_addr      (residue_a_addr),
    .a_din       (residue_a_din[0]),
    .a_bm        ('1),
    .a_rdata     (mem_a_rdata[RESIDUE_MACRO]),
    .b_men       (residue_b_men[0]),
    .b_wen       (1'b0),
    .b_ren       (residue_b_ren[0]),
    .b_addr      (residue_b_addr),
    .b_din       (32'd0),
    .b_bm        (32'd0),
    .b_rdata     (mem_b_rdata[RESIDUE_MACRO]),
    .bist_en     (bist_en),
    .a_bist_men  (bist_a_men[RESIDUE_MACRO]),
    .a_bist_wen  (bist_a_wen[RESIDUE_MACRO]),
    .a_bist_ren  (bist_a_ren[RESIDUE_MACRO]),
    .a_bist_addr (bist_a_addr[RESIDUE_MACRO][7:0]),
    .a_bist_din  (bist_a_din[RESIDUE_MACRO]),
    .b_bist_men  (bist_b_men[RESIDUE_MACRO]),
    .b_bist_wen  (bist_b_wen[RESIDUE_MACRO]),
    .b_bist_ren  (bist_b_ren[RESIDUE_MACRO]),
    .b_bist_addr (bist_b_addr[RESIDUE_MACRO][7:0]),
    .b_bist_din  (bist_b_din[RESIDUE_MACRO])
  );

  sram_2p_256x32 u_residue1 (
    .clk         (core_clk),
    .a_men       (residue_a_men[1]),
    .a_wen       (residue_a_wen[1]),
    .a_ren       (1'b0),
    .a_addr      (residue_a_addr),
    .a_din       (residue_a_din[1]),
    .a_bm        ('1),
    .a_rdata     (mem_a_rdata[RESIDUE_MACRO + 1]),
    .b_men       (residue_b_men[1]),
    .b_wen       (1'b0),
    .b_ren       (residue_b_ren[1]),
    .b_addr      (residue_b_addr),
    .b_din       (32'd0),
    .b_bm        (32'd0),
    .b_rdata     (mem_b_rdata[RESIDUE_MACRO + 1]),
    .bist_en     (bist_en),
    .a_bist_men  (bist_a_men[RESIDUE_MACRO + 1]),
    .a_bist_wen  (bist_a_wen[RESIDUE_MACRO + 1]),
    .a_bist_ren  (bist_a_ren[RESIDUE_MACRO + 1]),
    .a_bist_addr (bist_a_addr[RESIDUE_MACRO + 1][7:0]),
    .a_bist_din  (bist_a_din[RESIDUE_MACRO + 1]),
    .b_bist_men  (bist_b_men[RESIDUE_MACRO + 1]),
    .b_bist_wen  (bist_b_wen[RESIDUE_MACRO + 1]),
    .b_bist_ren  (bist_b_ren[RESIDUE_MACRO + 1]),
    .b_bist_addr (bist_b_addr[RESIDUE_MACRO + 1][7:0]),
    .b_bist_din  (bist_b_din[RESIDUE_MACRO + 1])
  );

  assign residue_b_rdata[0] = mem_b_rdata[RESIDUE_MACRO];
  assign residue_b_rdata[1] = mem_b_rdata[RESIDUE_MACRO + 1];

endmodule
