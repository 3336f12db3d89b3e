set scan_masters {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_chains {
  core_clk {0 1 2 3 4 5 6}
  fab_clk  {7}
}
set scan_bin_height 15.12

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 101 "no port $name"
  }
  return [$bterm getNet]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# every flop becomes its mux-D scan twin under the same name, with scan data left open until stitching
proc replace_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [port_net scan_en]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $::scan_masters $master_name]} {
      continue
    }
    set scan_master [$db findMaster [dict get $::scan_masters $master_name]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {term net} $connections {
      [$scan_inst findITerm $term] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr count
  }

  set left 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match sg13g2_sdf* [$master getName]] && ![string match *gcp* [$master getName]] && ![$master isBlock]} {
      utl::warn FLW 102 "[$inst getName] ([$master getName]) has no scan twin"
      incr left
    }
  }
  if {$left} {
    utl::error FLW 103 "$left sequential cells left without scan"
  }
  utl::info FLW 104 "$count flops replaced by scan flops"
  return $count
}

# clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted]
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match *gcp* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master_name -> kind]} {
      if {$kind eq "inv"} {
        set inverted [expr {!$inverted}]
      }
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list "" $inverted]
}

# a synchronizer's first stage takes data from another clock, or a constant released by an asynchronous reset port
proc is_first_stage {inst domains} {
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} {
    return 0
  }
  set driver [driver_iterm $data]
  if {$driver eq "NULL"} {
    return 0
  }
  set source [$driver getInst]
  set source_name [$source getName]
  if {[dict exists $domains $source_name] && [dict get $domains $source_name] ne [dict get $domains [$inst getName]]} {
    return 1
  }
  if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
    set reset [[$inst findITerm RESET_B] getNet]
    if {$reset ne "NULL" && [llength [$reset getBTerms]]} {
      return 1
    }
  }
  return 0
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine through bins of fixed height, upward or downward
proc serpentine {flops direction} {
  set bin [ord::microns_to_dbu $::scan_bin_height]
  set keyed {}
  foreach flop $flops {
    lassign [location $flop] x y
    set row [expr {$y / $bin}]
    if {$direction eq "down"} {
      set row [expr {-$row}]
    }
    set sweep [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $sweep $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# chains by location, in equal slices by x, each running north on its west half and back south on its east half
proc order_chains {flops count} {
  set by_x {}
  foreach flop $flops {
    lappend by_x [list [lindex [location $flop] 0] $flop]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set total [llength $by_x]
  set chains {}
  for {set c 0} {$c < $count} {incr c} {
    set first [expr {$c * $total / $count}]
    set last [expr {($c + 1) * $total / $count - 1}]
    set slice {}
    foreach item [lrange $by_x $first $last] {
      lappend slice [lindex $item 1]
    }
    set half [expr {[llength $slice] / 2}]
    set up [serpentine [lrange $slice 0 [expr {$half - 1}]] up]
    set down [serpentine [lrange $slice $half end] down]
    lappend chains [concat $up $down]
  }
  return $chains
}

proc q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# a net left without loads loses its tie or buffer driver, and a buffer's input net follows
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
    return
  }
  set driver [driver_iterm $net]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  set master_name [[$inst getMaster] getName]
  if {[string match sg13g2_tie* $master_name]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  } elseif {[string match sg13g2_buf_* $master_name]} {
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$input ne "NULL"} {
      remove_dead_driver $input
    }
  }
}

# spare cells
proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

proc spare_cluster {inst} {
  regexp {^spare_([^_]+)_} [$inst getName] -> cluster
  return $cluster
}

# spares that a metal revision has wired into logic, one name a line, from the file in USED_SPARES
proc used_spares {} {
  set used {}
  if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
    set handle [open $::env(USED_SPARES)]
    foreach name [split [read $handle] \n] {
      if {[string trim $name] ne ""} {
        dict set used [string trim $name] 1
      }
    }
    close $handle
  }
  return $used
}

# every unused spare has each input on a tie cell of its own cluster and each output open
proc spare_tie_failures {} {
  set used [used_spares]
  set failures {}
  set checked 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_spare $inst] || [string match sg13g2_tie* [[$inst getMaster] getName]] || [dict exists $used [$inst getName]]} {
      continue
    }
    incr checked
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set pin "[$inst getName]/[$mterm getName]"
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend failures "$pin drives [$net getName]"
        }
        continue
      }
      set driver [expr {$net eq "NULL" ? "NULL" : [driver_iterm $net]}]
      if {$driver eq "NULL"} {
        lappend failures "$pin is not tied"
      } elseif {![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] || ![is_spare [$driver getInst]] ||
                [spare_cluster [$driver getInst]] ne [spare_cluster $inst]} {
        lappend failures "$pin is driven by [[$driver getInst] getName], not a tie of its cluster"
      }
    }
  }
  return [list $checked $failures]
}

proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  lassign [spare_tie_failures] checked failures
  if {[llength $failures]} {
    utl::error FLW 106 "[llength $failures] spare pins not tied or not open, first [lindex $failures 0]"
  }
  set domains {}
  set members {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [is_spare $inst]} {
      continue
    }
    lassign [clock_source [$inst findITerm CLK]] clock inverted
    if {![dict exists $::scan_chains $clock] || $inverted} {
      utl::error FLW 105 "[$inst getName]: clock from '$clock', inverted $inverted, fits no chain"
    }
    dict set domains [$inst getName] $clock
    dict lappend members $clock $inst
  }

  set report [open $::reports/scan_chains.txt w]
  dict for {clock chain_numbers} $::scan_chains {
    set chains [order_chains [dict get $members $clock] [llength $chain_numbers]]
    foreach number $chain_numbers chain $chains {
      # move a synchronizer's first stage off the end of the chain
      set end [expr {[llength $chain] - 1}]
      set swap $end
      while {$swap > 0 && [is_first_stage [lindex $chain $swap] $domains]} {
        incr swap -1
      }
      if {$swap != $end} {
        set moved [lindex $chain $swap]
        set chain [lreplace $chain $swap $swap]
        lappend chain $moved
      }

      set previous [port_net "scan_in\[$number\]"]
      foreach flop $chain {
        [$flop findITerm SCD] connect $previous
        set previous [q_net $flop]
      }

      # the stitch replaces the tie that held scan_out low
      set output [$block findBTerm "scan_out\[$number\]"]
      set tied [$output getNet]
      $output disconnect
      $output connect $previous
      remove_dead_driver $tied

      puts $report "chain $number $clock [llength $chain] flops, first [[lindex $chain 0] getName], last [[lindex $chain end] getName]"
    }
  }
  close $report
}
