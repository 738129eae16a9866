# The project's SDC of one mode, read by the open timer with the level's final netlist, parasitics
# and Liberty alone, and written out with every latency reference and port budget resolved. The
# reference register is then one that this timer clocks in the mode at hand: in shift mode it passes
# no edge through a clock gate whose test enable is held at 1, and a reference behind one would leave
# every port untimed.
source [file join [file dirname [info script]] alone_design.tcl]

read_spef [require ALONE_SPEF]
set ::clock_tree_built 1
read_sdc [require ALONE_SDC]
write_sdc -no_timestamp [require ALONE_OUT]
