# ==============================================================================
# eco_route.tcl
# Detailed routing of the eco stage's repaired database
# ==============================================================================

# eco.tcl writes 5_4_eco_repaired.odb, with the repair placed, every signal
# net's wires removed and the global routes kept as guides, or, with nothing
# to repair, copies the routed database through to 5_route.odb. This routes
# the first into the second, with the route stage's passes.
utl::set_metrics_stage "ecoroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] route_steps.tcl]

set repaired $::env(RESULTS_DIR)/5_4_eco_repaired.odb
set output   $::env(RESULTS_DIR)/5_route.odb
set failed   $::env(RESULTS_DIR)/5_4_eco-failed.odb
file delete $failed
if {![file exists $repaired]} {
    if {![file exists $output]} {
        error "eco route: neither 5_4_eco_repaired.odb nor 5_route.odb was written"
    }
    puts "eco: nothing to route, 5_route.odb is the routed database"
    exit 0
}
file delete $output

load_design 5_4_eco_repaired.odb 5_route.sdc
set_propagated_clock [all_clocks]

set route_args [dwu_route_args $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
dwu_detailed_route $route_args 0
dwu_route_antennas $route_args

set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]
set violations [drt::detailed_route_num_drvs]
set routed [design_is_routed]
if {$violations > 0 || !$routed} {
    write_db $failed
    puts "eco: FAIL $violations routing violations, all nets routed: [expr {$routed ? "yes" : "no"}],\
          see 5_4_eco_drc.rpt and 5_4_eco-failed.odb"
    exit 1
}

if {[env_var_exists_and_non_empty FILL_CELLS]} {
    filler_placement $::env(FILL_CELLS)
    check_placement -verbose
}
write_db $output

puts [format "eco:   routing violations   %8d" $violations]
puts [format "eco:   antenna violations   %8d" $antennas]
