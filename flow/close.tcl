source flow/setup.tcl
source flow/report.tcl
source flow/scan.tcl
source flow/round_report.tcl
set ::clock_tree_built 1
set round $::env(CLOSE_ROUND)
open_stage $::env(CLOSE_INPUT) 0
set block [ord::get_db_block]

# parasitics of the routed wires, extracted in a session of their own
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(CLOSE_SPEF)]_$corner.spef
}
read_constraints
report_place_timing $reports/timing_close_${round}_start.txt

# the routed state, to find what repair touches
set before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# repair with fill out of the way and the clock tree held
remove_fillers
set_route_adjustments
global_route -start_incremental
set clock_nets [lmap net [$block getNets] {expr {[$net getSigType] eq "CLOCK" ? [$net getName] : [continue]}}]
foreach name $clock_nets {
  set_dont_touch [get_nets $name]
}
# repair here has the extracted parasitics of the nets that it leaves alone and none of the nets that it makes,
# which buffering then takes for short: a fanout buffer that repair_design added in a trial round drove 0.24 pF
# from sg13g2_buf_1 and cost 1.2 ns, so setup is repaired by resizing in place and hold by delay cells, which sit
# beside their loads
repair_timing -setup -setup_margin $setup_margin -sequence sizeup
repair_hold $hold_margin

# only new and resized cells move in legalization, and every other cell gets its own status back, spares FIXED
set status {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    dict set status $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}

# new, resized or moved cells lose the wires of their nets, which the router then mends
set added 0
set changed 0
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {[dict exists $before $name]} {
    if {[dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr changed
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $rerouted [$net getName]]} {
      dict set rerouted [$net getName] 1
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set removed [llength [lmap name [dict keys $before] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]]
utl::info FLW 601 "round $round: $added instances added, $changed resized or moved, $removed removed, [dict size $rerouted] nets to reroute"
set handle [open $reports/close_changes.txt a]
puts $handle "round $round: $added added, $changed resized or moved, $removed removed, [dict size $rerouted] nets rerouted"
close $handle
global_route -end_incremental
foreach name $clock_nets {
  unset_dont_touch [get_nets $name]
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $reports/close_${round}_drc.rpt -verbose 1

# the kit's antenna rule counts no diode, so a net that the diodes leave over the ratio, such as a clock gate's enable
# wire of 400 um on Metal2 in the first run with copied gates, gets a buffer beside each gate pin that breaks the rule,
# and only the new buffer moves in legalization
proc buffer_antenna_pins {report} {
  set block [ord::get_db_block]
  set handle [open $report]
  set net ""
  set pin ""
  set pins {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
      dict set pins $pin $net
    }
  }
  close $handle
  if {![dict size $pins]} {
    utl::error FLW 603 "$report has violations but no pin could be read from it"
  }
  remove_fillers
  global_route -start_incremental
  set master [[ord::get_db] findMaster sg13g2_buf_1]
  set status {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      dict set status [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  set added 0
  dict for {pin net_name} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
      utl::error FLW 604 "antenna pin $pin or net $net_name is not in the database"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    set name antenna_buffer_[incr added]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    set pin_net [odb::dbNet_create $block ${name}_out]
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $pin_net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_placement
  dict for {name placement} $status {
    [$block findInst $name] setPlacementStatus $placement
  }
  global_route -end_incremental
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  utl::info FLW 602 "$added antenna buffers beside gate pins that the diodes left over the ratio"
  set handle [open $::reports/close_changes.txt a]
  puts $handle "round $::round: $added antenna buffers"
  close $handle
}

# antennas on the rerouted nets, with the clock nets free again so that diodes can go on them too
if {[check_antennas -report_file $reports/antenna_close_${round}.rpt]} {
  remove_fillers
  repair_antennas -ratio_margin 30
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $reports/close_${round}_antenna_drc.rpt -verbose 1
  if {[check_antennas -report_file $reports/antenna_close_${round}_final.rpt]} {
    buffer_antenna_pins $reports/antenna_close_${round}_final.rpt
    detailed_route -output_drc $reports/close_${round}_antenna_buffer_drc.rpt -verbose 1
    check_antennas -report_file $reports/antenna_close_${round}_buffered.rpt
  }
}

save_stage $::env(CLOSE_OUTPUT)
