source flow/common.tcl
set extra_liberty_files {}

# outline, frozen at the RTL freeze of release 1.0 from its cells and macros at 64% utilization:
# 700 sites by 564 rows. The clock gates of release 1.2 took the enable muxes out of most
# registers, so the same outline now holds fewer cells.
set utilization 0.64
set lane_rows 564
# as wide as the top's east arm needs for group 1 and the reorder buffer, four standing pairs of
# SRAMs (16.72 + 12 + 16.72 um) back to back with 2 um between pairs and between the two groups
set lane_width 189.0
# taps and the buffers of placement repair, as a share of the synthesized cells (flops at their
# scan twins' size), from the first placement of the full lane
set placement_growth 1.05

# layers
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer_horizontal M4
set pin_layer_vertical M5
set supply_pin_layer M6

# supply: M5 straps at half the M6 pitch, since the rails carry the current of a clock buffer at most
# half a pitch, and the buffers in the weight channels drew 9.5 mV over 2.7 um of rail at 5.4 um
set strap_pitch 2.7

# macros
set macro_halo 1.0
set macro_channel 12.0

# pins, counted from the inner corner
set pin_reach 60.0
set store_reach 24.0

# scan
set scan_domains {clk 0 8}
set scan_band 5.4
set synchronizer_first_stages {}

# placement
set placement_density 0.70

# repair after the tree: a margin on setup and hold for extraction, and for hold in flat timing
set setup_margin 10
set hold_margin 10

# routing: a quarter of each layer's tracks is held back from the global route, and a tenth of M6,
# whose supply straps already block a third of its tracks
set routing_adjustment {M2-M5 0.25 M6 0.10}
