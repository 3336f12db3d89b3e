source flow/setup.tcl
source flow/metal_fill.tcl
read_db $::env(METAL_PATCHED)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out $::env(METAL_OUT)
set dbu [$block getDbUnitsPerMicron]

# the routed nets' wiring from the scratch session, encoded into this database so that every name and setting
# of the signed-off database stays as it was
set encoder [odb::dbWireEncoder]
proc rewire {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1022 "routed net $name is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $::encoder begin [odb::dbWire_create $net]
}
proc add_via {name} {
  set via [$::tech findVia $name]
  if {$via ne "NULL"} {
    $::encoder addTechVia $via
    return
  }
  set via [$::block findVia $name]
  if {$via eq "NULL"} {
    utl::error FLW 1023 "via $name is not in the database"
  }
  $::encoder addVia $via
}
source $out/wires.tcl

# shapes of the rerouted nets, each grown by its layer's distance from fill
set changed {}
set handle [open $out/routed_nets.txt]
foreach name [split [read $handle] \n] {
  if {$name ne ""} {
    dict set changed [string map {\\ {}} $name] 1
  }
}
close $handle
set clear {}
proc keep_clear {layer box} {
  if {[dict exists $::fill_layers $layer]} {
    set space [expr {round([lindex [dict get $::fill_layers $layer] 2] * $::dbu)}]
    add_to_buckets ::clear $layer [concat [bloat_box $box $space] rerouted]
  }
}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
set layers_used {}
foreach net [$block getNets] {
  if {![dict exists $changed [string map {\\ {}} [$net getName]]] || [$net getWire] eq "NULL"} {
    continue
  }
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          keep_clear [$layer getName] $box
          dict incr layers_used [$layer getName]
        }
        dict incr layers_used [[[$via getTopLayer] getLowerLayer] getName]
      } else {
        keep_clear [[$shape getTechLayer] getName] $box
        dict incr layers_used [[$shape getTechLayer] getName]
      }
    }
  }
}
set handle [open $out/patches_changed.txt]
while {[gets $handle line] >= 0} {
  lassign $line name layer x0 y0 x1 y1
  keep_clear $layer [list $x0 $y0 $x1 $y1]
  dict incr layers_used $layer
}
close $handle

# fill only where it meets a new wire, on that wire's layer; the outline is not filled again
set removed {}
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  set rect [$fill getRect]
  if {[zone_touched $clear $layer [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]] ne ""} {
    dict incr removed $layer
    odb::dbFill_destroy $fill
  }
}
set handle [open $out/fill_removed.txt w]
puts $handle "rerouted wiring by layer (shapes): $layers_used"
puts $handle "fill removed by layer (shapes): $removed"
close $handle
utl::info FLW 1021 "rerouted wiring on [lsort [dict keys $layers_used]], fill removed: $removed"

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
