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

# Leaves drive at most 40 registers. Filled up to 64, the leaves of 1.1 drove 44 to 57, and their
# clock-pin slew at the typical corner reached 31.6 ps against 28.7 ps in release 1.0, on the
# reorder buffer's queue. Those leaves were load-bound: a BUFx24 in place of the BUFx12f took the
# worst pin only to 29.6 ps, and a BUFx24 on the branch above them to 31.4 ps.
set leaf_size 40

# The lanes are sinks with the insertion delay of their timing view, so the tree reaches the
# lanes' registers and the top's, the crossbar's stations among them, at one latency.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -max_skew 30 -apply_ndr none -sink_clustering_max_diameter $leaf_diameter -sink_clustering_size $leaf_size

hang_on_register_tree $gates CLK 0
