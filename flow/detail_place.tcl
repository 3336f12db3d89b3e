source flow/setup.tcl
source flow/report.tcl
source flow/scan.tcl
open_stage 3_4_place_spares.odb

# the address, write-data and enable nets of the macros span two channels and both columns, so each pair of
# macros facing each other across a channel gets a buffer of its own in the channel, and repair sees only the trunk
proc buffer_macro_nets {pair_span} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set span [ord::microns_to_dbu $pair_span]
  set added 0
  set nets {}
  foreach macro [macros] {
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] eq "SIGNAL" && ![string match *CLK* [[$iterm getMTerm] getName]]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend pins [list $iterm $x $y]
      }
    }
    set pins [lsort -integer -index 1 $pins]
    while {[llength $pins]} {
      lassign [lindex $pins 0] first first_x first_y
      set group {}
      set rest {}
      foreach pin $pins {
        if {abs([lindex $pin 1] - $first_x) + abs([lindex $pin 2] - $first_y) <= $span} {
          lappend group $pin
        } else {
          lappend rest $pin
        }
      }
      set pins $rest
      set x 0
      set y 0
      foreach pin $group {
        set x [expr {$x + [lindex $pin 1] / [llength $group]}]
        set y [expr {$y + [lindex $pin 2] / [llength $group]}]
      }
      set buffer_name macro_net_buffer_[incr added]
      set buffer [odb::dbInst_create $block $master $buffer_name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set pair_net [odb::dbNet_create $block ${buffer_name}_out]
      [$buffer findITerm X] connect $pair_net
      foreach pin $group {
        set iterm [lindex $pin 0]
        $iterm disconnect
        $iterm connect $pair_net
      }
      [$buffer findITerm A] connect $net
    }
  }
  utl::info FLW 402 "[dict size $nets] macro input nets driven through $added pair buffers"
}
buffer_macro_nets 250
global_connect

# a read-data output drives its capture register through a buffer at the pin wherever a load lies further than the
# span from it, since the macro's own output limit of 64 fF leaves no room for the lengthening that detailed routing
# gives a net of 200 um (one such net read 66.8 fF in the closing run), and the buffer carries the wire instead
proc buffer_macro_outputs {output_span} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set span [ord::microns_to_dbu $output_span]
  set outputs 0
  set added 0
  foreach macro [macros] {
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      incr outputs
      lassign [$iterm getAvgXY] found pin_x pin_y
      set reach 0
      foreach load [$net getITerms] {
        if {$load ne $iterm} {
          lassign [$load getAvgXY] found x y
          set reach [expr {max($reach, abs($x - $pin_x) + abs($y - $pin_y))}]
        }
      }
      if {$reach <= $span} {
        continue
      }
      set buffer_name macro_output_buffer_[incr added]
      set buffer [odb::dbInst_create $block $master $buffer_name]
      $buffer setLocation $pin_x $pin_y
      $buffer setPlacementStatus PLACED
      set pin_net [odb::dbNet_create $block ${buffer_name}_in]
      $iterm disconnect
      $iterm connect $pin_net
      [$buffer findITerm A] connect $pin_net
      [$buffer findITerm X] connect $net
    }
  }
  utl::info FLW 403 "$added of $outputs macro outputs with a load beyond $output_span um driven through a buffer at the pin"
}
buffer_macro_outputs 100
global_connect

# ports and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design
global_connect

# legal placement, then the spares stay where they are for good
detailed_placement
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_spare $inst]} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
utl::info FLW 404 "$fixed spare cells fixed"
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# reports
estimate_parasitics -placement
report_place_timing $reports/timing_place.txt
report_densities $reports/density_place.txt
report_units $reports/units_place.txt "after repair and detailed placement"
report_spares $reports/spares_place.txt "after detailed placement"

save_stage 3_place.odb
