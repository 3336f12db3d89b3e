proc lookup {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

proc current_block {block} {
  if {$block eq ""} {
    return [ord::get_db_block]
  }
  return $block
}

# area that splitting the synthesized ties into ties of eight loads will add after global placement
proc tie_split_area_um2 {{block ""}} {
  set area 0.0
  foreach inst [standard_cells $block] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
        set area [expr {$area + (ceil($loads / 8.0) - 1) * [cell_area_um2 $inst]}]
      }
    }
  }
  return $area
}

# starting utilization counts the cells at the start of global placement with their ties, over the core less macros and keep-out
proc starting_utilization {{block ""}} {
  return [expr {100.0 * ([standard_cell_area_um2 $block] + [tie_split_area_um2 $block]) / [core_free_area_um2 $block]}]
}

proc unit_of {name} {
  if {[string match spare_* $name]} {
    return spare
  }
  set slash [string first / $name]
  if {$slash < 0} {
    return top
  }
  return [string range $name 0 [expr {$slash - 1}]]
}

proc cell_area_um2 {inst} {
  set master [$inst getMaster]
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc standard_cells {{block ""}} {
  set cells {}
  foreach inst [[current_block $block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc macros {{block ""}} {
  set found {}
  foreach inst [[current_block $block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc report_units {file title} {
  set count {}
  set area {}
  set flops {}
  set gates {}
  foreach inst [standard_cells] {
    set unit [unit_of [$inst getName]]
    set master [[$inst getMaster] getName]
    dict incr count $unit
    dict set area $unit [expr {[lookup $area $unit 0.0] + [cell_area_um2 $inst]}]
    if {[string match sg13g2_*df* $master]} {
      dict incr flops $unit
    }
    if {[string match sg13g2_*gcp* $master]} {
      dict incr gates $unit
    }
  }
  set handle [open $file w]
  puts $handle $title
  puts $handle [format "%-24s %8s %12s %8s %6s" unit cells area_um2 flops gates]
  set total_cells 0
  set total_area 0.0
  foreach unit [lsort [dict keys $count]] {
    puts $handle [format "%-24s %8d %12.1f %8d %6d" $unit [dict get $count $unit] [dict get $area $unit] \
      [lookup $flops $unit 0] [lookup $gates $unit 0]]
    incr total_cells [dict get $count $unit]
    set total_area [expr {$total_area + [dict get $area $unit]}]
  }
  puts $handle [format "%-24s %8d %12.1f" total $total_cells $total_area]
  close $handle
  dict set area total $total_area
  return $area
}

# spares by cell, with their share of the cells and cell area, fill and decap left out
proc report_spares {file title} {
  set count {}
  set area {}
  set cells 0
  set cell_area 0.0
  foreach inst [standard_cells] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(fill|decap)_} $master]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + [cell_area_um2 $inst]}]
    if {[string match spare_* [$inst getName]]} {
      dict incr count $master
      dict set area $master [expr {[lookup $area $master 0.0] + [cell_area_um2 $inst]}]
    }
  }
  set handle [open $file w]
  puts $handle $title
  puts $handle [format "%-18s %6s %10s" cell count area_um2]
  set spares 0
  set spare_area 0.0
  foreach master [lsort [dict keys $count]] {
    puts $handle [format "%-18s %6d %10.1f" $master [dict get $count $master] [dict get $area $master]]
    incr spares [dict get $count $master]
    set spare_area [expr {$spare_area + [dict get $area $master]}]
  }
  puts $handle [format "%-18s %6d %10.1f" total $spares $spare_area]
  puts $handle [format "spares are %.2f%% of %d cells and %.2f%% of %.0f um2 of cell area" \
    [expr {100.0 * $spares / max($cells, 1)}] $cells [expr {100.0 * $spare_area / max($cell_area, 1.0)}] $cell_area]
  close $handle
}

# regions follow the placed macros, with a channel wherever two rows face each other with their pins
proc floorplan_regions {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set rows {}
  foreach inst [macros] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] $inst
  }
  set bottoms [lsort -integer [dict keys $rows]]
  if {[llength $bottoms] != 6} {
    utl::error FLW 201 "expected six macro rows, found [llength $bottoms]"
  }

  set field_left [$core xMax]
  set field_right [$core xMin]
  set columns {}
  foreach inst [macros] {
    set box [$inst getBBox]
    set field_left [expr {min($field_left, [$box xMin])}]
    set field_right [expr {max($field_right, [$box xMax])}]
    dict set columns [$box xMin] [$box xMax]
  }
  set lefts [lsort -integer [dict keys $columns]]
  set spine_left [dict get $columns [lindex $lefts 0]]
  set spine_right [lindex $lefts 1]

  set tops {}
  foreach bottom $bottoms {
    lappend tops [[[lindex [dict get $rows $bottom] 0] getBBox] yMax]
  }
  set regions {}
  dict set regions band [list [$core xMin] [$core yMin] $field_right [lindex $bottoms 0]]
  dict set regions C1 [list $field_left [lindex $tops 0] $field_right [lindex $bottoms 1]]
  dict set regions C2 [list $field_left [lindex $tops 2] $field_right [lindex $bottoms 3]]
  dict set regions C3 [list $field_left [lindex $tops 4] $field_right [lindex $bottoms 5]]
  dict set regions strip [list [$core xMin] [lindex $bottoms 0] $field_left [$core yMax]]
  dict set regions spine [list $spine_left [lindex $bottoms 0] $spine_right [$core yMax]]
  dict set regions column [list $field_right [$core yMin] [$core xMax] [$core yMax]]
  return $regions
}

