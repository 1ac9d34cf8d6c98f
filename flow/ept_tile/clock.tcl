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

# The reorder buffer's SRAMs are written from the lanes' result buffers at the centre, 150 to
# 220 um west, and read by the output queue beside them with over 100 ps to spare, so their clock
# comes later than the registers' through a chain of buffers at the clock pin.
set rob_clock_delay 3
foreach sram $srams {
  if {![string match u_rob.* [plain_name $sram]]} {
    continue
  }
  set pin [get_pins "[get_full_name [sta::find_instance [$sram getName]]]/clk"]
  lassign [[$sram findITerm clk] getAvgXY] found x y
  for {set stage 0} {$stage < $rob_clock_delay} {incr stage} {
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name rob_clock_delay -net_name rob_clock_delay
  }
}
