source [file join [file dirname [info script]] nandina_slic_func.sdc]

# the flow leaves scan_en and test_mode free, so that repair also sees the shift paths and the reset bypass
unset_case_analysis [get_ports {scan_en test_mode}]

# scan_en and test_mode change only at the 40 ns shift period, so four core periods bound their paths into either domain
set_max_delay -ignore_clock_latency [expr {4 * $core_period}] -from [get_ports {scan_en test_mode}]

# repair buffers every net to a slew of 1 ns, well inside the library's 2.5 ns, because long nets in the column
# with slews of 1.5 to 2.6 ns cost up to a nanosecond a stage on the routed block
set_max_transition 1.0 [current_design]
