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

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
lappend route_args -verbose 1 -drc_report_iter_step 5

dwu_detailed_route $route_args 0

# Antenna repair
# As in the flow's script, each round of diodes is routed again.
if {![env_var_equals SKIP_ANTENNA_REPAIR_POST_DRT 1] &&
    [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    set rounds 1
    if {[repair_antennas]} {
        dwu_detailed_route $route_args 1
    }
    while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
        repair_antennas
        dwu_detailed_route $route_args 1
        incr rounds
    }
}

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
    error "route: the design has unrouted nets"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
