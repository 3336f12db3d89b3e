# repair constraints of the late change, with scan_en and test_mode left free as in the base flow
set core_period 8.1380
source [file join [file dirname [info script]] nandina_slic_flow.sdc]
