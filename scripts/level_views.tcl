source flow/$::env(FLOW_LEVEL)/setup.tcl
set_thread_count $::env(VIEW_THREADS)
set stage $::env(VIEW_STAGE)
set out $::env(VIEW_DIR)
file mkdir $out

# the kit's cells alone: a lane's own timing comes from its netlist in the flat session
foreach file $liberty_files {
  read_liberty $file
}
read_db $build/$stage.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_values
set block [ord::get_db_block]

# a clock port that still reaches its registers directly has no tree
set clocks propagated
foreach name {clk clk_reg} {
  set port [$block findBTerm $name]
  if {$port ne "NULL" && [llength [[$port getNet] getITerms]] > 64} {
    set clocks ideal
  }
}

# taps, fillers and decaps have no function and no timing view
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $out/$level.v
set file [open $out/$level.source w]
puts $file "stage $stage"
puts $file "clocks $clocks"
close $file
puts "netlist of $level: $stage, clocks $clocks"

# a routed stage is extracted, a placed one estimated
if {$::env(VIEW_PARASITICS)} {
  file delete $out/$level.parasitics
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  # a routed stage is extracted as sign-off extracts it, from its DEF in a session of its own
  if {$routed} {
    set ::env(EXTRACT_DEF) $build/$stage.def
    set ::env(EXTRACT_SPEF) $out/$level.spef
    exec $::env(FLOW_EXTRACTOR) -no_splash -no_init -threads 1 -exit flow/extract.tcl >& $out/$level.extract.log
    set source "extracted from the routed $stage as sign-off extracts it"
  } else {
    read_sdc constraints/$level.func.sdc
    estimate_parasitics -placement -spef_file $out/$level.spef
    set source "estimated from the placement of $stage"
  }
  set file [open $out/$level.parasitics w]
  puts $file $source
  close $file
  puts "parasitics of $level: $source"
}
