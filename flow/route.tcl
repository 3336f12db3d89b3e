source flow/setup.tcl
set ::clock_tree_built 1
open_stage 5_1_grt.odb

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
save_stage 5_2_route.odb

# antennas on the routed wires, with diodes and a second pass of the router
check_antennas -report_file $reports/antenna_route.rpt
remove_fillers
repair_antennas -ratio_margin 30
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
detailed_route -output_drc $reports/route_drc_antenna.rpt -verbose 1
check_antennas -report_file $reports/antenna_final.rpt
save_stage 5_route.odb
