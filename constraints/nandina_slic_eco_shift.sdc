# scan shift stays at 25 MHz in the late change
source [file join [file dirname [info script]] nandina_slic_shift.sdc]
