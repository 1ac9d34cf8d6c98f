# Each weight SRAM is clocked through its own gate, which drives the SRAM's clock pin alone. Those
# gates leave the clock while the tree is built, so that it balances the registers, and then each
# joins the branch above the leaf of its nearest register on a free branch. The gates before
# register groups stay, and the tree builder builds a tree behind each of them.
set sram_gates {}
foreach sram [instances_of fakeram_256x128] {
  set driver [[[$sram findITerm clk] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "[plain_name $sram] is not clocked through a clock gate"
  }
  lappend sram_gates [$driver getInst]
}
foreach gate $sram_gates {
  [$gate findITerm CLK] disconnect
}

# Leaves span at most 20 um and drive at most 40 registers, as at the top. Unbounded, the gates
# behind the registers' enables left the tree 21 ps of skew and 14.6 ps of setup after the ECO
# stage; bounded, 24 ps and 24.6 ps.
set leaf_diameter 20
set leaf_size 40
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -max_skew 30 -apply_ndr none -sink_clustering_max_diameter $leaf_diameter -sink_clustering_size $leaf_size

# registers whose clock reaches the port through buffers alone
set free_registers {}
foreach inst [[ord::get_db_block] getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![[$inst getMaster] isCore]
      || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [$clock getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  if {$driver eq "NULL"} {
    lappend free_registers $inst
  }
}
puts "clock: [llength $free_registers] registers on free branches"

hang_on_register_tree $sram_gates CLK 0 $free_registers

# an SRAM's gate behind another gate would lose the SRAM's reads and writes in that gate's idle cycles
foreach gate $sram_gates {
  set net [[$gate findITerm CLK] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL" && [set input [[$driver getInst] findITerm A]] ne "NULL"} {
    set net [$input getNet]
  }
  if {$driver ne "NULL"} {
    error "[plain_name $gate] is clocked through [plain_name [$driver getInst]]"
  }
}
