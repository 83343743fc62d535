// One slice of the reassembler: one OC-192 of beats in, group-tagged words out.
module vcat_slice
  import vcat_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,          // synchronized at the top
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
  output logic                    lcas_pending,
  output logic                    page,

  // BIST
  input  logic                    bist_active,
  input  logic                    bist_start,
  output logic                    bist_done,
  output logic [SLICE_MACROS-1:0] bist_fail,
  output logic                    slice_idle
);

endmodule
