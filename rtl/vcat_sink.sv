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

endmodule
