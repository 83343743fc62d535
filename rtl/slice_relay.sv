// Registers beside one slice's west edge for its control signals to and from the north strip.
module slice_relay
  import vcat_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // FROM THE NORTH STRIP
  input  logic                    cfg_valid,
  input  logic                    cfg_write,
  input  logic [7:0]              cfg_addr,
  input  logic [31:0]             cfg_wdata,
  input  logic [3:0]              cfg_wstrb,
  input  logic                    lcas_arm,
  input  logic                    mframe,
  input  logic                    mframe_half,
  input  logic                    bist_active,
  input  logic                    bist_start,

  // TO THE NORTH STRIP
  output logic                    cfg_done,
  output logic [31:0]             cfg_rdata,
  output logic                    lcas_pending,
  output logic                    page,
  output logic                    bist_done,
  output logic [SLICE_MACROS-1:0] bist_fail,
  output logic                    idle,

  // SLICE SIDE
  output logic                    slice_cfg_valid,
  output logic                    slice_cfg_write,
  output logic [7:0]              slice_cfg_addr,
  output logic [31:0]             slice_cfg_wdata,
  output logic [3:0]              slice_cfg_wstrb,
  output logic                    slice_lcas_arm,
  output logic                    slice_mframe,
  output logic                    slice_mframe_half,
  output logic                    slice_bist_active,
  output logic                    slice_bist_start,
  input  logic                    slice_cfg_done,
  input  logic [31:0]             slice_cfg_rdata,
  input  logic                    slice_lcas_pending,
  input  logic                    slice_page,
  input  logic                    slice_bist_done,
  input  logic [SLICE_MACROS-1:0] slice_bist_fail,
  input  logic                    slice_idle
);

  // CONTROL
  // Every pulse and level passes one register each way, as in the other three
  // relays, so the four slices still see the arm, multiframe and BIST pulses
  // in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_cfg_valid   <= 1'b0;
      slice_lcas_arm    <= 1'b0;
      slice_mframe      <= 1'b0;
      slice_mframe_half <= 1'b0;
      slice_bist_active <= 1'b0;
      slice_bist_start  <= 1'b0;
      cfg_done          <= 1'b0;
      lcas_pending      <= 1'b0;
      page              <= 1'b0;
      bist_done         <= 1'b0;
      idle              <= 1'b0;
    end else begin
      slice_cfg_valid   <= cfg_valid;
      slice_lcas_arm    <= lcas_arm;
      slice_mframe      <= mframe;
      slice_mframe_half <= mframe_half;
      slice_bist_active <= bist_active;
      slice_bist_start  <= bist_start;
      cfg_done          <= slice_cfg_done;
      lcas_pending      <= slice_lcas_pending;
      page              <= slice_page;
      bist_done         <= slice_bist_done;
      idle              <= slice_idle;
    end
  end

  // DATA
  // Each word is used only with its valid or done bit, which passes one
  // register as well, so the words copy every cycle and need no reset or
  // enable.
  always_ff @(posedge clk) begin
    slice_cfg_write <= cfg_write;
    slice_cfg_addr  <= cfg_addr;
    slice_cfg_wdata <= cfg_wdata;
    slice_cfg_wstrb <= cfg_wstrb;
    cfg_rdata       <= slice_cfg_rdata;
    bist_fail       <= slice_bist_fail;
  end

endmodule
