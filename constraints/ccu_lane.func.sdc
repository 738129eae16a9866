set core_period 1250.0
set core_setup_uncertainty 37.5
set scan_enable 0
source [file join [file dirname [info script]] ccu_lane.sdc]
