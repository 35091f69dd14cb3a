# ==============================================================================
# eco.tcl
# Timing repair after route, up to the global routing of the edits
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] row_orient.tcl]

# The route stage's own result, 5_3_fillcell.odb, is only read here. Its copy
# 5_route.odb, which the final stage reads, is replaced, so that a rerun of
# this stage starts again from the routed database. With nothing to repair it
# is copied through. Otherwise this writes 5_4_eco_repaired.odb, which
# eco_route.tcl routes into 5_route.odb. Both are removed first, so that a
# failed run leaves neither behind.
set input    $::env(RESULTS_DIR)/5_3_fillcell.odb
set output   $::env(RESULTS_DIR)/5_route.odb
set repaired $::env(RESULTS_DIR)/5_4_eco_repaired.odb
file delete $output $repaired
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Post-route timing
# ------------------------------------------------------------------------------

# SPEF_FILE is extracted from the same database by extract.tcl. The kit's
# rules hold one process corner, so one SPEF serves both library corners.
foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $::env(SPEF_FILE)
}

set ::clock_tree_built 1
read_sdc $::env(DWU_SDC)
set_propagated_clock [all_clocks]

# Worst setup and hold slack over the corners, in ps, with a line a corner
proc eco_slack {label} {
    set worst_setup ""
    set worst_hold ""
    foreach corner $::env(CORNERS) {
        set setup [sta::worst_slack -max -corner $corner]
        set hold  [sta::worst_slack -min -corner $corner]
        puts [format "eco: %-6s %-5s setup %8.1f ps   hold %8.1f ps" $label $corner $setup $hold]
        if {$worst_setup eq "" || $setup < $worst_setup} {
            set worst_setup $setup
        }
        if {$worst_hold eq "" || $hold < $worst_hold} {
            set worst_hold $hold
        }
    }
    return [list $worst_setup $worst_hold]
}

proc eco_pass_through {reason} {
    file copy -force $::input $::output
    puts "eco: $reason"
    puts "eco: nothing to repair, database passed through unchanged"
    exit 0
}

# Margins in ps. The block is handed off with 10 ps of hold slack at every
# corner beyond the SDC's uncertainty (integration notes, hold margin).
# Routing every net again after the repair moved hold at FF by up to 4 ps on
# all but 8 of 21,410 endpoints (run R15), so repair aims 4 ps above it.
# Setup keeps the margin of the repairs before routing.
set setup_margin [expr {[env_var_exists_and_non_empty ECO_SETUP_MARGIN] ?
                        $::env(ECO_SETUP_MARGIN) : $::env(SETUP_SLACK_MARGIN)}]
set hold_margin  [expr {[env_var_exists_and_non_empty ECO_HOLD_MARGIN] ?
                        $::env(ECO_HOLD_MARGIN) : 14}]
puts "eco: margins setup $setup_margin ps, hold $hold_margin ps"

lassign [eco_slack before] setup_before hold_before

# Slew is repaired on the extraction as well, with placement's margin. In
# run R22 one buffer from placement's repair drove 88 loads over a wire that
# the estimates had put well inside the limit. The net read 327 ps at SS
# here, and after this stage routed every net again 345 ps at SS and 368 ps
# at FF, against 320.
set slew_margin [expr {[env_var_exists_and_non_empty SLEW_MARGIN] ? $::env(SLEW_MARGIN) : 0}]
set slew_over   [sta::max_slew_violation_count]
set slew_ratio  [sta::max_slew_check_slack_limit]
puts [format "eco: before slew  %d pins over the limit, worst slack %.1f%% of it" \
          $slew_over [expr {100.0 * $slew_ratio}]]
set slew_repair [expr {$slew_ratio < $slew_margin / 100.0}]

if {$setup_before >= $setup_margin && $hold_before >= $hold_margin && !$slew_repair} {
    eco_pass_through "setup, hold and slew within their margins at every corner"
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set_dont_use $::env(DONT_USE_CELLS)

# The global router records every net that the edits below touch, and
# removes the wires of those nets when it routes them again.
global_route -start_incremental

set cells_before [llength [$block getInsts]]
set slew_buffers 0
if {$slew_repair} {
    log_cmd repair_design -slew_margin $slew_margin -cap_margin $slew_margin -verbose
    set slew_buffers [expr {[llength [$block getInsts]] - $cells_before}]
    puts [format "eco: after slew   %d pins over the limit, %d cells added" \
              [sta::max_slew_violation_count] $slew_buffers]
}
set setup_now $setup_before
set hold_now  $hold_before
if {$slew_buffers > 0} {
    lassign [eco_slack slew] setup_now hold_now
}

# Setup is repaired by sizing and pin swaps only. Buffering, buffer removal
# and cloning rebuild a net from its global route, which a routed database
# holds only in part, and stop with RSZ-0074.
set setup_repaired 0
if {$setup_now < $setup_margin} {
    set setup_repaired [log_cmd repair_timing -setup -setup_margin $setup_margin \
        -skip_buffering -skip_buffer_removal -skip_gate_cloning -verbose]
}
set hold_repaired 0
if {$hold_now < $hold_margin} {
    set hold_repaired [log_cmd repair_timing -hold -setup_margin $setup_margin \
        -hold_margin $hold_margin -verbose]
}

# ------------------------------------------------------------------------------
# Hold on the extraction
# ------------------------------------------------------------------------------

# The resizer times the nets next to its edits on placement estimates, in
# every later round too. In run R15 it so read 8 ps more clock-to-output on
# the unchanged net from u_ray_gen.ray_y_6[3] than the extraction did, took
# the scan path to sin_lon[13] as repaired, and sign-off found +5.7 ps. The
# extraction is therefore read again, and each endpoint that is still short
# of the hold margin gets a buffer in front of its pin, placed at the pin.
# A buffer's own new net has no parasitics, which errs toward less delay.
# Endpoints without room for the buffer's delay in setup are left alone.
foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $::env(SPEF_FILE)
}
lassign [eco_slack extracted] setup_extracted hold_extracted

