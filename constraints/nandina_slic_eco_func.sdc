# the late change runs core_clk at 122.88 MHz (32 x chip rate), and every core_clk budget keeps its share of the period
set core_period 8.1380
source [file join [file dirname [info script]] nandina_slic_func.sdc]
