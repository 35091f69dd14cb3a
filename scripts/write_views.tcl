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

# The model leaves the port drivers to the user, so the SDC is read without
# its driving cells. A driving cell on the clock port would be counted into
# every arc, and set_drive does not replace one in OpenSTA.
set file [open $::env(DWU_SDC)]
set constraints [read $file]
close $file
regsub -all {\\\n} $constraints " " constraints
regsub -all -line {^\s*set_driving_cell\s.*$} $constraints "" constraints
if {[string match *set_driving_cell* $constraints]} {
    error "write_views: a set_driving_cell command was left in the view constraints"
}
file mkdir $::env(OBJECTS_DIR)
set view_sdc $::env(OBJECTS_DIR)/views_$::env(CORNERS).sdc
set file [open $view_sdc w]
puts -nonewline $file $constraints
close $file

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEWS_DIR)
set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(VIEWS_DIR)/comber_dwu_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/comber_dwu.lef
}
