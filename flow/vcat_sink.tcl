set sram_macros {}
set hard_blocks {vcat_slice}
set func_sdc constraints/vcat_sink_func.sdc

# FLOORPLAN
# The slices are stacked from south to north, and the strips around them hold the top's own logic.
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set slice_channel 20.0                 ;# plain channel between two slices
set west_strip 250.0                   ;# in_stations, frame_timing and the routes down from the north strip
set east_strip 150.0                   ;# out_buffers
set strip_gap 20.0                     ;# between a strip and the slices
set core_margin 30.0                   ;# die edge to core, room for the pins
set die_ratio 1.1
set north_strip_least 150.0            ;# apb_regs, bist_seq, lcas_seq and the synchronizers
set north_fence_width 600.0            ;# about 45,000 um2 of cells at a quarter of the strip's area
set strip_groups {
  west {u_in_station* u_slice_relay* u_west_rst_sync* u_frame_timing.* u_frame_rst_sync.*}
  east {u_out_buffer* u_east_rst_sync*}
  north {u_apb_regs.* u_core_bridge.* u_bist_seq.* u_lcas_seq.* u_core_rst_sync.* u_apb_rst_sync.* u_core_rst_view.*}
}
set fenced_strips {north}               ;# the west and east strips follow their slices
set slice_neighbours {
  west {u_in_station%i.* u_slice_relay%i.*}
  east {u_out_buffer%i.*}
}
set neighbour_density 0.5
set neighbour_fanout 20                 ;# wider nets are test and reset nets
set neighbour_rounds 4
set slice_output_depth 3                ;# logic gates behind a slice output whose buffers are removed

# PINS
set west_pins {al* fp_*}
set east_pins {df*}
set north_pins {core_clk pclk core_rst_n presetn test_mode scan_en scan_in* scan_out* apb_* bist_*}
set west_order {valid ready mfs group* seq* data*}     ;# south to north beside each slice
set east_order {valid* ready group0* data0* group1* data1*}
set north_groups {
  {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot* apb_prdata* apb_pready apb_pslverr}
  {scan_in*}
  {scan_out*}
}
set pin_layers {Metal3 Metal5}
set north_pin_layers {Metal2 Metal4}

# GRID
set rail_width 0.44
set strip_strap_width 4.0
set strip_strap_pitch 75.6
set top_strap_width 6.0
set top_strap_pitch 60.0

# SCAN
# The slices' own chains pass straight to their ports. The top's APB chain is topped up with core
# flip-flops behind a lockup latch, so that the four top chains stay within a tenth of each other.
set scan_domains {core_clk {76 77 78} pclk {79}}
set scan_balance 1
set scan_limit 1700
set scan_ports {scan_in scan_out}
set scan_column 50.0
set sync_first_stages {*.meta$*}
set scan_blocks {u_slice0 0 u_slice1 19 u_slice2 38 u_slice3 57}
set block_chains 19

# PLACEMENT
set synchronizers_near_loads {u_west_rst_sync* u_east_rst_sync* u_frame_rst_sync}
set place_density 0.60
set place_repair_timing 1
set max_wire 1000.0                    ;# longest unbuffered wire
set port_buffer sg13g2_buf_1            ;# for a port that repair left on logic
set block_pin_fanout 2                  ;# loads beside a slice input that its driver keeps
set block_pin_buffer sg13g2_buf_4
set block_pin_skip {core_clk test_mode core_rst_n}   ;# the clock, and test and reset nets held or bounded alone
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp}
# The scan enable is held by case analysis in the mission modes, so no repair times it. Placement
# gives it a tree of its own in place of the wire repair's chain.
set scan_enable_tree 1
set scan_enable_pitch 1000.0           ;# between spine buffers
set scan_enable_spine_buffer sg13g2_buf_16
set scan_enable_branch_buffer sg13g2_buf_8
set scan_enable_leaf_buffer sg13g2_buf_4
set scan_enable_fanout 8               ;# the kit's fanout limit
set scan_enable_layers Metal5-TopMetal1

# CLOCK TREE
# core_clk runs on a trunk of its own from the north edge down both strips. Local trees grow below its
# taps, and pclk gets a plain tree in the north strip.
set trunk_clock core_clk
set free_clocks {pclk}
set trunk_buffer sg13g2_buf_16
set tap_buffer sg13g2_buf_8
set pad_buffer sg13g2_buf_2
set trunk_pitch 750.0                  ;# between trunk buffers; 1000 um gave 176 ps of slew at the slow corner
set trunk_layers Metal5-TopMetal1
set trunk_north_offset 20.0            ;# the north run, above the north channel
set balance_tolerance 0.05             ;# latency left between a group and the latest
set strip_clock_lag 0.2                ;# strips after the slice view's latest register, see doc/budgets.rst
set view_library build/vcat_slice/views/vcat_slice_slow.lib
set cts_cluster_size 8
set cts_cluster_diameter 60.0
set cts_buffer_distance 250.0          ;# longest wire between two cells of a local tree
set cts_max_skew 0.2
set clock_slew_limit 0.150             ;# sign-off's, at the typical corner, held here at the slow one
set clock_slew_aim 0.120               ;# the routed extraction reads about 10% more than the tree's estimates
set hold_margin 0.25                   ;# flat timing reads the port budgets from a later mean arrival
set setup_margin 0.2                   ;# sign-off reads about 8% more wire capacitance than the flow
set eco_setup_margin 0.2               ;# on the routed layout, before fill
set final_source eco_scan               ;# the shift mode's hold repair comes last
set limits_stage eco_scan               ;# and mends the limits too
# Sign-off's extraction reads about 8% more wire capacitance than the flow's, and its slow corner 1.12
# times that, so about 1.21 times the flow's. A buffer on a detoured BIST result net came to 303.7 fF
# against its 300 fF there. The last repair keeps these percentages of each limit in hand.
set eco_cap_margin 20
set eco_slew_margin 10

# ROUTING
set min_layer Metal2
set max_layer TopMetal1                ;# TopMetal2 carries only the grid
set route_bottom_layer Metal1          ;# detailed routing, for pin access
set route_adjustments {Metal2 0.3 Metal3 0.2 Metal4 0.1 Metal5 0.1 TopMetal1 0.1}
set groute_repair 1                     ;# long nets round the slices
# In the north-west corner the APB and BIST status logic meets the wires from the north-edge ports
# into the west strip and the top of slice 3's west edge. Global routing ends a few tracks over
# capacity in some of its gcells, which the detailed router resolves, so the top's global route may
# end with congestion. The router's violation count, which CI checks, then shows whether it did.
set groute_allow_congestion 1
