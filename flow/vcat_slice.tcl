set sram_macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set hard_blocks {}
set func_sdc constraints/vcat_slice_func.sdc

# FLOORPLAN
# The outline is fixed at RTL freeze from the routed slice of the first full pass at 64%, as
# doc/budgets.rst derives it. The settings below still size the outline line that the script prints.
set core_size {4188.48 1168.02}        ;# um, on the site and row grid
set utilization 0.64
set utilization_least 0.58              ;# placed slice, scan and repair included
set utilization_most 0.70
set repair_share 0.15                  ;# tree, hold and repair cells over the scan netlist
set core_margin 4.8                    ;# die edge to core, room for the pins
set stacked_slices 4
set top_width_extra 500.0              ;# west and east strips, their gaps and the top's margins
set top_height_extra 470.0             ;# north strip, channels and margins
set die_ratio 1.1

# MACROS
# North row unflipped and south row mirrored, so every pin edge faces the logic band.
set north_row {u_order u_stage0 u_stage1 u_residue0}
set south_row {{} u_stage2 u_stage3 u_residue1}
set macro_channel 40.0                 ;# plain channel between neighbours in a row
set macro_halo 20.0                    ;# no cells this close to a macro

# PINS
set west_pins {core_clk core_rst_n test_mode scan_en scan_in* scan_out* al_* cfg_* lcas_* mframe mframe_half page bist_* slice_idle}
set east_pins {df_*}
set west_order {valid ready mfs group* seq* data*}     ;# south to north, as at the top
set east_order {valid* ready group0* data0* group1* data1*}
set pin_layers {Metal3 Metal5}

# GRID
set rail_width 0.44
set top_strap_width 4.0
set top_strap_pitch 75.6
set sram_strap_width 2.0
set sram_strap_pitch 24.0

# SCAN
set scan_domains {core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18}}
set scan_balance 0
set scan_limit 1700
set scan_ports {scan_in scan_out}
set scan_column 50.0                   ;# width of the serpentine's columns
set sync_first_stages {*.meta$*}
set scan_blocks {}
set block_chains 0

# PLACEMENT
set synchronizers_near_loads {}        ;# u_rst_sync feeds the whole slice from its west edge
set place_density 0.72
set place_repair_timing 1
set keep_logic 1                       ;# every SRAM pin stays on the net that its observation tree taps
set max_wire 1000.0                    ;# longest unbuffered wire
set port_buffer sg13g2_buf_1            ;# for a port that repair left on logic
set hold_port_buffers 1                ;# each input port's buffer stays beside its port
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp}

# CLOCK TREE
set trunk_clock ""                     ;# one tree from the west-edge clock pin
set cts_cluster_size 8
set cts_cluster_diameter 60.0
set cts_max_skew 0.2
set sram_clock_lead 0.5                ;# SRAM clock pins ahead of the registers around them
set hold_margin 0.1                    ;# the SRAMs' input hold needs it at every corner
set setup_margin 0.4                   ;# sign-off reads about 8% more wire capacitance than the flow
# The eco stage, the slice's last repair, extracts with the factor that sign-off puts on capacitance
# at the slow corner. Its margins then cover only what the two extractions read differently, up to
# 0.07 ns on a near-critical path and 7% of a long net's capacitance on the layout of commit d29c122.
set eco_capacitance_scale 1.12
set eco_setup_margin 0.1               ;# on the routed layout, before fill
set eco_cap_margin 10                  ;# percent of each limit kept in hand
set eco_slew_margin 10
set final_source eco_shift              ;# the scan inputs' hold in shift, after the mission repair

# ROUTING
set min_layer Metal2
set max_layer Metal5
set route_bottom_layer Metal1          ;# detailed routing, for pin access
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set groute_repair 0                     ;# the slice meets timing at global route without it
