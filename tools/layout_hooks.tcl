# Hooks of the layout tool (laypnr). The scripts in flow/ call these procedures wherever a step
# needs one of laypnr's own commands or options, so that a change of tool changes this file alone.
# flow/common.tcl sources it from FLOW_HOOKS, which tools.mk sets.

# extraction whose result the timer uses: laypnr hands it over only with -for_timing
proc extract_wires {} {
  extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
}

# setup and hold repair on extracted wires: each round routes its changes and extracts again
proc repair_on_wires {setup_margin hold_margin drc_report} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
    -route_args [list -output_drc $drc_report]
}

# setup repair that moves no placed cell, for the ECO on a routed layout
proc repair_setup_in_place {setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
}

# opens and routes that stop short, then the router's rule check alone
proc check_routing {drc_report} {
  check_wiring
  detailed_route -check_only -output_drc $drc_report
}

proc check_routes {} {
  check_wiring
}

# a change that can be taken back, wires and all
proc begin_try {} {
  begin_trial
}

proc end_try {keep} {
  if {$keep} {
    end_trial -keep
  } else {
    end_trial -undo
  }
}

# a hardened block's abstract: the used layers closed except within 3 um of the edge, where the
# real shapes stay so that the top's router can reach the pins, at their drawn size
proc write_block_abstract {file} {
  write_abstract_lef -bloat_factor 0 -edge_detail 3 $file
}

# repair settings: the area that 1 % of the period is worth (set_opt_config -area_per_period), and
# with it the repair's going on to close the ends within reach (-close_reachable); a level that
# sets no repair_area_per_period keeps laypnr's own
proc apply_repair_settings {} {
  if {[info exists ::repair_area_per_period]} {
    set_opt_config -area_per_period $::repair_area_per_period -close_reachable 1
  }
}
