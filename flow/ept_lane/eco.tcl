# The constraints hold scan_en by case analysis, and the repair passes constant nets by, but
# sign-off limits their slew too. An inverter of the lane's scan_en tree drove twelve others at
# 332 ps against 320, so the tree is repaired with scan_en free, a fifth under the limits.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]

# The ends that sign-off's extraction leaves short of setup or hold are repaired with the flow's
# margins. Cells already placed stay where they are, so only the new and resized cells move.
repair_setup_in_place $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_scan_enable_hold $hold_margin
