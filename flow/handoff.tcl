set design nandina_slic
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set results $::env(RESULTS_DIR)
set handoff $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set_thread_count $::env(NUM_CORES)

# one corner a session, so that each timing view holds only its own corner's delays
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}
}
lassign [dict get $libraries $corner] cell_lib macro_lib
read_liberty $platform/lib/$cell_lib.lib
read_liberty $sram_lib/$macro_lib.lib
read_db $results/6_final.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/nandina_slic_func.sdc

# parasitics from the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/$design.spef
read_spef $handoff/$design.spef
write_timing_model -library_name ${design}_$corner $handoff/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
  write_verilog $handoff/$design.v
  write_sdc -no_timestamp $handoff/$design.sdc
}
