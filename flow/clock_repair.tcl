source flow/setup.tcl
source flow/report.tcl
set ::clock_tree_built 1
open_stage 4_1_cts.odb 0

# port budgets follow the built tree
estimate_parasitics -placement
read_constraints

# setup repair with the late change's margin, hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_place_timing $reports/timing_cts.txt
save_stage 4_cts.odb
