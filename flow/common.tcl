set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(FLOW_LEVEL)
set build build/$level
set_thread_count 8

# technology and cells
set lef_files [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x128.lef]

# slow corner: synthesis maps to LVT and RVT, and repair may take SLVT on late paths
set liberty_files {}
foreach vt {L R SL} {
  lappend liberty_files \
    $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
lappend liberty_files $platform/lib/NLDM/fakeram_256x128.lib

# cells that repair may not add: DFFHQx4 has no scan twin, the rest are the platform's bars
set barred_cells {DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFL* DHL* DLL*}

set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R

proc read_timing {} {
  foreach file $::liberty_files {
    read_liberty $file
  }
  foreach file $::extra_liberty_files {
    read_liberty $file
  }
}

proc constrain {} {
  read_sdc constraints/$::level.func.sdc
  source $::platform/setRC.tcl
  set_dont_use $::barred_cells
}

proc load_stage {stage} {
  read_timing
  read_db $::build/$stage.odb
  constrain
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {stage} {
  write_db $::build/$stage.odb
  write_def $::build/$stage.def
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [plain_name $inst] $inst]
    }
  }
  lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}
}

# odb keeps the netlist's escapes, as in g_bank\[0\]
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}
