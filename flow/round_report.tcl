# one line of figures for a closing round, judged on whatever parasitics are loaded
proc failing_endpoints {delay scene} {
  set ends [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  set worst 0.0
  set total 0.0
  foreach end $ends {
    set slack [get_property $end slack]
    set total [expr {$total + $slack}]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return [list [llength $ends] $worst $total]
}

proc report_round {file label} {
  lassign [failing_endpoints max slow] setup_count setup_worst setup_total
  lassign [failing_endpoints min slow] hold_slow_count hold_slow_worst hold_slow_total
  lassign [failing_endpoints min fast] hold_fast_count hold_fast_worst hold_fast_total
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set handle [open $file a]
  puts $handle [format "%-24s setup slow %7.3f ns %8.2f ns %5d ends  hold slow %7.3f ns %5d ends  hold fast %7.3f ns %5d ends  slew %4d  cap %4d" \
    $label $setup_worst $setup_total $setup_count $hold_slow_worst $hold_slow_count $hold_fast_worst $hold_fast_count $slew $capacitance]
  close $handle
}