set hold_buffer  BUFx2_ASAP7_75t_L
set setup_room   [expr {$setup_margin + 30}]
set dbu          [$block getDbUnitsPerMicron]
set hold_buffers 0
set kept         {}
for {set round 1} {$round <= 3} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max $hold_margin \
                  -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        break
    }
    set pins {}
    foreach end $ends {
        set pin [$end pin]
        if {[lsearch -exact $pins $pin] < 0} {
            lappend pins $pin
        }
    }
    set inserted 0
    foreach pin $pins {
        if {[lsearch -exact $kept $pin] >= 0} {
            continue
        }
        if {[$pin is_top_level_port]} {
            lappend kept $pin
            puts "eco: port [get_full_name $pin] kept"
            continue
        }
        set setup [get_property $pin slack_max]
        if {$setup < $setup_room} {
            lappend kept $pin
            puts "eco: [get_full_name $pin] kept, setup slack $setup ps"
            continue
        }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        incr hold_buffers
        insert_buffer -buffer_cell $hold_buffer -load_pins [list $pin] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_hold_$hold_buffers -net_name eco_hold_net_$hold_buffers
        incr inserted
    }
    lassign [eco_slack "round$round"] setup_after hold_after
    puts "eco: round $round, $inserted hold buffers at [llength $pins] endpoints"
    if {$inserted == 0} {
        break
    }
}
if {$hold_buffers > 0} {
    set hold_repaired 1
}

set cells_added [expr {[llength [$block getInsts]] - $cells_before}]
if {!$setup_repaired && !$hold_repaired && $slew_buffers == 0} {
    eco_pass_through "repair found no change to make"
}

# ------------------------------------------------------------------------------
# Legalisation and global routing
# ------------------------------------------------------------------------------

# Only new and resized cells, and cells in their way, are moved. Where the
# rows around them are too full for that, every cell may move.
remove_fillers
if {[catch {log_cmd detailed_placement -incremental} message]} {
    puts "eco: incremental placement failed ($message), legalising every cell"
    log_cmd detailed_placement
}

# Incremental placement leaves a new cell that already stands on a free site
# in the orientation that the resizer gave it. In run R14 nine hold buffers
# kept R0 in flipped rows, with their supply pins on the other rail, and the
# final stage's power check stopped with PSM-0069.
set flipped [dwu_row_orientation $block 1]
if {[dwu_row_orientation $block 0] > 0} {
    error "eco: cells left out of their rows' orientation"
}
puts "eco: $flipped cells flipped to their rows' orientation"
check_placement -verbose
global_connect

log_cmd global_route -end_incremental

set rerouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getTermCount] > 1 && [$net getWire] eq "NULL"} {
        incr rerouted
    }
}
puts "eco: $cells_added cells added, $rerouted nets with new global routes"

# ------------------------------------------------------------------------------
# Wires of every signal net
# ------------------------------------------------------------------------------

# Every signal net's wires are removed, and its global route kept as the
# detailed router's guide. Routed incrementally, the first pass took 30 min
# here (a pass from guides takes 13 to 15), three such passes left 515
# violations, and the third stopped with DRT-1231 on the pin of a flop that
# the repair had not touched (run R13). The
# detailed router then starts from the guides as in the route stage, in a
# process of its own with the route stage's allocator (eco_route.tcl).
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: wires of $destroyed signal nets removed, their guides kept"

write_db $repaired

puts "eco: summary"
puts [format "eco:   cells added          %8d" $cells_added]
puts [format "eco:   nets with new guides %8d" $rerouted]
puts [format "eco:   setup slack before   %8.1f ps" $setup_before]
puts [format "eco:   hold slack before    %8.1f ps" $hold_before]
puts [format "eco:   slew pins over       %8d" $slew_over]
puts [format "eco:   slew repair cells    %8d" $slew_buffers]
puts [format "eco:   hold on extraction   %8.1f ps" $hold_extracted]
puts [format "eco:   hold buffers added   %8d" $hold_buffers]
puts [format "eco:   endpoints kept       %8d" [llength $kept]]
puts "eco: 5_4_eco_repaired.odb written for detailed routing"
