# Read with a mode's SDC only where the partitions' netlists are linked in. The top's own flow holds
# each partition as its abstract, in which no bank exists, so this file is never part of it.

# parent banks of the partitions
# a typical view only, derated as in the partition's own SDC
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
