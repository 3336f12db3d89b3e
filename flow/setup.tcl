set design nandina_slic
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
# the kit flow's copy of the sram Liberty gives max_capacitance as 6.4e-14 in pF, which the resizer reads as zero
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set flow_sdc constraints/nandina_slic_flow.sdc

set_thread_count $::env(NUM_CORES)

# libraries
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_lib/${sram}_fast_1p32V_m55C.lib

# every stage
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*}
set signal_layers Metal2-Metal5
# clock nets stay on Metal4 and Metal5, whose resistance is a quarter of the lower layers'
set clock_layers Metal4-Metal5

# placement
set place_density 0.60

# clock tree
# leaves of eight sinks at most, the fanout limit of the kit's Liberty, clock nets included
set cts_cluster_size 8
set cts_cluster_diameter 60
# repeaters every 300 um, since a clock wire on Metal4 of that length adds about 20 ps
set cts_buffer_distance 300
# the base repairs setup with the 0.26 ns between the base and late-change periods
set setup_margin 0.26
set hold_margin 0.03

# routing
# Metal2 and Metal3 keep a third in reserve for pin access, and the upright layers stay open because only the strip, spine and column carry them past the macros
set route_adjustment {Metal2 0.3 Metal3 0.3 Metal4 0.1 Metal5 0.1}

# stage databases
proc open_stage {database} {
  read_db $::results/$database
  stage_parasitics
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  read_sdc $::flow_sdc
}

proc stage_parasitics {} {
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer Metal4
  set_dont_use $::dont_use
}

proc set_route_adjustments {} {
  dict for {layer adjustment} $::route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

proc save_stage {database} {
  write_db $::results/$database
}
