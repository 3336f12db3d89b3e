# nearest point of a set, from buckets of 100 um
proc bucket_points {points} {
  set size [ord::microns_to_dbu 100]
  set buckets {}
  foreach point $points {
    lassign $point x y
    dict lappend buckets [list [expr {$x / $size}] [expr {$y / $size}]] $point
  }
  return $buckets
}

proc nearest_point {buckets x y} {
  set size [ord::microns_to_dbu 100]
  set bx [expr {$x / $size}]
  set by [expr {$y / $size}]
  set best inf
  for {set ring 1} {$ring <= 30 && $best > ($ring - 1) * $size} {incr ring} {
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      for {set dy -$ring} {$dy <= $ring} {incr dy} {
        if {max(abs($dx), abs($dy)) < $ring - 1} {
          continue
        }
        set key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
        if {[dict exists $buckets $key]} {
          foreach point [dict get $buckets $key] {
            set best [expr {min($best, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
          }
        }
      }
    }
  }
  return $best
}

# spares: unused ones tied and open, every one fixed, and every logic cell within 100 um of a cluster's middle;
# the failures come back as a list
proc spare_check {} {
  set block [ord::get_db_block]
  set failures {}
  # CHECK_SPARE_UNTIE=1 takes the first spare's first input off its tie, to see the check fail
  if {[info exists ::env(CHECK_SPARE_UNTIE)] && $::env(CHECK_SPARE_UNTIE) eq "1"} {
    foreach broken [$block getInsts] {
      if {[is_spare $broken] && ![string match sg13g2_tie* [[$broken getMaster] getName]]} {
        break
      }
    }
    foreach iterm [$broken getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        $broken setDoNotTouch 0
        $iterm disconnect
        puts "selftest: [$broken getName]/[[$iterm getMTerm] getName] untied"
        break
      }
    }
  }
  lassign [spare_tie_failures] checked untied
  foreach failure [lrange $untied 0 9] {
    lappend failures "spare $failure"
  }
  if {[llength $untied] > 10} {
    lappend failures "[expr {[llength $untied] - 10}] more spare pins not tied or not open"
  }
  set middles {}
  set by_type {}
  set spare_count 0
  foreach inst [$block getInsts] {
    if {![is_spare $inst]} {
      continue
    }
    incr spare_count
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend failures "spare [$inst getName] is [$inst getPlacementStatus], not FIRM (FIXED in DEF)"
    }
    set cluster [spare_cluster $inst]
    lassign [location $inst] x y
    if {![string match bus* $cluster]} {
      dict lappend middles $cluster [list $x $y]
      if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        dict lappend by_type [[$inst getMaster] getName] [list $x $y]
      }
    }
  }
  puts "spares: $spare_count cells, $checked unused ones checked for ties, [dict size $middles] clusters"

  if {$spare_count} {
    set centres {}
    dict for {cluster points} $middles {
      set sum_x 0
      set sum_y 0
      foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      lappend centres [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
    set buckets [bucket_points $centres]
    set type_buckets {}
    dict for {master points} $by_type {
      dict set type_buckets $master [bucket_points $points]
    }
    set farthest 0
    set farthest_cell ""
    set type_farthest {}
    foreach inst [$block getInsts] {
      set master_name [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [is_spare $inst] || [regexp {^sg13g2_(fill|decap)_} $master_name]} {
        continue
      }
      lassign [location $inst] x y
      set distance [nearest_point $buckets $x $y]
      if {$distance > $farthest} {
        set farthest $distance
        set farthest_cell [$inst getName]
      }
      dict for {master type_points} $type_buckets {
        dict set type_farthest $master [expr {max([lookup $type_farthest $master 0], [nearest_point $type_points $x $y])}]
      }
    }
    puts [format "spares: farthest logic cell from a cluster's middle %.1f um (%s)" [ord::dbu_to_microns [expr {round($farthest)}]] $farthest_cell]
    dict for {master distance} $type_farthest {
      puts [format "spares: farthest logic cell from a %s %.1f um" $master [ord::dbu_to_microns [expr {round($distance)}]]]
    }
    if {$farthest > [ord::microns_to_dbu 100]} {
      lappend failures [format "%s is %.1f um from the nearest spare cluster, over 100 um" $farthest_cell [ord::dbu_to_microns [expr {round($farthest)}]]]
    }
  }
  return $failures
}