proc keepout_box {{block ""}} {
  foreach blockage [[current_block $block] getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
      set box [$blockage getBBox]
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return {}
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {double($width) * $height}]
}

# free area of a region, less macros and the keep-out
proc free_area_um2 {box {block ""}} {
  set area [overlap $box $box]
  foreach inst [macros $block] {
    set macro [$inst getBBox]
    set area [expr {$area - [overlap $box [list [$macro xMin] [$macro yMin] [$macro xMax] [$macro yMax]]]}]
  }
  set keepout [keepout_box $block]
  if {[llength $keepout]} {
    set area [expr {$area - [overlap $box $keepout]}]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {$area / $dbu / $dbu}]
}

proc core_free_area_um2 {{block ""}} {
  set core [[current_block $block] getCoreArea]
  return [free_area_um2 [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] $block]
}

proc standard_cell_area_um2 {{block ""}} {
  set area 0.0
  foreach inst [standard_cells $block] {
    set area [expr {$area + [cell_area_um2 $inst]}]
  }
  return $area
}

# density by region, counting each cell where its centre lies, with the channels taken out of the strip and spine
proc region_densities {} {
  set regions [floorplan_regions]
  set area {}
  foreach inst [standard_cells] {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set x [expr {$x + [$master getWidth] / 2}]
    set y [expr {$y + [$master getHeight] / 2}]
    foreach name {C1 C2 C3 band column strip spine} {
      lassign [dict get $regions $name] x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        dict set area $name [expr {[lookup $area $name 0.0] + [cell_area_um2 $inst]}]
        break
      }
    }
  }
  set densities {}
  foreach name {column band C1 C2 C3 strip spine} {
    set box [dict get $regions $name]
    set free [free_area_um2 $box]
    if {$name in {strip spine}} {
      foreach channel {C1 C2 C3} {
        set free [expr {$free - [free_area_um2 [intersection $box [dict get $regions $channel]]]}]
      }
    }
    dict set densities $name [list [lookup $area $name 0.0] $free]
  }
  return $densities
}

proc intersection {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x0 [expr {max($ax0, $bx0)}]
  set y0 [expr {max($ay0, $by0)}]
  return [list $x0 $y0 [expr {max($x0, min($ax1, $bx1))}] [expr {max($y0, min($ay1, $by1))}]]
}

proc report_densities {file} {
  set handle [open $file w]
  puts $handle [format "%-8s %12s %12s %8s" region cells_um2 free_um2 density]
  dict for {name figures} [region_densities] {
    lassign $figures cells free
    puts $handle [format "%-8s %12.1f %12.1f %7.1f%%" $name $cells $free [expr {$free > 0 ? 100.0 * $cells / $free : 0.0}]]
  }
  close $handle
}

