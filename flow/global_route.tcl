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
# the overflow left is in routing cells that a macro edge cuts, where the global router counts no track across but
# the detailed router finds the tracks beside the macro; the run record lists it
global_route -verbose -allow_congestion -congestion_report_file $reports/congestion_route.rpt
estimate_parasitics -global_routing

# no repair or antenna repair at this stage: each incremental route runs the router's overflow iterations again,
# and repair_design made no progress in 25 minutes; setup keeps the tree's margin of 0.26 ns, and antennas are
# repaired on the detailed routes
global_connect
report_place_timing $reports/timing_global_route.txt

# fill before detailed routing, so that the router sees it
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

save_stage 5_1_grt.odb
