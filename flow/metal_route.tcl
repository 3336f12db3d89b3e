set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(METAL_DEF)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set out $::env(METAL_OUT)

set changed {}
set handle [open $out/changed_nets.txt]
foreach name [split [read $handle] \n] {
  if {$name ne ""} {
    dict set changed $name 1
  }
}
close $handle

# held nets that an earlier pass could not clear at a pin are routed again with the change, on its layers
set neighbour_layers {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
if {[file exists $out/neighbours.txt]} {
  set handle [open $out/neighbours.txt]
  foreach name [split [read $handle] \n] {
    set net [$block findNet $name]
    if {$name eq "" || $net eq "NULL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      $iterator begin [$net getWire]
      while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            foreach layer [list [$via getBottomLayer] [[$via getTopLayer] getLowerLayer] [$via getTopLayer]] {
              dict incr neighbour_layers [$layer getName]
            }
          } else {
            dict incr neighbour_layers [[$shape getTechLayer] getName]
          }
        }
      }
      odb::dbWire_destroy [$net getWire]
    }
    dict set changed $name 1
  }
  close $handle
}

# the router also moves the wires of neighbours and clock trunks, so every net but the changed ones is held as
# special wiring: its segments and vias from the wire, its patches from the DEF (the wire decoder gives no patch)
set patches {}
set handle [open $out/patches.txt]
while {[gets $handle line] >= 0} {
  lassign $line name layer x0 y0 x1 y1
  dict lappend patches $name [list $layer $x0 $y0 $x1 $y1]
}
close $handle

set tech [ord::get_db_tech]
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set origin [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$origin xMin]}] [expr {[$shape yMin] - [$origin yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
  }
  if {[dict exists $patches [string map {\\ {}} [$net getName]]]} {
    foreach patch [dict get $patches [string map {\\ {}} [$net getName]]] {
      lassign $patch layer x0 y0 x1 y1
      odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
      incr boxes
    }
  }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  incr held
}
utl::info FLW 1011 "$held nets held as special wiring in $boxes shapes, [dict size $changed] nets to route"

# the change is routed on Metal1 to Metal3 alone (plan, section "Metal-only ECO")
set_routing_layers -signal Metal2-Metal3
global_route -verbose
detailed_route -output_drc $out/route_drc.rpt -verbose 1

# a held net in a violation goes to the next pass
set found {}
set handle [open $out/route_drc.rpt]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*srcs:} $line]} {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set found $name 1
      }
    }
  }
}
close $handle
set handle [open $out/neighbour_layers.txt a]
dict for {layer count} $neighbour_layers {
  puts $handle "$layer $count"
}
close $handle
if {[dict size $found]} {
  set handle [open $out/neighbours.txt a]
  puts $handle [join [dict keys $found] \n]
  close $handle
  set handle [open $out/again w]
  close $handle
  utl::info FLW 1013 "[dict size $found] held nets in violations with the change, routed again in the next pass: [dict keys $found]"
} else {
  set handle [open $out/routed_nets.txt w]
  puts $handle [join [lsort [dict keys $changed]] \n]
  close $handle
  write_def $out/routed.def
}
