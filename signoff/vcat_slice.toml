include = "signoff/vcat_slice.limits.toml"
design = "designs/vcat_slice.json"

[files]
synth = "build/vcat_slice/synth/vcat_slice.v"
def = "build/vcat_slice/final.def"
gds = "build/vcat_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vcat_slice_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/vcat_slice_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vcat_slice_shift.sdc"]

# PORT BUDGETS
# Derived from the top's floorplan in doc/budgets.rst: stations and relays beside the west and east edges,
# scan from the north-edge ports. The reset is asynchronous and keeps only a bound in the SDC. The
# mission inputs' minimum of -0.2 ns in the SDC lies within the 0 given here, which the scan ports'
# entries can then only keep, not loosen.
[[timing.port]]
name = "*"
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/sram_model_pkg.sv", "tb/sram_2p_model.sv", "tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_model_pkg.sv", "tb/sram_2p_model.sv", "tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

# The reset port reaches only the slice's release synchronizer in mission modes.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_rst_sync*"]
modes = ["func", "bist"]
reason = "the two flip-flops of the release synchronizer, cleared by the port and released on core_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "the reset synchronizer passes the port through in test mode, so the tester drives every reset pin"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the mux-D flip-flops are swapped in after the floorplan and stitched by location after placement"

# The kit's extra rules run on one core and, over 10,000 cells, are left out at a release too.
[decks]
extra_rules = false

# COVERAGE
[[coverage.exclude]]
module = "stage_write"
text = ["discard_count <= discard_sum[32] ? '1 : discard_sum[31:0];"]
reason = "DISCARD_COUNT saturates only after 2**32 discarded sets, which no simulation reaches"
