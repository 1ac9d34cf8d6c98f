# the weight SRAMs leave the clock while the tree is built, so that it balances the registers alone
set srams [instances_of fakeram_256x128]
foreach sram $srams {
  [$sram findITerm clk] disconnect
}

clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -max_skew 30 -apply_ndr none

hang_on_register_tree $srams clk
