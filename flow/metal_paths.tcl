source flow/setup.tcl
source flow/scan.tcl

# the bus paths that the VERSION change touches, by the grounded-fill extraction of one database
read_db $::env(PATHS_DB)
read_spef -corner slow $::env(PATHS_SPEF)_slow.spef
read_spef -corner fast $::env(PATHS_SPEF)_fast.spef
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_operating_conditions -analysis_type on_chip_variation
set block [ord::get_db_block]

proc register_of {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while 1 {
    set inst [[driver_iterm $net] getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

set ends {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend ends "ahb_hrdata\[$bit\]" [register_of "ahb_hrdata\[$bit\]"]
}
foreach port {ahb_hreadyout ahb_hresp} {
  lappend ends $port [register_of $port]
}
foreach net {u_ahb_regs/data_refused u_ahb_regs/_0004_} {
  lappend ends $net [[driver_iterm [$block findNet $net]] getInst]
}

set handle [open $::env(PATHS_REPORT) w]
puts $handle "[file tail [file dirname $::env(PATHS_DB)]]/[file tail $::env(PATHS_DB)], fill as grounded wires, [file tail $::env(PATHS_SDC)]"
puts $handle [format "%-22s %-24s %10s %10s %10s" register instance "setup slow" "hold slow" "hold fast"]
proc slack_at {pin delay corner} {
  set paths [find_timing_paths -to $pin -path_delay $delay -corner $corner]
  return [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
}
foreach {label inst} $ends {
  set pin [get_pins [$inst getName]/D]
  puts $handle [format "%-22s %-24s %10s %10s %10s" $label [$inst getName] [slack_at $pin max slow] [slack_at $pin min slow] \
    [slack_at $pin min fast]]
}
close $handle
