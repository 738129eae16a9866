set core_period 10000.0
set core_setup_uncertainty 300.0
set scan_enable 1
source [file join [file dirname [info script]] ccu_lane.sdc]
