# the ends that sign-off's extraction leaves short of setup or hold, with the flow's margins;
# cells already placed stay where they are, so only the new and resized cells move
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
repair_timing -hold -hold_margin $hold_margin
