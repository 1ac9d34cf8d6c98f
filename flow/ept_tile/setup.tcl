source flow/common.tcl
lappend lef_files build/ept_lane/ept_lane.lef
set extra_liberty_files {build/ept_lane/ept_lane_SS.lib}
set block_liberty {SS build/ept_lane/ept_lane_SS.lib TT build/ept_lane/ept_lane_TT.lib FF build/ept_lane/ept_lane_FF.lib}

# outline: the lanes at the corners, arms between them
set arm_width 110.0
set arm_height 110.0

# layers
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# supply: M5 straps on the M6 pitch
set strap_pitch 5.4

# macros
set macro_halo 1.0
set macro_channel 12.0

# the chip network's share of M7: bands of 64 tracks on a pitch of 192, the first at the west edge
set network_band 4.096
set network_pitch 12.288

# scan: four chains on clk, one on clk_reg, after the lanes' 32
set scan_domains {clk 32 4 clk_reg 36 1}
set scan_band 5.4
# the registers at either end of the lanes' chains stay plain flops
set unscanned_flops {{^lane_scan_}}
# the first stage of every ept_sync, as the names of the flat netlist give it
set synchronizer_first_stages {{(^|\.)stage\[0\]}}

# placement
set placement_density 0.70
# depth of the regions that keep port registers beside their pins
set port_reach 20.0

# repair after the tree: a margin on setup and hold for extraction, and for hold in flat timing
set setup_margin 10
set hold_margin 10
# The top has over twice its cells' area free, so repair may pay more area for speed, at 20 % of
# cell area for 1 % of the period. Setup repair also goes on closing the ends within reach where
# the worst one stays missed. At the repair's own price the routed top ended 14.1 ps short with
# 0.9 ns of total negative slack, and at 20 the same floorplan ended 1.9 ps short on one end.
set repair_area_per_period 20

# The ECO stage and the final report time the routed top on sign-off's extraction.
set signoff_wires 1

# routing: a quarter of each layer's tracks is held back from the global route, and a tenth of M6,
# whose supply straps already block a third of its tracks
set routing_adjustment {M2-M5 0.25 M6 0.10 M7 0.25}
