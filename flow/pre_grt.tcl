# ==============================================================================
# pre_grt.tcl
# Project constraints against the built tree
# ==============================================================================

# The stage's SDC is the flow's copy written after the tree. The project's own
# is read again so that every port keeps its reference pin.
set ::clock_tree_built 1
read_sdc $::env(DWU_SDC)
set_propagated_clock [all_clocks]
