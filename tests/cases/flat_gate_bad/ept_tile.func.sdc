# Deliberate bad input: the top's constraints with 300 ps, in place of the 667 ps cycle, from the
# row store's bank port registers to the enables of the bank SRAMs' clock gates. Only the gate
# enables are tightened, so flat timing and the bank table's stage 2 to 3 must fail on them.
source constraints/ept_tile.func.sdc
set_max_delay 300 -to [get_pins u_store.u_row_store.*.u_gate.u_cell/ENA]
