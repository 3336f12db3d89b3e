source flow/setup.tcl
source flow/report.tcl
set ::clock_tree_built 1
set core_period 8.1380
set round $::env(ECO_ROUND)

read_db $::env(ECO_INPUT)
stage_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
read_sdc $flow_sdc
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_PARASITICS)/$corner.spef
}
report_place_timing $reports/eco_${round}_before.txt

# frozen state
set block [ord::get_db_block]
set frozen {}
foreach inst [$block getInsts] {
  dict set frozen [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# clock nets may be resized but not restructured
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set_dont_touch [get_nets [$net getName]]
  }
}

# repair with the frozen cells held in place
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0.0 -sequence "unbuffer,sizeup,swap,buffer"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen $name] && [lindex [dict get $frozen $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# touched instances and the nets to reroute
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $frozen $name] || [dict get $frozen $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend touched $inst
  }
}
set removed 0
dict for {name state} $frozen {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set rerouted {}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $rerouted [$net getName]]} {
      dict set rerouted [$net getName] 1
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route

# round record
estimate_parasitics -placement
report_place_timing $reports/eco_${round}_after.txt
set handle [open $reports/eco_${round}.txt w]
puts $handle "round $round: [llength $touched] instances added, resized or moved, $removed removed, of [dict size $frozen]"
puts $handle "nets rerouted: [dict size $rerouted]"
close $handle
write_db $::env(ECO_OUTPUT)
