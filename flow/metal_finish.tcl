source flow/setup.tcl
source flow/metal_fill.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(METAL_DEF)
set block [ord::get_db_block]
set out $::env(METAL_OUT)
set dbu [$block getDbUnitsPerMicron]

# shapes of the rerouted nets, each grown by its layer's distance from fill
set changed {}
set handle [open $out/changed_nets.txt]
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
