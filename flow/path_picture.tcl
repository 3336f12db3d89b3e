source flow/picture.tcl

# func mode timing at the slow corner, as in sign-off
set ::clock_tree_built 1
source $platform/setRC.tcl
read_sdc constraints/nandina_slic_func.sdc
if {[info exists ::env(PICTURE_SPEF)] && $::env(PICTURE_SPEF) ne ""} {
  read_spef -corner slow $::env(PICTURE_SPEF)
} else {
  estimate_parasitics -placement
}

# pin centres along the data path of each of the worst setup paths
proc pin_location {pin} {
  set block [ord::get_db_block]
  if {[get_property $pin is_port]} {
    set box [[$block findBTerm [get_full_name $pin]] getBBox]
  } else {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
    set box [[$iterm getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set path_count [expr {[info exists ::env(PICTURE_PATH_COUNT)] ? $::env(PICTURE_PATH_COUNT) : 10}]
# PICTURE_THROUGH names nets, such as those of an ECO, that the paths must pass
if {[info exists ::env(PICTURE_THROUGH)] && $::env(PICTURE_THROUGH) ne ""} {
  set paths [find_timing_paths -path_delay max -scenes slow -through [get_nets $::env(PICTURE_THROUGH)] \
    -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
} else {
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
}
set paths [lrange [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]] 0 [expr {$path_count - 1}]]
if {![llength $paths]} {
  utl::error FLW 601 "no setup paths found at the slow corner"
}

set handle [open $::env(PICTURE_PATHS) w]
set rank 0
foreach pair $paths {
  set path [lindex $pair 1]
  puts $handle [format "path %d %.4f %s %s" [incr rank] [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set location [pin_location $pin]
    if {$location ne $previous} {
      puts $handle "point [join $location] [get_full_name $pin]"
      set previous $location
    }
  }
}
close $handle
utl::info FLW 602 "[llength $paths] paths, worst slack [format %.4f [lindex $paths 0 0]] ns"
