source flow/setup.tcl
source flow/report.tcl
source flow/scan.tcl
set ::clock_tree_built 1
open_stage 4_cts.odb

# the sram abstract has no antenna values, so each macro input and each gate that a macro drives gets a diode beside it
proc macro_antenna_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  foreach macro [macros] {
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver [driver_iterm $net]
      if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set targets [list $iterm]
      } else {
        set targets {}
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lappend targets $load
          }
        }
      }
      foreach target $targets {
        lassign [$target getAvgXY] found x y
        set diode [odb::dbInst_create $block $master "antenna_[incr count]"]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
      }
    }
  }
  utl::info FLW 501 "$count antenna diodes at macro nets"
}
macro_antenna_diodes
global_connect
detailed_placement

# global route
set_route_adjustments
global_route -congestion_report_file $reports/congestion_route.rpt
estimate_parasitics -global_routing

# nets that cross the macro rows detour through the strip, spine or column and need buffers on the routed length
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
global_connect
repair_antennas -iterations 5 -ratio_margin 30
estimate_parasitics -global_routing
report_place_timing $reports/timing_global_route.txt

# fill before detailed routing, so that the router sees it
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

save_stage 5_1_grt.odb
