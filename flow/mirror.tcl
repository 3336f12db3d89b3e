# Cell mirroring after legal placement, in an order that follows the design alone.
#
# The placer's optimize_mirroring flips a cell about its vertical axis where that shortens the wires on its nets,
# taking the cells in the order of a table of nets keyed by their memory addresses and then sorted by wire length,
# so that nets of equal length come in an order that changes with where the tool's objects lie in memory. That
# differs between checkouts and environments (detailed-placement HPWL of three clean builds of one commit: 2,629,942.1,
# 2,629,949.9 and 2,629,952.4 um after mirroring, from equal placements before it). This is the same greedy rule with
# every order fixed by the database: nets longest first, nets of equal length in block order, a net's pins in the
# order the database lists them.

# pin bounding box of a net as {x_min y_min x_max y_max} in database units
proc mirror_net_box {net} {
  set rect [$net getTermBBox]
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc mirror_box_length {box} {
  lassign $box x_min y_min x_max y_max
  return [expr {($x_max - $x_min) + ($y_max - $y_min)}]
}

# the counted nets on an instance's pins, one entry per pin, as optimize_mirroring sums them
proc mirror_inst_nets {inst boxes_name} {
  upvar 1 $boxes_name boxes
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $boxes [$net getId]]} {
      lappend nets $net
    }
  }
  return $nets
}

# max_iterms: nets with more pins than this (clock and reset trunks) are left out of the measure, as in the placer
proc mirror_cells {{max_iterms 100}} {
  set block [ord::get_db_block]
  set flip {R0 MY MY R0 MX R180 R180 MX R90 MXR90 MXR90 R90 R270 MYR90 MYR90 R270}

  # boxes of the counted nets, by net id, and the nets with their lengths in block order
  set boxes [dict create]
  set order {}
  set total_before 0
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type eq "POWER" || $type eq "GROUND" || [$net isSpecial] || [llength [$net getITerms]] > $max_iterms} {
      continue
    }
    set box [mirror_net_box $net]
    set length [mirror_box_length $box]
    dict set boxes [$net getId] $box
    lappend order [list $net $length]
    if {$length > 0} {
      incr total_before $length
    }
  }

  # longest nets first; lsort is a stable merge sort, so nets of equal length keep the block's order
  set order [lsort -integer -decreasing -index 1 $order]

  # candidates: movable core cells with a pin on the edge of a counted net's box, in the order first met
  set candidates {}
  set seen [dict create]
  foreach entry $order {
    set net [lindex $entry 0]
    lassign [dict get $boxes [$net getId]] x_min y_min x_max y_max
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isCore] || [$inst isFixed]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        continue
      }
      if {$x == $x_min || $x == $x_max || $y == $y_min || $y == $y_max} {
        set id [$inst getId]
        if {![dict exists $seen $id]} {
          dict set seen $id 1
          lappend candidates $inst
        }
      }
    }
  }

  # flip each candidate and keep the flip unless the summed length of its nets grows
  set mirrored 0
  foreach inst $candidates {
    set nets [mirror_inst_nets $inst boxes]
    set before 0
    foreach net $nets {
      incr before [mirror_box_length [dict get $boxes [$net getId]]]
    }
    set orient [$inst getOrient]
    $inst setLocationOrient [dict get $flip $orient]
    set after 0
    set changed [dict create]
    foreach net $nets {
      set box [mirror_net_box $net]
      dict set changed [$net getId] $box
      incr after [mirror_box_length $box]
    }
    if {$after > $before} {
      $inst setLocationOrient $orient
    } else {
      incr mirrored
      dict for {id box} $changed {
        dict set boxes $id $box
      }
    }
  }

  set total_after 0
  dict for {id box} $boxes {
    set length [mirror_box_length $box]
    if {$length > 0} {
      incr total_after $length
    }
  }
  utl::info FLW 405 [format "mirrored %d of %d candidates; HPWL of nets up to %d pins %.1f um before, %.1f um after" \
    $mirrored [llength $candidates] $max_iterms [expr {$total_before / double([$block getDbUnitsPerMicron])}] \
    [expr {$total_after / double([$block getDbUnitsPerMicron])}]]
  return $mirrored
}
