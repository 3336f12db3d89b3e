# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid with pins on TopMetal2
# the rails join TopMetal1 directly, because a Metal5 strap over the logic runs the same way as the rails and cannot meet them
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 straps across the srams' Metal4 supply pins, up to TopMetal1
# three pairs of 2 um straps per macro row leave about 93% of the Metal5 tracks over the field to signals
# VDD! has short shapes in the 39 um next to the pin edge and VDDARRAY! the rest, so the outer pairs sit 20 um from either edge and the middle one crosses VDDARRAY! in R0 and in MX
define_pdn_grid -name sram -macro -cells $sram -halo 1.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 76.0 -offset 17.0 -number_of_straps 3
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# straps end short of the keep-out by the spacing rule, which leaves their ends off the 5 nm drawing grid
proc snap_down {value} {
  return [expr {$value - ($value % 5)}]
}
proc snap_up {value} {
  return [expr {$value % 5 ? $value + 5 - ($value % 5) : $value}]
}
proc snapped {box} {
  return [list [snap_up [$box xMin]] [snap_up [$box yMin]] [snap_down [$box xMax]] [snap_down [$box yMax]]]
}
proc on_grid {box} {
  return [expr {[snapped $box] eq [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}]
}
set moved 0
foreach net_name {VDD VSS} {
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [on_grid $box]} {
        continue
      }
      odb::dbSBox_create $swire [$box getTechLayer] {*}[snapped $box] [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr moved
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set boxes [$bpin getBoxes]
      if {[llength [lmap box $boxes {expr {[on_grid $box] ? [continue] : $box}}]] == 0} {
        continue
      }
      set shapes [lmap box $boxes {list [$box getTechLayer] {*}[snapped $box]}]
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      $bpin setPlacementStatus $status
      foreach shape $shapes {
        odb::dbBox_create $bpin {*}$shape
        incr moved
      }
    }
  }
}
utl::info FLW 201 "$moved supply shapes moved onto the 5 nm grid"
