source flow/setup.tcl
source flow/eco_report.tcl

read_db $::env(ECO_DB)
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

# constraints after the parasitics, as sign-off reads them, since the port budgets count from the extracted clock arrivals
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set handle [open $::env(ECO_TIMING) w]
puts $handle "[file tail $::env(ECO_DB)] with [file tail $::env(ECO_SDC)], core_clk [get_property [get_clocks core_clk] period] ns\n"
close $handle
report_eco_timing $::env(ECO_TIMING)
