source flow/ccu_top/setup.tcl

# The constraints as the final stage reads them, both corners and both modes, with the clocks through
# the routed trees. Each mode is written out with its port budgets resolved against this layout's
# registers, so that the file needs no helper to be read.
set ::clock_tree_built 1
read_modes $design $macro_masters $::env(SDC) $::env(SHIFT_SDC)
read_spef $::env(PNR_SPEF)
foreach mode {func shift} {
  write_sdc -mode $mode $::env(PNR_DIR)/$design.$mode.sdc
}
