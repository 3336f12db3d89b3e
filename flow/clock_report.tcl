# clock arrival at every register and macro clock pin of each clock, late at the slow corner and early at the fast one
proc clock_sink_arrivals {clock_name} {
  set arrivals {}
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */A_CLK]] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_property [lindex $clocks 0] full_name] ne $clock_name} {
      continue
    }
    if {[string match *gcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set cell [get_property $pin full_name]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      continue
    }
    dict set arrivals [file dirname $cell] [list $late $early]
  }
  return $arrivals
}

proc statistics {values} {
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

# registers that an input port reaches, or that reach an output port, without clocks, resets and the scan and test
# enables; the scan chains' heads and tails count, as they do at sign-off, where a chain head came 0.59 ns late
proc port_registers {clock_name} {
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {![regexp {^(core_clk|fab_clk|core_rst_n|fab_rst_n|scan_en|test_mode)$} $name]} {
      lappend inputs $port
    }
  }
  set outputs [all_outputs]
  set registers {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set registers [file dirname [get_full_name [get_property $path endpoint]]] 1
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    if {[string match */CLK $start] || [string match */A_CLK $start]} {
      dict set registers [file dirname $start] 1
    }
  }
  return [dict keys $registers]
}

proc report_clock_tree {file} {
  set handle [open $file w]
  foreach clock_name {core_clk fab_clk} {
    set arrivals [clock_sink_arrivals $clock_name]
    set late {}
    set early {}
    set macro_late {}
    set macro_early {}
    dict for {cell pair} $arrivals {
      lassign $pair late_value early_value
      if {[string match *u_macro $cell]} {
        lappend macro_late $late_value
        lappend macro_early $early_value
      } else {
        lappend late $late_value
        lappend early $early_value
      }
    }
    lassign [statistics $late] late_min late_mean late_max
    lassign [statistics $early] early_min early_mean early_max
    puts $handle "$clock_name: [llength $late] registers, [llength $macro_late] macros"
    puts $handle [format "  insertion, slow late   min %.3f mean %.3f max %.3f skew %.3f" $late_min $late_mean $late_max [expr {$late_max - $late_min}]]
    puts $handle [format "  insertion, fast early  min %.3f mean %.3f max %.3f skew %.3f" $early_min $early_mean $early_max [expr {$early_max - $early_min}]]
    if {[llength $macro_late]} {
      lassign [statistics $macro_late] macro_min macro_mean macro_max
      puts $handle [format "  macro clock pins, slow late  min %.3f max %.3f, against register mean %+.3f %+.3f" \
        $macro_min $macro_max [expr {$macro_min - $late_mean}] [expr {$macro_max - $late_mean}]]
    }

    set port_late {}
    set port_early {}
    set worst_cell ""
    set worst_offset 0.0
    foreach cell [port_registers $clock_name] {
      if {![dict exists $arrivals $cell]} {
        continue
      }
      lassign [dict get $arrivals $cell] late_value early_value
      lappend port_late $late_value
      lappend port_early $early_value
      foreach value [list [expr {$late_value - $late_mean}] [expr {$early_value - $early_mean}]] {
        if {abs($value) > abs($worst_offset)} {
          set worst_offset $value
          set worst_cell $cell
        }
      }
    }
    if {[llength $port_late]} {
      lassign [statistics $port_late] port_min port_mean port_max
      lassign [statistics $port_early] port_early_min port_early_mean port_early_max
      puts $handle [format "  port registers: %d, slow late %.3f..%.3f (%+.3f..%+.3f of mean), fast early %.3f..%.3f (%+.3f..%+.3f of mean)" \
        [llength $port_late] $port_min $port_max [expr {$port_min - $late_mean}] [expr {$port_max - $late_mean}] \
        $port_early_min $port_early_max [expr {$port_early_min - $early_mean}] [expr {$port_early_max - $early_mean}]]
      puts $handle [format "  port register furthest from the mean: %s %+.3f" $worst_cell $worst_offset]
    }
  }
  close $handle
}

# slow-corner arrivals at the core registers and macros, grouped by the first named buffer above each, and by whether a clock gate lies between
proc clock_branch_arrivals {pattern} {
  set groups {}
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */A_CLK]] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_property [lindex $clocks 0] full_name] ne "core_clk"} {
      continue
    }
    if {[string match *gcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    if {$late eq ""} {
      continue
    }
    set branch none
    set gated 0
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
      set driver [driver_iterm $net]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[string match $pattern [$inst getName]]} {
        set branch [$inst getName]
        break
      }
      if {[string match *gcp* [[$inst getMaster] getName]]} {
        set gated 1
        set net [[$inst findITerm CLK] getNet]
      } else {
        set net [[$inst findITerm A] getNet]
      }
    }
    dict lappend groups $branch [list $late $gated]
  }
  return $groups
}

proc report_clock_branches {file pattern} {
  set handle [open $file w]
  dict for {branch sinks} [clock_branch_arrivals $pattern] {
    foreach gated {0 1} {
      set values {}
      foreach sink $sinks {
        if {[lindex $sink 1] == $gated} {
          lappend values [lindex $sink 0]
        }
      }
      if {[llength $values]} {
        lassign [statistics $values] low mean high
        puts $handle [format "%-28s %-6s %6d  min %.3f mean %.3f max %.3f" $branch [expr {$gated ? "gated" : "free"}] [llength $values] $low $mean $high]
      }
    }
  }
  close $handle
}
