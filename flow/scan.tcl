proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set scan_enable [$block findNet scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regsub {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [$master getName] {SDFH\1} twin]} {
      continue
    }
    set name [$inst getName]
    if {[matches_any [plain_name $inst] $::unscanned_flops]} {
      continue
    }
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set region [$inst getRegion]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
    $inst setLocation {*}$location
    $inst setOrient $orientation
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $scan_enable
    if {$region ne "NULL"} {
      $region addInst $inst
    }
    incr swapped
  }
  puts "scan: $swapped flops take their scan twins"
}

# Flops are ordered along bands across the die, each band in the other direction, and the
# order is cut into chains of equal length. SDFH has only QN, so every chain inverts.
proc stitch_scan_chains {clock first_chain chains band_height excluded_ends} {
  set block [ord::get_db_block]
  set order {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set band [expr {int(([$box yMin] + [$box yMax]) / 2 / [ord::microns_to_dbu $band_height])}]
    lappend order [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $order]] {lindex $entry 2}]
  set flops [llength $order]

  # Each chain ends on the free flop nearest its scan_out pin and starts on the one nearest its
  # scan_in pin, so that the paths to and from the ports stay short in the functional mode too.
  # A synchronizer's first stage must feed its second stage and nothing else, so it ends no chain.
  # The ends are port registers, whose clock skew sign-off bounds, so they are taken from flops
  # whose clock comes through no clock gate.
  set free {}
  foreach inst $order {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      lappend free $inst
    }
  }
  set ends {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [expr {$first_chain + $chain}]
    set last [nearest $free [$block findBTerm "scan_out\[$port\]"] $excluded_ends]
    set order [lsearch -all -inline -not -exact $order $last]
    set free [lsearch -all -inline -not -exact $free $last]
    set first [nearest $free [$block findBTerm "scan_in\[$port\]"] {}]
    set order [lsearch -all -inline -not -exact $order $first]
    set free [lsearch -all -inline -not -exact $free $first]
    lappend ends [list $first $last]
  }
  set length [expr {int(ceil([llength $order] / double($chains)))}]

  set file [open $::build/scan_chains.txt a]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [expr {$first_chain + $chain}]
    lassign [lindex $ends $chain] first last
    set members [concat [list $first] [lrange $order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] [list $last]]
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]

    [[lindex $members 0] findITerm SI] connect [$scan_in getNet]
    foreach from [lrange $members 0 end-1] to [lrange $members 1 end] {
      [$to findITerm SI] connect [output_net $from]
    }

    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect [output_net [lindex $members end]]
    remove_tie_driver $old

    puts $file "chain $port clock $clock length [llength $members]: [join [lmap inst $members {$inst getName}]]"
  }
  close $file
  puts "scan: $flops flops of $clock in $chains chains from scan_in\[$first_chain\]"
}

proc nearest {members pin excluded} {
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach inst $members {
    if {[matches_any [plain_name $inst] $excluded]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

# the RTL ties the scan outputs low: drop the tie cells and buffers that now drive nothing
proc remove_tie_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isOutputSignal]} {
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs [$input getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach upstream $inputs {
        if {[llength [$upstream getITerms]] == 1 && [llength [$upstream getBTerms]] == 0} {
          remove_tie_driver $upstream
        }
      }
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
