source flow/setup.tcl
source flow/report.tcl
source flow/scan.tcl
set ::clock_tree_built 1
open_stage 5_route.odb
set block [ord::get_db_block]

# parasitics of the routed wires, extracted in a session of their own
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_route.spef
}
report_place_timing $reports/timing_route.txt

# the routed state, to find what repair touches
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair with fill out of the way
remove_fillers
set_route_adjustments
global_route -start_incremental -allow_congestion

# clock leaves whose sinks lie far apart break the clock slew limit (150 ps at the typical corner), so their sinks
# are split by place behind buffers of their own, one stage that the balance of the rest does not see
proc split_slow_clock_leaves {limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set nets {}
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */A_CLK]] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit} {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      dict set nets [$net getName] $net
    }
  }
  set count 0
  dict for {name net} $nets {
    set driver [driver_iterm $net]
    set keyed [lmap iterm [$net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      list $iterm $x $y
    }]
    set keyed [lsort -integer -index 1 $keyed]
    set size [expr {int(ceil([llength $keyed] / 2.0))}]
    for {set first 0} {$first < [llength $keyed]} {incr first $size} {
      set group [lrange $keyed $first [expr {$first + $size - 1}]]
      set x 0
      set y 0
      foreach item $group {
        set x [expr {$x + [lindex $item 1] / [llength $group]}]
        set y [expr {$y + [lindex $item 2] / [llength $group]}]
      }
      set buffer_name clock_leaf_split_[incr count]
      set buffer [odb::dbInst_create $block $master $buffer_name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set leaf [odb::dbNet_create $block ${buffer_name}_out]
      $leaf setSigType CLOCK
      [$buffer findITerm X] connect $leaf
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $leaf
      }
      [$buffer findITerm A] connect $net
    }
  }
  utl::info FLW 602 "[dict size $nets] clock leaves split behind $count buffers"
}
split_slow_clock_leaves 0.20

# the clock tree is held through repair
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set_dont_touch [get_nets [$net getName]]
  }
}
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
global_route -end_incremental
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $reports/close_drc.rpt -verbose 1
check_antennas -report_file $reports/antenna_close.rpt

save_stage 5_3_close.odb
