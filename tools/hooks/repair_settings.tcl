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
