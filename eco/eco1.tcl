# ==============================================================================
# eco1.tcl
# ECO 1 netlist edit and placement on release 1.0
# ==============================================================================

package require json

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(DWU_ROOT)/flow/row_orient.tcl

set start  $::env(ECO1_START)
set output $::env(RESULTS_DIR)/5_4_eco1_edited.odb
file delete $output
load_design $start [file rootname $start].sdc
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set handle [open $::env(ECO1_PATCH)]
set patch  [json::json2dict [read $handle]]
close $handle

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

proc eco1_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco1: net $name is not in the database"
    }
    return $net
}

# The global router records every net that the edits touch, and routes those
# nets again at the end.
global_route -start_incremental

# Old drivers of the nets that take new functions
foreach item [dict get $patch drive] {
    set inst [$block findInst [dict get $item inst]]
    if {$inst eq "NULL"} {
        error "eco1: driver [dict get $item inst] is not in the database"
    }
    set iterm [$inst findITerm [dict get $item pin]]
    if {[[$iterm getNet] getName] ne [dict get $item net]} {
        error "eco1: [dict get $item inst]/[dict get $item pin] does not drive [dict get $item net]"
    }
    $iterm disconnect
}

foreach name [dict get $patch nets] {
    if {[$block findNet $name] ne "NULL"} {
        error "eco1: net $name exists already"
    }
    odb::dbNet_create $block $name
}

set added {}
foreach item [dict get $patch add] {
    set master [$db findMaster [dict get $item master]]
    if {$master eq "NULL"} {
        error "eco1: no cell [dict get $item master]"
    }
    set inst [odb::dbInst_create $block $master [dict get $item name]]
    dict for {pin name} [dict get $item pins] {
        [$inst findITerm $pin] connect [eco1_net $block $name]
    }
    lappend added $inst
}

# Gates whose outputs no longer drive anything but each other
set removing [dict create]
foreach name [dict get $patch remove] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco1: gate $name to remove is not in the database"
    }
    dict set removing $name $inst
}
dict for {name inst} $removing {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} {
            continue
        }
        foreach load [$net getITerms] {
            if {![dict exists $removing [[$load getInst] getName]]} {
                error "eco1: gate $name still drives [[$load getInst] getName] on [$net getName]"
            }
        }
        if {[llength [$net getBTerms]] > 0} {
            error "eco1: gate $name still drives a port on [$net getName]"
        }
    }
}
set removed 0
dict for {name inst} $removing {
    odb::dbInst_destroy $inst
    incr removed
}
# Nets left without a pin
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        puts "eco1: net [$net getName] left without pins, removed"
        odb::dbNet_destroy $net
    }
}
puts "eco1: [llength $added] cells added, $removed cells removed,\
      [llength [dict get $patch drive]] nets driven anew"

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Each new cell goes to the centre of the placed pins on its nets. Cells whose
# nets reach only other new cells follow in later rounds.
proc eco1_target {inst} {
    set count 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || ![$cell isPlaced]} {
                continue
            }
            lassign [$other getAvgXY] found x y
            if {$found} {
                incr count
                incr sum_x $x
                incr sum_y $y
            }
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set waiting $added
for {set round 0} {$round < 10 && [llength $waiting] > 0} {incr round} {
    set next {}
    foreach inst $waiting {
        set target [eco1_target $inst]
        if {$target eq ""} {
            lappend next $inst
            continue
        }
        $inst setLocation {*}$target
        $inst setPlacementStatus PLACED
    }
    set waiting $next
}
if {[llength $waiting] > 0} {
    error "eco1: [llength $waiting] new cells have no placed neighbour"
}

# Fill and decap cells within a window around each new cell make room for it.
# Every other cell is locked, so the legaliser moves only the new cells.
set margin_x [expr {3 * $dbu}]
set margin_y [[[lindex [$block getRows] 0] getSite] getHeight]
set fill_removed 0
set fill_taken {}
foreach inst $added {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set x_low  [expr {$x - $margin_x}]
    set x_high [expr {$x + $width + $margin_x}]
    set y_low  [expr {$y - $margin_y}]
    set y_high [expr {$y + 2 * $margin_y}]
    foreach other [$block getInsts] {
        if {[[$other getMaster] getType] ne "CORE_SPACER" && ![string match DECAP* [[$other getMaster] getName]]} {
            continue
        }
        set box [$other getBBox]
        if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
            lappend fill_taken [list [$other getName] [[$other getMaster] getName] [$other getOrient] \
                                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            odb::dbInst_destroy $other
            incr fill_removed
        }
    }
}
puts "eco1: $fill_removed fill and decap cells removed around the new cells"

set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0} {
        continue
    }
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
log_cmd detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Fill and decap cells that no new cell overlaps go back under their own
# names, so that only those under the new cells change.
set restored 0
foreach item $fill_taken {
    lassign $item name master orient x_low y_low x_high y_high
    set free 1
    foreach inst $added {
        set box [$inst getBBox]
        if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
            set free 0
            break
        }
    }
    if {$free} {
        set cell [odb::dbInst_create $block [$db findMaster $master] $name]
        $cell setOrient $orient
        $cell setLocation $x_low $y_low
        $cell setPlacementStatus PLACED
        incr restored
    }
}
puts "eco1: $restored of them restored, [expr {$fill_removed - $restored}] left out under the new cells"

set flipped [dwu_row_orientation $block 1]
if {[dwu_row_orientation $block 0] > 0} {
    error "eco1: cells left out of their rows' orientation"
}
puts "eco1: $flipped cells flipped to their rows' orientation"

check_placement -verbose
global_connect

foreach inst $added {
    lassign [$inst getLocation] x y
    puts [format "eco1: %-10s %-22s at (%8.3f, %8.3f) um" [$inst getName] [[$inst getMaster] getName] \
              [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ------------------------------------------------------------------------------
# Global routing of the touched nets
# ------------------------------------------------------------------------------

log_cmd global_route -end_incremental

# The release's wires were routed before its fill and decap cells were
# placed, and the router reads their M1 shapes as obstructions: on R16's
# database it found 647 violations across the die in its first pass with
# them in place. They are therefore taken out for routing and written to a
# list, from which eco1_route.tcl puts each back under its own name.
set fill_list [open $::env(RESULTS_DIR)/5_4_eco1_fill.txt w]
set fill_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER" && ![string match DECAP* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    puts $fill_list [list [$inst getName] [$master getName] [$inst getOrient] [$box xMin] [$box yMin]]
    odb::dbInst_destroy $inst
    incr fill_count
}
close $fill_list
puts "eco1: $fill_count fill and decap cells set aside for routing"

set unrouted {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getTermCount] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
puts "eco1: [llength $unrouted] nets to route: [lsort $unrouted]"

write_db $output
