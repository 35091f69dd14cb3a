# ==============================================================================
# row_orient.tcl
# Standard cells in their rows' orientation
# ==============================================================================

# Counts the standard cells whose orientation is not their row's, or its
# mirror in x, and with fix set gives each its row's orientation in place.
# A cell of a flipped row drawn unflipped puts its VDD pin on the VSS rail.
proc dwu_row_orientation {block fix} {
    set row_orient [dict create]
    foreach row [$block getRows] {
        dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
    }
    set flip [dict create R0 MX MX R0 MY R180 R180 MY]
    set same [dict create R0 {R0 MY} MX {MX R180}]

    set mismatched 0
    foreach inst [$block getInsts] {
        if {![string match CORE* [[$inst getMaster] getType]]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {![dict exists $row_orient $y]} {
            puts "row orientation: [$inst getName] is on no row"
            incr mismatched
            continue
        }
        set orient [$inst getOrient]
        if {$orient in [dict get $same [dict get $row_orient $y]]} {
            continue
        }
        incr mismatched
        puts "row orientation: [$inst getName] [[$inst getMaster] getName] $orient\
              in a [dict get $row_orient $y] row at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
        if {$fix} {
            $inst setOrient [dict get $flip $orient]
            $inst setLocation $x $y
        }
    }
    return $mismatched
}
