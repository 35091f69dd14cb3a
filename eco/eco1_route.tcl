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

# The release's clock nets keep non-default rules of double spacing, and the
# router, reading their routed wires back, finds about 430 spacing faults to
# the M1 and M2 rails across the die that it never reported while routing
# them (R16's database, first pass). Those faults are no part of the edit and
# the sign-off finds none, so each routed net's rule is taken off for this
# session and put back before the database is written. Nets that the edit
# left without wires keep their rules.
#
# The router writes such a net back without the rule's marks on its
# segments even where it did not move it: in R17 all 189 of them read as
# routed again in the DEF (segments marked TAPER), with every point and via
# unchanged. Each one's wire is therefore kept as the net's global wire,
# which the detailed router neither reads nor writes, and put back where
# the routed wire has the same points, vias and patches.
proc eco1_wire_points {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set items {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [[$decoder getLayer] getName]
        if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            lappend items "point $layer [$decoder getPoint]"
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            lappend items "via [[$decoder getTechVia] getName] [$decoder getPoint]"
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            lappend items "via [[$decoder getVia] getName] [$decoder getPoint]"
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            lappend items "patch $layer [$decoder getPoint]"
        }
    }
    return [lsort $items]
}

set block [ord::get_db_block]
set rules {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
        if {[$net getGlobalWire] ne "NULL"} {
            puts "eco1: FAIL [$net getName] already has a global wire"
            exit 1
        }
        set kept [odb::dbWire_create $net 1]
        $kept append [$net getWire]
        lappend rules $net $rule
        $net setNonDefaultRule NULL
    }
}
puts "eco1: non-default rules of [expr {[llength $rules] / 2}] routed nets set aside, their wires kept"

# Every other net keeps its wires. The first pass routes only the nets that
# the edit left without wires, and the later passes of the route stage's
# schedule rip up nets at or near a fault only, never every net of a window.
# Every pass works in windows of 14 cells: with the schedule's windows of 7
# the second pass peaked at 43.4 GB (run R17).
set schedule [list {14 0 3 8 0 8 0.950 3 1}]
foreach step [lrange $::dwu_route_schedule 3 end] {
    lassign $step size offset maze drc marker fixed decay ripup guide
    if {$ripup == 1} {
        set ripup 2
    }
    lappend schedule [list 14 $offset $maze $drc $marker $fixed $decay $ripup $guide]
}
set route_args [dwu_route_args $::env(REPORTS_DIR)/5_5_eco1_drc.rpt]
detailed_route {*}$route_args -single_step_dr
set pass 0
foreach step $schedule {
    puts "eco1: pass $pass, windows of [lindex $step 0] cells, rip-up mode [lindex $step 7]"
    drt::detailed_route_step_drt {*}$step
    incr pass
    if {[drt::detailed_route_num_drvs] == 0} {
        break
    }
}
drt::step_end
puts "eco1: $pass passes, [drt::detailed_route_num_drvs] violations"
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
set put_back 0
set moved {}
foreach {net rule} $rules {
    $net setNonDefaultRule $rule
    set kept [$net getGlobalWire]
    set wire [$net getWire]
    if {$wire ne "NULL" && [eco1_wire_points $wire] eq [eco1_wire_points $kept]} {
        odb::dbWire_destroy $wire
        [odb::dbWire_create $net] append $kept
        incr put_back
    } else {
        lappend moved [$net getName]
    }
    odb::dbWire_destroy $kept
}
puts "eco1: $put_back nets with non-default rules got their wires back, [llength $moved] were routed again: $moved"

set before [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
set gaps [expr {[llength [$block getInsts]] - $before}]
global_connect
check_placement -verbose
puts "eco1: $restored fill and decap cells restored, $gaps placed in the gaps"
write_db $output

puts [format "eco1:   routing violations   %8d" $violations]
puts [format "eco1:   antenna violations   %8d" $antennas]
