run,level,stage reached,wns_ns,tns_ns,hold_ns,overflow_tracks,router_drc,area_um2,record
lane_global_route_adjustment,ept_lane,global route,0.0142,0.0,0.0081,61,,18499,runs/ept_lane_global_route.rst
lane_pins_beside_straps,ept_lane,detailed route,0.0212,0.0,0.0077,0,16,18497,runs/ept_lane_pins.rst
lane_extraction_unseen,ept_lane,final,0.0636,0.0,-0.0229,0,0,18500,runs/ept_lane_extraction.rst
lane_signoff_stale_gds,ept_lane,sign-off,0.0306,0.0,0.0147,0,0,18500,runs/ept_lane_signoff.rst
lane_signoff_final,ept_lane,sign-off,0.0318,0.0,0.0156,0,0,18511,runs/ept_lane_signoff.rst
tile_first_route,ept_tile,detailed route,-0.1078,-15.51,0.0049,55,1076,158576,runs/ept_tile_route.rst
tile_lane_views_routed,ept_tile,final,-0.0707,-3.384,0.0138,12,608,,runs/ept_tile_route.rst
lane_straps_2p7,ept_lane,final,0.0199,0.0,0.0152,,0,,runs/ept_lane_supply.rst
lane_clock_buffers_on_straps,ept_lane,final,0.0282,0.0,0.0149,2,0,18496,runs/ept_lane_supply.rst
tile_scan_registers_port_regions,ept_tile,final,0.0110,,0.0130,137,10,,runs/ept_tile_route.rst
tile_lane_edge_drawn,ept_tile,final,-0.0175,,0.0133,,0,,runs/ept_tile_route.rst
tile_lane_straps_2p7,ept_tile,final,0.0037,,0.0136,,8,,runs/ept_tile_route.rst
tile_grid_closed_over_lanes,ept_tile,final,-0.0016,-0.0027,0.0127,96,0,159070,runs/ept_tile_route.rst
tile_output_stages_spread,ept_tile,repair after placement,-0.1319,-88.94,0.0071,,,,runs/ept_tile_route.rst
tile_setup_margin_20,ept_tile,final,0.0026,0.0,0.0110,,0,159157,runs/ept_tile_route.rst
tile_eco_chained_buffers,ept_tile,final,0.0047,0.0,0.0127,96,0,159070,runs/ept_tile_route.rst
lane_signoff_pass,ept_lane,sign-off,0.0326,0.0,0.0146,2,0,18496,runs/ept_lane_signoff.rst
tile_signoff_d25a808_build,ept_tile,sign-off,0.0100,0.0,0.0129,96,0,159070,runs/ept_tile_signoff.rst
tile_clean_build_085f163,ept_tile,final,-0.0628,-18.71,0.0113,,0,,runs/ept_tile_signoff.rst
tile_station_regions,ept_tile,ECO,-0.1122,-50.46,0.0106,,,,runs/ept_tile_route.rst
tile_queue_region,ept_tile,ECO,-0.0141,-0.90,0.0137,,0,,runs/ept_tile_route.rst
tile_rob_srams_late_clock,ept_tile,ECO,-0.0214,-2.19,0.0129,,,,runs/ept_tile_route.rst
tile_repair_price_20,ept_tile,ECO,-0.0019,-0.0019,0.0135,,0,,runs/ept_tile_route.rst
tile_data_lane_copies,ept_tile,repair after the tree,-0.1482,-22.83,0.0042,,,,runs/ept_tile_route.rst
tile_eco_late_sram_clock,ept_tile,ECO,0.0084,0.0,0.0135,,0,,runs/ept_tile_route.rst
lane_signoff_clean_build,ept_lane,sign-off,0.0326,0.0,0.0146,,0,,runs/ept_lane_signoff.rst
tile_clean_build_f472432,ept_tile,final,0.0084,0.0,0.0135,360,0,159974,runs/ept_tile_route.rst
tile_signoff_clean_c9f3da8,ept_tile,sign-off,0.0067,0.0,0.0124,360,0,159974,runs/ept_tile_signoff.rst
tile_leaf_diameter_20,ept_tile,clock tree,,,,,,,runs/ept_tile_route.rst
tile_queue_strips,ept_tile,final,-0.0433,-0.334,0.0128,,0,159563,runs/ept_tile_route.rst
tile_queue_strips_late_rob_srams,ept_tile,final,0.0104,0.0,0.0100,,0,159559,runs/ept_tile_route.rst
tile_abstract_cuts,ept_tile,final,0.0104,0.0,0.0130,,0,159636,runs/ept_tile_route.rst
tile_eco_hold_trim,ept_tile,final,0.0105,0.0,0.0130,,0,159618,runs/ept_tile_route.rst
tile_signoff_7be3664,ept_tile,sign-off,0.0058,0.0,0.0123,,0,159618,runs/ept_tile_signoff.rst
lane_signoff_657578e,ept_lane,sign-off,0.0326,0.0,0.0146,,0,,runs/ept_lane_signoff.rst
release_16eb723,ept_lane,sign-off (release),0.0326,0.0,0.0146,,0,,runs/ept_lane_signoff.rst
release_16eb723,ept_tile,sign-off (release),0.0058,0.0,0.0123,,0,159618,runs/ept_tile_signoff.rst
record_f375148,ept_lane,sign-off (record),0.0326,0.0,0.0146,,0,,runs/ept_lane_signoff.rst
record_f375148,ept_tile,sign-off (record),0.0210,0.0,0.0112,,0,,runs/ept_tile_signoff.rst
slew_split_leaves_eco,ept_tile,ECO and final,0.0104,0.0,0.0090,,0,,runs/ept_tile_route.rst
slew_split_leaves_routed,ept_tile,ECO and final,0.0117,0.0,0.0099,,0,,runs/ept_tile_route.rst
slew_leaves_40_8bccd69,ept_tile,ECO and final,0.0375,0.0,0.0110,,0,160201,runs/ept_tile_route.rst
slew_leaves_40_8bccd69,ept_tile,sign-off (slack and clocks),0.0378,0.0,0.0110,,,,runs/ept_tile_route.rst
release_054aa5a,ept_lane,sign-off (release),0.0326,0.0,0.0146,,0,,runs/ept_lane_signoff.rst
release_054aa5a,ept_tile,sign-off (release),0.0378,0.0,0.0110,,0,160201,runs/ept_tile_signoff.rst
gated_first_a9b6549,ept_lane,sign-off (failed bench; electrical; shift hold),,,,,0,,runs/ept_lane_signoff.rst
gated_port_buffer,ept_lane,sign-off (failed sdc; record),0.0300,0.0,0.0149,,0,,runs/ept_lane_signoff.rst
record_66af824,ept_lane,sign-off (record),0.0299,0.0,0.0151,,0,,runs/ept_lane_signoff.rst
record_66af824,ept_tile,sign-off (record; failed crossings and shift slack),0.0140,0.0,0.0109,,0,,runs/ept_tile_signoff.rst
trim_hold_15,ept_tile,ECO and final,0.0222,0.0,0.0110,,0,,runs/ept_tile_route.rst
trim_hold_15,ept_tile,sign-off (slack and crossings),0.0220,0.0,0.0109,,,,runs/ept_tile_route.rst
mended_rtl_first,ept_tile,ECO and final,-0.0291,-0.0818,0.0113,12,0,160194,runs/ept_tile_route.rst
mended_rtl_centre_region,ept_tile,ECO and final,0.0100,0.0,0.0107,74,0,160160,runs/ept_tile_route.rst
mended_reset_edge_776d84f,ept_tile,ECO and final,0.0101,0.0,0.0107,23,0,159888,runs/ept_tile_route.rst
record_38da4f7,ept_lane,sign-off (record),0.0299,0.0,0.0151,,0,,runs/ept_lane_signoff.rst
record_38da4f7,ept_tile,sign-off (record),0.0148,0.0,0.0110,,0,,runs/ept_tile_signoff.rst
rebuild_38da4f7,ept_tile,ECO and final,0.0135,0.0,0.0111,160,0,160251,runs/ept_tile_route.rst
regions_sized_all,ept_tile,ECO and final,0.0128,0.0,-0.0040,105,,,runs/ept_tile_route.rst
regions_sized_early_clock,ept_tile,global route,-0.0356,-1.1843,0.0,,,159748,runs/ept_tile_route.rst
centre_region_sized,ept_tile,ECO and final,0.0196,0.0,0.0105,14,0,159726,runs/ept_tile_route.rst
centre_region_early_clock,ept_tile,ECO and final,0.0163,0.0,0.0100,24,0,159762,runs/ept_tile_route.rst
centre_region_eco_setup_25,ept_tile,ECO and final,0.0255,0.0,0.0101,14,0,159724,runs/ept_tile_route.rst
record_f91d17f,ept_lane,sign-off (record),0.0299,0.0,0.0151,,0,,runs/ept_lane_signoff.rst
record_f91d17f,ept_tile,sign-off (record),0.0201,0.0,0.0105,,0,,runs/ept_tile_signoff.rst
