source flow/setup.tcl
source flow/report.tcl
set ::clock_tree_built 1
open_stage $::env(GAP_DB) 0
set block [ord::get_db_block]
set path_count [expr {[info exists ::env(GAP_PATHS)] ? $::env(GAP_PATHS) : 20}]
set output [open $::env(GAP_REPORT) w]

# the worst paths as the extracted parasitics give them
# extracted in this session, after renaming nets apart from instances so that the SPEF reads back
rename_nets_apart
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(GAP_REPORT).spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(GAP_REPORT).spef
}
read_constraints
set ends {}
foreach end [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
  lappend ends [list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] [get_property $end slack]]
}
set ends [lrange [lsort -real -index 2 $ends] 0 [expr {$path_count - 1}]]

# stage by stage, each path's nets with their driver, load and length
proc path_stages {from to} {
  set end [lindex [find_timing_paths -from [get_pins $from] -to [get_pins $to] -path_delay max] 0]
  set stages {}
  set slack [get_property $end slack]
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set net [get_nets -of_objects $pin]
    lappend stages [list [get_full_name $pin] [get_full_name $net] [get_property $point arrival] [get_property $pin slew_max]]
  }
  return [list $slack $stages]
}

# total load of a net at the slow corner, in fF
proc load_of {name} {
  return [format %.1f [expr {1e15 * [[get_nets $name] capacitance [sta::find_scene slow] max]}]]
}

proc routed_length {name} {
  set net [sta::sta_to_db_net [get_nets $name]]
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  set layer ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION || $opcode == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {[llength $previous] == 2} {
        set length [expr {(abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])) / 1000.0}]
        dict set lengths $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] + $length : $length}]
      }
      set previous [lrange $point 0 1]
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set top [[$via getTopLayer] getName]
      set layer [expr {$layer eq $top ? [[$via getBottomLayer] getName] : $top}]
    }
  }
  return $lengths
}

proc box_length {name} {
  set net [sta::sta_to_db_net [get_nets $name]]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
  }
  if {[llength $xs] < 2} {
    return 0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / 1000.0}]
}

proc measure {label} {
  set figures {}
  foreach end $::ends {
    lassign $end from to slack
    lassign [path_stages $from $to] slack stages
    set nets {}
    foreach stage $stages {
      lassign $stage pin net arrival slew
      dict set nets $net [list $pin $arrival $slew [load_of $net]]
    }
    dict set figures $end [list $slack $nets]
  }
  return $figures
}

set extracted [measure extracted]
estimate_parasitics -placement
set placement [measure placement]
set_route_adjustments
global_route -allow_congestion
estimate_parasitics -global_routing
set routed [measure global_route]

# one line a stage, slack and arrival in ns, load in fF, lengths in um
puts $output "path\tnet\tdriver\tfanout\tbox_um\trouted_um\tlayers\tload_place\tload_grt\tload_rcx\tslew_place\tslew_grt\tslew_rcx\tarrival_place\tarrival_grt\tarrival_rcx"
set index 0
foreach end $ends {
  incr index
  lassign [dict get $extracted $end] slack_rcx nets_rcx
  lassign [dict get $placement $end] slack_place nets_place
  lassign [dict get $routed $end] slack_grt nets_grt
  puts $output "# path $index [lindex $end 0] -> [lindex $end 1] slack placement $slack_place global_route $slack_grt extracted $slack_rcx"
  dict for {net figures} $nets_rcx {
    lassign $figures pin arrival slew load
    set cell [get_property [get_cells -of_objects [get_pins $pin]] ref_name]
    set fanout [expr {[llength [get_pins -of_objects [get_nets $net]]] - 1}]
    set lengths [routed_length $net]
    set total 0
    set layers {}
    dict for {layer length} $lengths {
      set total [expr {$total + $length}]
      lappend layers "$layer:[format %.0f $length]"
    }
    set place_figures [expr {[dict exists $nets_place $net] ? [dict get $nets_place $net] : {- - - -}}]
    set grt_figures [expr {[dict exists $nets_grt $net] ? [dict get $nets_grt $net] : {- - - -}}]
    puts $output [join [list $index $net $cell $fanout [format %.0f [box_length $net]] [format %.0f $total] [join $layers ,] \
      [lindex $place_figures 3] [lindex $grt_figures 3] $load \
      [lindex $place_figures 2] [lindex $grt_figures 2] $slew \
      [lindex $place_figures 1] [lindex $grt_figures 1] $arrival] "\t"]
  }
}
close $output
