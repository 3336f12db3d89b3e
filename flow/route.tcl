source flow/setup.tcl
set ::clock_tree_built 1
open_stage 5_1_grt.odb

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
save_stage 5_route.odb
