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
# Derived from the top's floorplan in doc/budgets.rst: stations beside the west and east edges, controls
# from the north strip, scan from the north-edge ports.
[[timing.port]]
name = "*"
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "lcas_*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "mframe"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "page"
output_ns = [0.0, 3.0]

[[timing.port]]
name = "slice_idle"
output_ns = [0.0, 3.0]

[[timing.port]]
name = "bist_start"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "bist_active"
modes = ["func", "shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "bist_done"
output_ns = [0.0, 3.0]

[[timing.port]]
name = "bist_fail*"
output_ns = [0.0, 3.0]

[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 10.0]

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
