source flow/setup.tcl
source flow/report.tcl
source flow/scan.tcl
set ::clock_tree_built 1
open_stage 4_cts.odb 0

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

# each repair is followed by a full global route, since an incremental one passed on an overflow after repair_design
# and left timing to be judged on detours; a full route stops the stage on any overflow
proc reroute_changed {step} {
  detailed_placement
  global_route -congestion_iterations 100 -congestion_report_file $::reports/congestion_repair_$step.rpt
  estimate_parasitics -global_routing
}

# global route, with as many congestion iterations as the full routes after repair
set_route_adjustments
global_route -verbose -congestion_iterations 100 -congestion_report_file $reports/congestion_route.rpt
estimate_parasitics -global_routing
read_constraints
report_place_timing $reports/timing_global_route_start.txt

# repair on the global routes, setup with the late change's margin, and electrical limits with a fifth in hand for
# the detailed routes, since an sram output extracted at 72 fF against its 64 fF after a repair that met it here
repair_design -slew_margin 20 -cap_margin 20
reroute_changed design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
reroute_changed timing
global_connect
report_place_timing $reports/timing_global_route.txt

# fill before detailed routing, so that the router sees it
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

save_stage 5_1_grt.odb
