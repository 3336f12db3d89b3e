source flow/setup.tcl
source flow/report.tcl
set ::clock_tree_built 1
open_stage $::env(FINISH_INPUT)

estimate_parasitics -placement
report_place_timing $reports/timing_final.txt
report_units $reports/units_final.txt "routed"

rename_nets_apart

save_stage 6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
