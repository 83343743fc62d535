include = "signoff/vcat_sink.limits.toml"
design = "design.json"
# The mutant check reads the whole block, four slices included, and its read ran past the default
# time-out in the whole run of commit c5dcdd1.
patience = 3

[files]
synth = "build/vcat_sink/synth/vcat_sink.v"
def = "build/vcat_sink/final.def"
gds = "build/vcat_sink/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vcat_sink_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/vcat_sink_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vcat_sink_shift.sdc"]

# PORT BUDGETS IN SHIFT
# The mission ports keep their budgets while the clocks run at 40 ns, and every port, clocks and
# resets included, has the same driver and load.
[[timing.port]]
name = "al*"
modes = ["shift"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fp_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "df*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bist_*"
modes = ["shift"]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "vcat_slice"
lef = "build/vcat_slice/views/vcat_slice.lef"
gds = "build/vcat_slice/final.gds"
lib = { slow = "build/vcat_slice/views/vcat_slice_slow.lib", typical = "build/vcat_slice/views/vcat_slice_typ.lib", fast = "build/vcat_slice/views/vcat_slice_fast.lib" }
report = "build/signoff/vcat_slice/report.json"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/sram_model_pkg.sv", "tb/sram_2p_model.sv", "tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_model_pkg.sv", "tb/sram_2p_model.sv", "tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the mux-D flip-flops are swapped in after the floorplan and stitched by location after placement"

[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_pprot"]
reason = "the APB slave tells its two phases apart by its own state and takes an access on PSEL, and PPROT is not decoded (doc/interface.rst)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch between the APB domain and the core flip-flops of the same top chain"

# The reset ports reach only their release synchronizers in mission modes, and each slice's own.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_slice*.core_rst_n"]
modes = ["func", "bist"]
reason = "each slice releases the raw core reset through its own cell_rst_sync, which the slice's own crossings check judges"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync*", "u_frame_rst_sync*", "u_west_rst_sync*", "u_east_rst_sync*", "u_core_rst_view*"]
modes = ["func", "bist"]
reason = "the two flip-flops of each release synchronizer, cleared by the port and released on its own clock (core_clk, and pclk for the APB block's view)"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_rst_sync*"]
modes = ["func", "bist"]
reason = "the two flip-flops of the pclk release synchronizer, cleared by the port and released on pclk"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "presetn"]
modes = ["shift"]
reason = "the reset synchronizers pass the port through in test mode, so the tester drives every reset pin"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func", "bist"]
reason = "scan data reaches only the slices' scan multiplexers, which scan_en = 0 holds on their functional inputs in these modes"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cfg_req", "u_apb_regs.lcas_req", "u_apb_regs.bist_req", "u_core_bridge.cfg_ack", "u_core_bridge.lcas_ack", "u_core_bridge.bist_ack", "u_bist_seq.done"]
reason = "request and acknowledge levels of the four-phase handshakes, each through cell_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_lcas_seq.busy", "u_bist_seq.busy", "u_bist_seq.result*", "u_bist_seq.cycles*", "u_slice*.page", "u_slice*/page"]
reason = "status levels that change rarely and settle before done rises, each bit through cell_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.cfg_slice*", "u_apb_regs.cfg_write", "u_apb_regs.cfg_addr*", "u_apb_regs.cfg_wdata*", "u_apb_regs.cfg_wstrb*", "u_core_bridge.cfg_rdata*"]
reason = "words held while the request or acknowledge is high, read only behind its synchronizer"

# The kit's extra rules run on one core and, over 10,000 cells, are left out at a release too.
[decks]
extra_rules = false

# COVERAGE
# The BIST sequencer's own testbench runs BIST_CYCLES into saturation, which the sink bench cannot
# reach in its time.
[[extra_bench]]
top = "tb_bist_seq"
files = ["tests/units/top/tb_bist_seq.sv"]

[[coverage.exclude]]
module = "stage_write"
text = ["discard_count <= discard_sum[32] ? '1 : discard_sum[31:0];"]
reason = "DISCARD_COUNT saturates only after 2**32 discarded sets, which no simulation reaches"
