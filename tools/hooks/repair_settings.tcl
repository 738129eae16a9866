# The placer's crosstalk cures sharpen the edges of every net into or over a hardened block or an
# SRAM, which no limit and no sign-off check asks for, so they are turned off for every stage.
set_signoff_parts -noise_cures 0

# Hold repair pads ends that already meet the margin unless told not to, which put seven buffers on
# input ports that needed three.
set hold_repair_options {-hold_missed_only}

# The tree builder spends skew on the data paths unless told to build for balance alone.
set clock_tree_options {-no_timing}

# Placement draws registers together and keeps other wires off the strips of their clocks, which
# shortens the clock wires that switch every cycle.
set_signoff_parts -clock_power 1

# At the top the leaves may reach 45 ps of slew, as they did where release 1.3's rows had no room.
# Where rows have room the builder aims lower, and on the compact outline that took 436 leaf buffers
# where 299 had served.
set top_clock_tree_options [concat $clock_tree_options {-max_slew 45}]
