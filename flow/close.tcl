source flow/setup.tcl
source flow/report.tcl
set ::clock_tree_built 1
open_stage 5_route.odb
set block [ord::get_db_block]

# parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_place_timing $reports/timing_route.txt

# the routed state, to find what repair touches
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair with the clock tree held, fill out of the way
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set_dont_touch [get_nets [$net getName]]
  }
}
remove_fillers
repair_design
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# new, resized or moved cells lose the wires of their nets, which the router then mends
set touched 0
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $rerouted [$net getName]]} {
      dict set rerouted [$net getName] 1
      odb::dbWire_destroy [$net getWire]
    }
  }
}
utl::info FLW 601 "$touched instances added, resized or moved, [dict size $rerouted] nets to reroute"
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
global_route -allow_congestion
detailed_route -output_drc $reports/close_drc.rpt -verbose 1
check_antennas -report_file $reports/antenna_close.rpt

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_place_timing $reports/timing_close.txt
save_stage 5_3_close.odb
