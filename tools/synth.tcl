lassign $argv level out_dir
set parameters [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 8

# slow corner, LVT and RVT; the SRAM last, since the first library sets the units
foreach vt {L R} {
  foreach group {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz
                 OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
                 SEQ_${vt}VT_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
# the SLVT sequential cells only for the clock gates, which the RTL instantiates
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef

# DFFHQx4 has no scan twin, and SLVT cells are left to the layout; the rest are the platform's bars
set_dont_use {DFFHQx4* *_ASAP7_75t_SL *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFL* DHL* DLL*}

# registers as written, for the proofs against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sources [glob rtl/common/*.sv rtl/lane/*.sv]
if {$level eq "ept_tile"} {
  lappend sources {*}[glob rtl/tile/*.sv]
  read_rtl -blackbox ept_lane
  set_reset_inputs {rst_n rst_reg_n}
} else {
  set_reset_inputs rst_n
}
foreach setting $parameters {
  read_rtl -parameter $setting
}
read_rtl -top $level {*}[lsort $sources]

read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

synthesize -effort high -stages $out_dir/stages
write_netlist $out_dir/synth.v
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
