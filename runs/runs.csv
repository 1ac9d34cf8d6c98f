run,level,stage reached,wns_ns,tns_ns,hold_ns,overflow_tracks,router_drc,area_um2,record
lane_global_route_adjustment,ept_lane,global route,0.0142,0.0,0.0081,61,,18499,runs/ept_lane_global_route.rst
lane_pins_beside_straps,ept_lane,detailed route,0.0212,0.0,0.0077,0,16,18497,runs/ept_lane_pins.rst
lane_extraction_unseen,ept_lane,final,0.0636,0.0,-0.0229,0,0,18500,runs/ept_lane_extraction.rst
lane_signoff_stale_gds,ept_lane,sign-off,0.0306,0.0,0.0147,0,0,18500,runs/ept_lane_signoff.rst
lane_signoff_final,ept_lane,sign-off,0.0318,0.0,0.0156,0,0,18511,runs/ept_lane_signoff.rst
tile_first_route,ept_tile,detailed route,-0.1078,-15.51,0.0049,55,1076,158576,runs/ept_tile_route.rst
tile_lane_views_routed,ept_tile,final,-0.0707,-3.384,0.0138,12,608,,runs/ept_tile_route.rst
