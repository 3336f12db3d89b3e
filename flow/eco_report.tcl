# failing endpoints of one check at one corner, each with its worst slack
proc failing_endpoints {side scene} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay $side -scenes $scene -slack_max 0.0 -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack >= 0.0} {
      continue
    }
    set name [get_full_name [get_property $path endpoint]]
    if {![dict exists $endpoints $name] || $slack < [dict get $endpoints $name]} {
      dict set endpoints $name $slack
    }
  }
  return [lsort -real -stride 2 -index 1 $endpoints]
}

proc worst_slack {side scene} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# setup at the slow corner, hold at both, and the electrical limits
proc report_eco_timing {file {listed 20} {electrical ""}} {
  if {$electrical eq ""} {
    set electrical $file
  } else {
    close [open $electrical w]
  }
  set handle [open $file a]
  puts $handle [format "%-6s %-6s %10s %12s %9s" corner check wns_ns tns_ns failing]
  set lists {}
  foreach {scene side check} {slow max setup slow min hold fast min hold} {
    set failing [failing_endpoints $side $scene]
    set total 0.0
    foreach {name slack} $failing {
      set total [expr {$total + $slack}]
    }
    set worst [worst_slack $side $scene]
    if {$worst eq ""} {
      set worst -
    } else {
      set worst [format %.3f $worst]
    }
    puts $handle [format "%-6s %-6s %10s %12.3f %9d" $scene $check $worst $total [expr {[llength $failing] / 2}]]
    dict set lists "$check $scene" [lrange $failing 0 [expr {2 * $listed - 1}]]
  }
  dict for {label failing} $lists {
    if {[llength $failing]} {
      puts $handle "\nworst $label endpoints"
      foreach {name slack} $failing {
        puts $handle [format "%10.3f  %s" $slack $name]
      }
    }
  }
  puts $handle ""
  close $handle
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $electrical

  set handle [open $electrical]
  set lines [split [read $handle] \n]
  close $handle
  set counts [dict create "max slew" 0 "max capacitance" 0 "max fanout" 0]
  set section ""
  foreach line $lines {
    if {[dict exists $counts $line]} {
      set section $line
    } elseif {$section ne "" && [string match "*(VIOLATED)" $line]} {
      dict incr counts $section
    }
  }
  set handle [open $file a]
  puts $handle "\nviolations: [join [lmap {check count} $counts {format "%d %s" $count $check}] {, }]"
  close $handle
}

# standard cells with signal pins by name, with master and place, leaving out fill and macros
proc placed_cells {block} {
  set signal {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $signal $name]} {
      set pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr pins
        }
      }
      dict set signal $name [expr {$pins > 0 && ![$master isBlock]}]
    }
    if {[dict get $signal $name]} {
      dict set cells [$inst getName] [list $name {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $cells
}

proc cell_changes {before after} {
  set counts [dict create added 0 removed 0 resized 0 moved 0 touched 0]
  dict for {name now} $after {
    if {![dict exists $before $name]} {
      dict incr counts added
      dict incr counts touched
      continue
    }
    set was [dict get $before $name]
    set resized [expr {[lindex $was 0] ne [lindex $now 0]}]
    set moved [expr {[lrange $was 1 end] ne [lrange $now 1 end]}]
    dict incr counts resized $resized
    dict incr counts moved $moved
    dict incr counts touched [expr {$resized || $moved}]
  }
  dict for {name was} $before {
    if {![dict exists $after $name]} {
      dict incr counts removed
      dict incr counts touched
    }
  }
  return $counts
}

# the share counts a resized cell that also moved twice, as the sign-off goal does
proc report_cell_changes {handle round_changes base_changes base_count} {
  puts $handle [format "%-28s %12s %12s" instances "this round" "since base"]
  foreach key {added removed resized moved touched} {
    puts $handle [format "%-28s %12d %12d" $key [dict get $round_changes $key] [dict get $base_changes $key]]
  }
  foreach {label changes} [list "this round" $round_changes "since base" $base_changes] {
    set sum [expr {[dict get $changes added] + [dict get $changes removed] + [dict get $changes resized] + [dict get $changes moved]}]
    puts $handle [format "share of the base's %d instances, %s: %.4f (each touched instance once: %.4f)" \
      $base_count $label [expr {double($sum) / $base_count}] [expr {double([dict get $changes touched]) / $base_count}]]
  }
}
