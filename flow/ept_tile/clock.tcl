# Each SRAM is clocked through its own clock gate, whose output drives the SRAM's clock pin alone.
# The gates leave the clock while the tree is built, so that it balances the registers and the
# lanes, and then each joins the branch above the leaf of its nearest register in the leaf
# buffer's place, so that its SRAM is clocked with the registers around it.
set gates {}
foreach sram [instances_of fakeram_256x128] {
  set driver [[[$sram findITerm clk] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "[plain_name $sram] is not clocked through a clock gate"
  }
  lappend gates [$driver getInst]
}
foreach gate $gates {
  [$gate findITerm CLK] disconnect
}

# Leaves span at most 20 um. Unbounded, the leaves in the reorder SRAMs' channels ran 60 um
# along them from a buffer at the channel's mouth, and their far pins saw 73 ps at SS.
set leaf_diameter 20

# The lanes are sinks with the insertion delay of their timing view, so the tree reaches the
# lanes' registers and the top's, the crossbar's stations among them, at one latency.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -max_skew 30 -apply_ndr none -sink_clustering_max_diameter $leaf_diameter

hang_on_register_tree $gates CLK 0
