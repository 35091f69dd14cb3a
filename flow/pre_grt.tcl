# ==============================================================================
# pre_grt.tcl
# Project constraints and layer use for global routing
# ==============================================================================

# The stage's SDC is the flow's copy written after the tree. The project's own
# is read again so that every port keeps its reference pin.
set ::clock_tree_built 1
read_sdc $::env(DWU_SDC)
set_propagated_clock [all_clocks]

# Layer use
# With the platform's even 25% on M2 to M7, layer assignment keeps nearly
# every net on M2 to M4, the fewest vias, and leaves M5 to M7 almost empty
# (run R10). Less room on M2 and M3 moves the longer segments up, and
# resistance-aware assignment puts the critical nets on the wide upper
# layers. The global route trials of run R11 compare the two.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.15
set ::env(ENABLE_RESISTANCE_AWARE) 1
