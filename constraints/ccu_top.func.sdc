set core_period 1250.0
set core_setup_uncertainty 37.5
set fab_period 1000.0
set fab_setup_uncertainty 30.0
set scan_enable 0

# stream and fabric budgets of the specification, each ready with its own stream
set edge_budget 500.0
set label_budget 625.0
set fab_budget 450.0

source [file join [file dirname [info script]] ccu_top.sdc]
