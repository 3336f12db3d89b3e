source flow/setup.tcl
source flow/report.tcl
source flow/scan.tcl
source flow/spare_check.tcl
read_db $::env(CHECK_DB)

set failures [spare_check]
foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  puts "check_spares: [llength $failures] failures in [file tail $::env(CHECK_DB)]"
  exit 1
}
puts "check_spares: clean, [file tail $::env(CHECK_DB)]"
