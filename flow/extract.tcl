source flow/setup.tcl
set ::clock_tree_built 1
open_stage 5_route.odb

# in a session of its own, since extraction drops the router's patches from the wires it reads
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $results/5_route.spef
