source flow/setup.tcl
source flow/report.tcl
source flow/scan.tcl
source flow/spare_check.tcl
read_db $::env(CHECK_DB)

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]

# outline
if {[$die xMin] != 0 || [$die yMin] != 0 || abs(2.0 * $die_width - 3.0 * $die_height) > 2 * [[ord::get_db_tech] getManufacturingGrid]} {
  fail [format "outline %.3f x %.3f um is not 3:2" [ord::dbu_to_microns $die_width] [ord::dbu_to_microns $die_height]]
}

# starting utilization, from the database that global placement started from
set start [odb::dbDatabase_create]
odb::read_db $start $::env(START_DB)
set utilization [starting_utilization [[$start getChip] getBlock]]
puts [format "starting utilization %.1f%%" $utilization]
if {abs($utilization - 54.0) > 2.0} {
  fail [format "starting utilization %.1f%% is outside 54 +/- 2%%" $utilization]
}

# keep-out of a fifth of the height at the north-east corner, empty and blocked on every layer
set keepout_side [expr {$die_height / 5}]
set expected [list [expr {$die_width - $keepout_side}] [expr {$die_height - $keepout_side}] $die_width $die_height]
set keepout [keepout_box]
if {![llength $keepout]} {
  fail "no placement blockage for the keep-out"
  set keepout $expected
} elseif {[overlap $keepout $expected] < [overlap $expected $expected] - 1e-6 * [overlap $expected $expected]} {
  fail "placement blockage $keepout does not cover the keep-out $expected"
}
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $expected] >= [overlap $expected $expected]} {
    dict set blocked [[$box getTechLayer] getName] 1
  }
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT} && ![dict exists $blocked [$layer getName]]} {
    fail "no routing blockage on [$layer getName] over the keep-out"
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $expected] > 0} {
    fail "[$inst getName] lies in the keep-out"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $expected] > 0} {
        fail "pin [$bterm getName] lies in the keep-out"
      }
    }
  }
}
set shapes_inside 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $expected] > 0} {
        incr shapes_inside
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    if {$box ne "NULL" && [overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $expected] > 0} {
      incr shapes_inside
    }
  }
}
if {$shapes_inside} {
  fail "$shapes_inside grid or routing shapes lie in the keep-out"
}

# pin edges by interface
set edges {
  rx_* west  sym_* west  clean_* east  tap_* south  ahb_* south  scan_* south
  test_mode south  fab_clk south  core_rst_n south  fab_rst_n south  core_clk north
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge ""
  foreach {pattern side} $edges {
    if {[string match $pattern $name]} {
      set edge $side
      break
    }
  }
  set box [$bterm getBBox]
  set actual [expr {[$box xMin] <= 0 ? "west" : [$box xMax] >= $die_width ? "east" : [$box yMin] <= 0 ? "south" : [$box yMax] >= $die_height ? "north" : "inside"}]
  if {$edge eq ""} {
    fail "port $name has no edge in the interface"
  } elseif {$actual ne $edge} {
    fail "port $name is on the $actual edge, not $edge"
  }
  if {$name eq "core_clk" && ([$box xMax] > $die_width - $keepout_side || [$box xMin] < $die_width - $keepout_side - [ord::microns_to_dbu 100])} {
    fail "core_clk is not within 100 um west of the keep-out"
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
      if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
        fail "port $name has a shape on $layer"
      }
    }
  }
}

