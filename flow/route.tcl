# ==============================================================================
# route.tcl
# Detailed routing of the global-route database
# ==============================================================================

# This takes the place of the flow's detail_route.tcl, with the same options,
# so that the passes can be run from route_steps.tcl.
utl::set_metrics_stage "detailedroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] route_steps.tcl]
load_design 5_1_grt.odb 5_1_grt.sdc
if {![grt::have_routes]} {
    error "route: the global-route database holds no routes"
}

erase_non_stage_variables route
set_propagated_clock [all_clocks]

set route_args [dwu_route_args $::env(REPORTS_DIR)/5_route_drc.rpt]
dwu_detailed_route $route_args 0

dwu_route_antennas $route_args

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
    error "route: the design has unrouted nets"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
