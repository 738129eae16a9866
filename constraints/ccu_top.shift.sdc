set core_period 10000.0
set core_setup_uncertainty 300.0
set fab_period 10000.0
set fab_setup_uncertainty 300.0
set scan_enable 1

# every port at 40% of the shift period
set edge_budget 4000.0
set label_budget 4000.0
set fab_budget 4000.0

source [file join [file dirname [info script]] ccu_top.sdc]