proc path_line {label path} {
  if {$path eq ""} {
    return [format "%-40s %s" $label "no path"]
  }
  return [format "%-40s %8.3f  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

proc report_place_timing {file} {
  set handle [open $file w]
  close $handle
  report_wns -digits 3 >> $file
  report_tns -digits 3 >> $file

  set handle [open $file a]
  puts $handle "\nsram read, worst path from each macro"
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [macros]] {
    set path [lindex [find_timing_paths -from [get_cells [$inst getName]] -path_delay max -sort_by_slack] 0]
    puts $handle [path_line [$inst getName] $path]
  }

  puts $handle "\nworst path into each unit"
  set endpoints {}
  foreach pin [all_registers -data_pins] {
    dict lappend endpoints [unit_of [get_full_name $pin]] $pin
  }
  foreach unit [lsort [dict keys $endpoints]] {
    set path [lindex [find_timing_paths -to [dict get $endpoints $unit] -path_delay max -sort_by_slack] 0]
    puts $handle [path_line $unit $path]
  }
  set path [lindex [find_timing_paths -to [all_outputs] -path_delay max -sort_by_slack] 0]
  puts $handle [path_line "output ports" $path]
  close $handle

  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $file
}

# macro clock against the clocks of its capture flops, where a lead is margin on the read path
proc report_macro_clocks {file} {
  sta::worst_slack_cmd max
  set handle [open $file w]
  puts $handle [format "%-44s %10s %10s %10s %8s" macro macro_ns flops_min flops_max flops]
  foreach inst [macros] {
    set name [$inst getName]
    set macro_arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
    set arrivals {}
    foreach iterm [$inst getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "D"} {
          lappend arrivals [get_property [get_pins [[$load getInst] getName]/CLK] arrival_max_rise]
        }
      }
    }
    if {![llength $arrivals]} {
      puts $handle [format "%-44s %10.3f %10s %10s %8d" $name $macro_arrival - - 0]
      continue
    }
    set arrivals [lsort -real $arrivals]
    puts $handle [format "%-44s %10.3f %10.3f %10.3f %8d" $name $macro_arrival [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]]
  }
  close $handle
}

# gates within a few levels after a macro's capture flops, to find the macros that are read together
proc read_cone {inst depth} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        set flop [$load getInst]
        if {[[$flop getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} {
          set q [[$flop findITerm Q] getNet]
          if {$q ne "NULL"} {
            lappend nets $q
          }
        }
      }
    }
  }
  set cone {}
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        set master [$gate getMaster]
        if {![$load isInputSignal] || [$master isSequential] || [$master isBlock] || [dict exists $cone [$gate getName]]} {
          continue
        }
        dict set cone [$gate getName] 1
        foreach output [$gate getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [dict keys $cone]
}

proc read_affinity {insts} {
  set cones {}
  foreach inst $insts {
    dict set cones $inst [read_cone $inst 3]
  }
  set affinity {}
  foreach a $insts {
    foreach b $insts {
      if {$a ne $b} {
        set shared 0
        set members [dict create {*}[concat {*}[lmap name [dict get $cones $a] {list $name 1}]]]
        foreach name [dict get $cones $b] {
          if {[dict exists $members $name]} {
            incr shared
          }
        }
        dict set affinity $a $b $shared
      }
    }
  }
  return $affinity
}

# the four chip-buffer banks read together share a channel, and each faces the bank it is selected against first
proc chip_bank_layout {} {
  set banks {}
  foreach inst [macros] {
    if {[regexp {^u_chip_buffer/\\?bank\\?\[(\d)\\?\]} [$inst getName] -> bank]} {
      dict set banks $bank $inst
    }
  }
  set affinity [read_affinity [dict values $banks]]
  set shared {}
  dict for {x a} $banks {
    dict for {y b} $banks {
      if {$x != $y} {
        dict set shared $x $y [dict get $affinity $a $b]
      }
    }
  }

  set numbers [lsort -integer [dict keys $banks]]
  set best -1
  foreach a $numbers {
    foreach b $numbers {
      foreach c $numbers {
        if {0 < $a && $a < $b && $b < $c} {
          set group [list 0 $a $b $c]
          set total 0
          foreach x $group {
            foreach y $group {
              if {$x < $y} {
                incr total [dict get $shared $x $y]
              }
            }
          }
          if {$total > $best} {
            set best $total
            set best_group $group
          }
        }
      }
    }
  }
  set rest {}
  foreach bank $numbers {
    if {$bank ni $best_group} {
      lappend rest $bank
    }
  }

  set layout {}
  foreach channel {C2 C1} group [list $best_group $rest] {
    set first [lindex $group 0]
    set partner [lindex $group 1]
    foreach other [lrange $group 2 end] {
      if {[dict get $shared $first $other] > [dict get $shared $first $partner]} {
        set partner $other
      }
    }
    set second {}
    foreach bank $group {
      if {$bank ni [list $first $partner]} {
        lappend second $bank
      }
    }
    dict set layout $channel [list [list $first $partner] $second]
  }
  return $layout
}
