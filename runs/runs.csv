run,level,stage reached,setup WNS SS (ns),setup TNS SS (ns),hold WNS FF (ns),global route overflow (edges),router DRC,cell area (um2),figures from,record
lane-1,ccu_lane,GDS and sign-off,0.143,0.000,0.012,1,0,1273.7,sign-off,lane_first_route.rst
lane-2,ccu_lane,GDS and sign-off (recorded),0.160,0.000,0.015,1,0,1309.6,sign-off,lane_routed_hold.rst
top-1,ccu_top,4_cts,-0.021,-0.074,-0.242,,,5468.5,flow after CTS repair,top_clock_tree_fences.rst
top-2,ccu_top,5_1_grt (failed),0.018,0.000,0.010,13203,,,flow after CTS repair,top_crossbar_overflow.rst
top-3,ccu_top,5_2_route (1665 violations),,,,52,1665,,router log,top_partition_abstract.rst
top-4,ccu_top,GDS,0.128,0.000,0.013,34,0,6249.1,flow final stage,top_routed.rst
lane-3,ccu_lane,GDS and sign-off (recorded),0.108,0.000,0.016,2,0,1570.9,sign-off,lane_twelve_contexts.rst
top-5,ccu_top,GDS,0.097,0.000,0.011,20,0,5335.0,flow final stage,top_routed.rst
