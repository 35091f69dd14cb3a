# ==============================================================================
# scan_stitch.tcl
# Stitches the scan chains by placed location
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock port behind a net, through buffers, inverters and clock gates
proc scan_clock_source {net} {
    set start [$net getName]
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "clock net $start has no source"
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            error "clock net $start is driven by $master"
        }
    }
}

# Serpentine order of {x y inst} items, cut into chains of equal length.
# Each chain takes a slab of the items by x and runs through an even number
# of vertical stripes, south then north, so it starts and ends at the north
# edge where the scan ports are. A stripe width of sqrt(3 / density) balances
# the steps along and across the stripe.
proc scan_serpentine {items chains} {
    set items [lsort -real -index 0 $items]
    set count [llength $items]
    set result {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set slab [lrange $items [expr {$chain * $count / $chains}] \
                               [expr {($chain + 1) * $count / $chains - 1}]]
        set size [llength $slab]
        set ys [lsort -real [lmap item $slab {lindex $item 1}]]
        set width  [expr {[lindex $slab end 0] - [lindex $slab 0 0]}]
        set height [expr {[lindex $ys end] - [lindex $ys 0]}]
        set stripes 2
        if {$width > 0 && $height > 0} {
            set pitch [expr {sqrt(3.0 * $width * $height / $size)}]
            set stripes [expr {max(2, 2 * round($width / (2 * $pitch)))}]
        }

        set order {}
        for {set stripe 0} {$stripe < $stripes} {incr stripe} {
            set part [lrange $slab [expr {$stripe * $size / $stripes}] \
                                   [expr {($stripe + 1) * $size / $stripes - 1}]]
            set direction [expr {$stripe % 2 ? "-increasing" : "-decreasing"}]
            foreach item [lsort -real $direction -index 1 $part] {
                lappend order [lindex $item 2]
            }
        }
        lappend result $order
    }
    return $result
}

# ------------------------------------------------------------------------------
# Scan flops by clock domain
# ------------------------------------------------------------------------------

# Synchronizer flops were never swapped, so every SDFH flop is stitched.
# Chains 0 to 14 take core_clk flops and chain 15 the fab_clk flops.

set domains {core_clk {0 15} fab_clk {15 1}}
set sources {}
set members {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set clock_name [$clock_net getName]
    if {![dict exists $sources $clock_name]} {
        dict set sources $clock_name [scan_clock_source $clock_net]
    }
    set clock [dict get $sources $clock_name]
    if {![dict exists $domains $clock]} {
        error "[$inst getName] is clocked by $clock"
    }
    set box [$inst getBBox]
    dict lappend members $clock [list \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        $inst]
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

# SDFH has only QN, so every stage inverts, and a chain of odd length
# delivers its bits inverted at scan_out.

set chains {}
dict for {clock range} $domains {
    lassign $range first count
    if {![dict exists $members $clock]} {
        error "no scan flops on $clock"
    }
    set index $first
    foreach order [scan_serpentine [dict get $members $clock] $count] {
        dict set chains $index [list $clock $order]
        incr index
    }
}

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
dict for {index chain} $chains {
    lassign $chain clock order

    # The stock port buffers were inserted before the chains existed, so
    # each scan_in gets its own buffer just inside its pin
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set buffer_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set buffer_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    set previous [odb::dbNet_create $block "scan_in_${index}_buffered"]
    [$buffer findITerm A] connect [$bterm getNet]
    [$buffer findITerm Y] connect $previous
    set position 0
    foreach inst $order {
        set scan_in [$inst findITerm SI]
        $scan_in disconnect
        $scan_in connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${index}_$position"]
            [$inst findITerm QN] connect $previous
        }
        incr position
    }

    # The RTL ties scan_out low. Buffers in front of the tie are kept and fed
    # from the last flop; a bare tie is replaced by a buffer.
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set net $port_net
    set buffer ""
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "scan_out\[$index\] has no driver"
        }
        set master [[$driver getMaster] getName]
        if {[string match BUF* $master]} {
            set buffer $driver
            set net [[$driver findITerm A] getNet]
        } elseif {[string match TIE* $master]} {
            break
        } else {
            error "scan_out\[$index\] is driven by $master, not by a tie"
        }
    }

    if {$buffer eq ""} {
        set location [$driver getLocation]
        odb::dbInst_destroy $driver
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $port_net
        [$buffer findITerm A] connect $previous
    } else {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $previous
        if {[llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
        }
    }

    puts [format "Scan chain %2d: %-8s %5d flops" $index $clock [llength $order]]
}

# ------------------------------------------------------------------------------
# Chain list
# ------------------------------------------------------------------------------

# One line a flop, from scan_in to scan_out, for the flush test

if {[info exists ::env(REPORTS_DIR)]} {
    set report [open [file join $::env(REPORTS_DIR) scan_chains.txt] w]
    puts $report "# chain clock position flop"
    dict for {index chain} $chains {
        lassign $chain clock order
        set position 0
        foreach inst $order {
            puts $report "$index $clock $position [$inst getName]"
            incr position
        }
    }
    close $report
}
