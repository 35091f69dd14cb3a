# ==============================================================================
# eco1_route.tcl
# ECO 1 detailed routing of the touched nets
# ==============================================================================

utl::set_metrics_stage "eco1route__{}"
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(DWU_ROOT)/flow/route_steps.tcl

set output $::env(RESULTS_DIR)/5_route.odb
set failed $::env(RESULTS_DIR)/5_5_eco1-failed.odb
file delete $output $failed
load_design 5_4_eco1_edited.odb 5_route.sdc
set_propagated_clock [all_clocks]

# Every other net keeps its wires. The first passes rip up only the nets that
# the edit left without wires.
set route_args [dwu_route_args $::env(REPORTS_DIR)/5_5_eco1_drc.rpt]
dwu_detailed_route $route_args 1
dwu_route_antennas $route_args

set antennas   [check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco1_antennas.log]
set violations [drt::detailed_route_num_drvs]
set routed     [design_is_routed]
if {$violations > 0 || !$routed} {
    write_db $failed
    puts "eco1: FAIL $violations routing violations, all nets routed: [expr {$routed ? "yes" : "no"}],\
          see 5_5_eco1_drc.rpt and 5_5_eco1-failed.odb"
    exit 1
}

# Fill and decap cells back in their places, then the gaps that the new
# cells left
set db       [ord::get_db]
set block    [ord::get_db_block]
set restored 0
set fill_list [open $::env(RESULTS_DIR)/5_4_eco1_fill.txt]
while {[gets $fill_list line] >= 0} {
    lassign $line name master orient x y
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
close $fill_list
set before [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
set gaps [expr {[llength [$block getInsts]] - $before}]
global_connect
check_placement -verbose
puts "eco1: $restored fill and decap cells restored, $gaps placed in the gaps"
write_db $output

puts [format "eco1:   routing violations   %8d" $violations]
puts [format "eco1:   antenna violations   %8d" $antennas]
