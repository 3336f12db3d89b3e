yosys -import

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set top nandina_slic

# cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib $sram_lib

# rtl
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top \
  -G WINDOW_CHIPS=$::env(WINDOW_CHIPS) {*}$::env(RTL_FILES)
hierarchy -check -top $top

# every unit instantiated by the top keeps its own module, so that cells can be counted by unit
foreach unit [split [string trim [tee -q -s result.string select -list-mod $top %M]] "\n"] {
  if {$unit ne "" && $unit ne $top && ![rtlil::has_attr -mod $unit liberty_cell]} {
    setattr -mod -set keep_hierarchy 1 $unit
  }
}

# registers that the rtl copies on purpose to keep a fanout local stay apart, since flat synthesis merges each set
# into one flop that drives the whole unit (the slice step drove all 16 slices over 0.84 pF)
yosys proc
foreach {module wire count} {slic_regen_slice step 16 slic_regen_filter tap_slot 1} {
  select -assert-min $count "$module\$*/w:$wire" %ci1 "$module\$*/t:\$dff" %i
  setattr -set keep 1 "$module\$*/w:$wire" %ci1 "$module\$*/t:\$dff" %i
}

# generic synthesis
# radix-4 booth halves the partial products and kogge-stone keeps carry chains at log depth, because the slow corner has no full-adder cell
synth -top $top -flatten -booth -extra-map +/choices/kogge-stone.v -run :fine
synth -top $top -booth -extra-map +/choices/kogge-stone.v -run fine:check
opt -purge

# flops
dfflibmap -liberty $cell_lib -dont_use sg13g2_dfrbp_2 -dont_use sg13g2_sdf*
opt

# logic
set constraints $results/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle

# abc maps for delay with area recovery and inserts no buffers, since repair after placement buffers what needs it
setundef -zero
abc -D [expr {round($::env(CORE_PERIOD) * 1000)}] -constr $constraints -liberty $cell_lib \
  -dont_use sg13g2_lgcp_1 -dont_use sg13g2_slgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_dlygate* \
  -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"
splitnets
opt_clean -purge

# constants and feedthroughs
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# checks and reports
tee -o $reports/synth_check.txt check -mapped
tee -o $reports/synth_stat.txt stat -liberty $cell_lib -liberty $sram_lib
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
