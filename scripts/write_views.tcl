# ==============================================================================
# write_views.tcl
# Timing model of one corner and the abstract LEF
# ==============================================================================

# One corner is loaded a session. With several loaded, the fast model takes
# the slow corner's clock-to-output and would hide hold misses at the top.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(DWU_SDC)
set_propagated_clock [all_clocks]

# The model leaves the port drivers to the user. A driving cell on the clock
# port would otherwise be counted into every arc.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEWS_DIR)
set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(VIEWS_DIR)/comber_dwu_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/comber_dwu.lef
}
