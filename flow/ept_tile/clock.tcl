# the SRAMs leave the clock while the tree is built, so that it balances the registers and the lanes
set srams [instances_of fakeram_256x128]
foreach sram $srams {
  [$sram findITerm clk] disconnect
}

# Leaves span at most 20 um. Unbounded, the leaves in the reorder SRAMs' channels ran 60 um
# along them from a buffer at the channel's mouth, and their far pins saw 73 ps at SS.
set leaf_diameter 20

# The lanes are sinks with the insertion delay of their timing view, so the tree reaches the
# lanes' registers and the top's, the crossbar's stations among them, at one latency.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -max_skew 30 -apply_ndr none -sink_clustering_max_diameter $leaf_diameter

hang_on_register_tree $srams clk