# macros face their channels, chip banks read together on C1 or C2 and symbol banks on C3
if {[catch {floorplan_regions} regions]} {
  fail "no floorplan regions: $regions"
  set regions {}
}
set channel_of {u_sym_buffer {0 C3 1 C3 2 C3 3 C3}}
# the grouping is read from the database that global placement started from, as the floorplan read it, since the
# buffers that detailed placement puts at the SRAM read outputs hide the capture flops from the read cones
rename macros placed_macros
proc macros {{block ""}} {
  return [placed_macros [expr {$block eq "" ? [[$::start getChip] getBlock] : $block}]]
}
set bank_layout [chip_bank_layout]
rename macros {}
rename placed_macros macros
dict for {channel pairs} $bank_layout {
  foreach bank [concat {*}$pairs] {
    dict set channel_of u_chip_buffer $bank $channel
  }
}
foreach inst [macros] {
  set name [$inst getName]
  if {![regexp {^(u_\w+)/\\?bank\\?\[(\d)\\?\]} $name -> unit bank] || ![dict exists $channel_of $unit $bank]} {
    fail "$name is no buffer bank"
    continue
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fail "$name has orientation [$inst getOrient]"
    continue
  }
  set channel [dict get $channel_of $unit $bank]
  if {![dict exists $regions $channel]} {
    continue
  }
  lassign [dict get $regions $channel] x0 y0 x1 y1
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient eq "R0" && [$box yMin] != $y1 || $orient eq "MX" && [$box yMax] != $y0} {
    fail "$name ($orient) does not face $channel with its pins"
  }
}
dict for {channel box} $regions {
  if {[string match C? $channel]} {
    lassign $box x0 y0 x1 y1
    if {$y1 - $y0 < [ord::microns_to_dbu 80]} {
      fail "$channel is [ord::dbu_to_microns [expr {$y1 - $y0}]] um high, under two 40 um pin halos"
    }
  }
}

# spares: unused ones tied and open, every one fixed, and every logic cell within 100 um of a cluster's middle
foreach failure [spare_check] {
  fail $failure
}

# scan chains, spares left out
set domains {}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_spare $inst]} {
    continue
  }
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict set domains [$inst getName] [lindex [clock_source [$inst findITerm CLK]] 0]
    incr scan_flops
  } elseif {[[$inst getMaster] isSequential] && ![string match *gcp* [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
    fail "[$inst getName] ([[$inst getMaster] getName]) is no scan flop"
  }
}
# next element of a chain behind a net, through the buffers that repair puts on scan and port nets
proc chain_successor {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[$iterm isInputSignal] && [regexp {^sg13g2_(buf_|dlygate)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set on_chain 0
dict for {clock numbers} $scan_chains {
  foreach number $numbers {
    set net [port_net "scan_in\[$number\]"]
    set length 0
    set last ""
    set end ""
    while 1 {
      set next [chain_successor $net]
      if {[llength $next] != 1} {
        set names [lmap item $next {expr {[string match scan_out* $item] ? $item : [$item getName]}}]
        fail "chain $number: successors $names after [expr {$last eq "" ? "scan_in\[$number\]" : [$last getName]}]"
        break
      }
      set next [lindex $next 0]
      if {[string match scan_out* $next]} {
        set end $next
        break
      }
      incr length
      if {[dict get $domains [$next getName]] ne $clock} {
        fail "chain $number: [$next getName] is clocked by [dict get $domains [$next getName]], not $clock"
      }
      set last $next
      set net [[$next findITerm Q] getNet]
      if {$length > $scan_flops} {
        fail "chain $number loops"
        break
      }
    }
    if {$last eq "" || $end ne "scan_out\[$number\]"} {
      fail "chain $number does not run from scan_in\[$number\] to scan_out\[$number\]"
    } elseif {[is_first_stage $last $domains]} {
      fail "chain $number ends on the synchronizer stage [$last getName]"
    }
    puts "chain $number $clock $length flops"
    incr on_chain $length
  }
}
if {$on_chain != $scan_flops} {
  fail "$on_chain of $scan_flops scan flops are on a chain"
}

# routing layers in the flow settings and the database
if {$signal_layers ne "Metal2-Metal5" || [lindex [split $clock_layers -] 1] ne "Metal5"} {
  fail "signal layers $signal_layers, clock layers $clock_layers reach above Metal5"
}
set high_wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      if {[[$decoder getLayer] getName] in {TopMetal1 TopMetal2}} {
        incr high_wires
      }
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      if {[[[$decoder getTechVia] getTopLayer] getName] in {TopMetal1 TopMetal2}} {
        incr high_wires
      }
    }
  }
}
if {$high_wires} {
  fail "$high_wires signal wire shapes above Metal5"
}

# starting density by region
if {[llength $regions]} {
  report_densities $reports/density_check.txt
  set handle [open $reports/density_check.txt]
  puts [read $handle]
  close $handle
}

if {$failures} {
  puts "check_floorplan: $failures failures in [file tail $::env(CHECK_DB)]"
  exit 1
}
puts "check_floorplan: clean, [file tail $::env(CHECK_DB)]"
