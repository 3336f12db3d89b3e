set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
set clock_ports {core_clk fab_clk}

# timed pins of a master, and the outputs that each input reaches by a combinational arc
# an antenna diode has no arcs and is no sink, so repair may add diodes to clock nets
set arcs {}
proc master_arcs {name} {
  if {[dict exists $::arcs $name]} {
    return [dict get $::arcs $name]
  }
  set cell [sta::find_liberty_cell $name]
  if {$cell eq "NULL"} {
    error "$name has no Liberty view"
  }
  set timed {}
  set through {}
  foreach set [$cell timing_arc_sets] {
    set from [[$set from] bus_name]
    set to [[$set to] bus_name]
    dict set timed $from 1
    dict set timed $to 1
    if {[$set role] eq "combinational"} {
      dict lappend through $from $to
    }
  }
  dict set ::arcs $name [list $timed $through]
  return [list $timed $through]
}

# nets that a clock port reaches through buffers, inverters and clock gates, and nets marked CLOCK, keyed by
# driver, with the cells that pass the clock
proc clock_tree {file} {
  if {![file exists $file]} {
    error "no database $file"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set queue {}
  foreach port $::clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "$file has no clock port $port"
    }
    lappend queue [$bterm getNet]
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend queue $net
    }
  }

  set nets {}
  set cells {}
  set seen {}
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set drivers {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend drivers "port [$bterm getName]"
      }
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        lappend drivers [$inst getName]/$pin
        continue
      }
      lassign [master_arcs [[$inst getMaster] getName]] timed through
      if {![dict exists $timed $pin]} {
        continue
      }
      lappend sinks [$inst getName]/$pin
      if {![dict exists $through $pin]} {
        continue
      }
      set master [[$inst getMaster] getName]
      dict set cells [$inst getName] [list [regsub {_[0-9]+$} $master {}] $master {*}[$inst getLocation] [$inst getOrient]]
      foreach output [dict get $through $pin] {
        set next [[$inst findITerm $output] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      }
    }
    set key [expr {[llength $drivers] ? [join [lsort $drivers] +] : "undriven [$net getName]"}]
    dict set nets $key [lsort $sinks]
  }
  odb::dbDatabase_destroy $db
  return [list $nets $cells]
}

lassign [clock_tree $::env(CLOCK_TREE_BASE)] base_nets base_cells
lassign [clock_tree $::env(CLOCK_TREE_DB)] nets cells
if {![dict size $base_cells]} {
  puts "FAIL: the base has no clock tree to compare"
  exit 1
}

set differences {}
foreach key [lsort -unique [concat [dict keys $base_nets] [dict keys $nets]]] {
  if {![dict exists $nets $key]} {
    lappend differences "net driven by $key is gone"
  } elseif {![dict exists $base_nets $key]} {
    lappend differences "new net driven by $key, to [lrange [dict get $nets $key] 0 2]"
  } elseif {[dict get $base_nets $key] ne [dict get $nets $key]} {
    set was [dict get $base_nets $key]
    set now [dict get $nets $key]
    set lost [lmap sink $was {if {$sink in $now} continue; set sink}]
    set gained [lmap sink $now {if {$sink in $was} continue; set sink}]
    set words {}
    if {[llength $lost]} {
      lappend words "lost [lrange $lost 0 2]"
    }
    if {[llength $gained]} {
      lappend words "gained [lrange $gained 0 2]"
    }
    lappend differences "net driven by $key [join $words { and }]"
  }
}
set resized 0
foreach name [lsort -unique [concat [dict keys $base_cells] [dict keys $cells]]] {
  if {![dict exists $cells $name]} {
    lappend differences "clock cell $name is gone"
    continue
  } elseif {![dict exists $base_cells $name]} {
    lappend differences "new clock cell $name ([lindex [dict get $cells $name] 1])"
    continue
  }
  lassign [dict get $base_cells $name] family master x y orient
  lassign [dict get $cells $name] new_family new_master new_x new_y new_orient
  if {$family ne $new_family} {
    lappend differences "clock cell $name was $master, is $new_master"
  } elseif {$master ne $new_master} {
    incr resized
    puts "resized: $name from $master to $new_master"
  }
  if {[list $x $y $orient] ne [list $new_x $new_y $new_orient]} {
    lappend differences "clock cell $name moved from $x $y $orient to $new_x $new_y $new_orient"
  }
}

puts "clock tree of [file tail $::env(CLOCK_TREE_DB)] against [file tail $::env(CLOCK_TREE_BASE)]:\
  [dict size $base_nets] nets and [dict size $base_cells] cells in the base, $resized cells resized, [llength $differences] differences"
foreach difference [lrange $differences 0 49] {
  puts "  $difference"
}
if {[llength $differences]} {
  puts "FAIL: the clock tree differs from the base's"
  exit 1
}
puts "PASS: the clock tree is the base's"
