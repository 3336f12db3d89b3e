source flow/setup.tcl
source flow/report.tcl
source flow/round_report.tcl
source flow/spef_date.tcl
set ::clock_tree_built 1
open_stage $::env(EXTRACT_DB) 0

# in a session of its own, since extraction drops the router's patches from the wires it reads
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)

# the kit's rules are nominal only, so the slow corner takes 1.12 times the capacitance and the fast corner 0.88,
# as the sign-off's extraction does
set handle [open $::env(EXTRACT_SPEF)]
set text [spef_without_date [read $handle]]
close $handle
write_spef_text $::env(EXTRACT_SPEF) $text
set unit [string first "*C_UNIT 1 PF" $text]
if {$unit < 0} {
  utl::error FLW 603 "$::env(EXTRACT_SPEF) has no *C_UNIT 1 PF line"
}
dict for {corner scale} $corner_scale {
  set spef [file rootname $::env(EXTRACT_SPEF)]_$corner.spef
  set handle [open $spef w]
  puts -nonewline $handle [string replace $text $unit [expr {$unit + 11}] "*C_UNIT $scale PF"]
  close $handle
  read_spef -corner $corner $spef
}
read_constraints

# each routed state is judged on its own extraction
report_round $reports/close_rounds.txt [file rootname [file tail $::env(EXTRACT_DB)]]
