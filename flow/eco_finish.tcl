source flow/setup.tcl
source flow/report.tcl
read_db $::env(ECO_INPUT)
report_units $reports/units_final.txt "late change, routed"

# nets of the built clock tree share their driver's name, which Verilog does not allow in one module
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
utl::info FLW 701 "$renamed nets renamed apart from their instances"

save_stage 6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
