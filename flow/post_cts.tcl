# ==============================================================================
# post_cts.tcl
# Clock port buffers, SRAM clock pins, port budgets, repair
# ==============================================================================

# ORFS sources hooks inside a procedure, so shared names are global
set ::dwu_block [ord::get_db_block]
set ::dwu_clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set block $::dwu_block
set dbu   [$block getDbUnitsPerMicron]

# Snapshot of the tree before the edits below
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

# New clock buffer at a point, driving a new net. Used for the port buffers
# and the SRAM buffers below.
proc dwu_clock_buffer {name input x y} {
    set buffer [odb::dbInst_create $::dwu_block $::dwu_clock_buffer $name]
    set output [odb::dbNet_create $::dwu_block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $output
}

proc dwu_center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Clock port buffers
# ------------------------------------------------------------------------------

# The port's outside driver is a BUFx2, and the tree's root buffer stands
# near the centre of its sinks. A buffer at the pin drives that wire instead.
foreach clock_port {core_clk fab_clk} {
    set bterm [$block findBTerm $clock_port]
    set port_net [$bterm getNet]
    lassign [dwu_center [[lindex [$bterm getBPins] 0] getBBox]] pin_x pin_y
    set loads {}
    foreach iterm [$port_net getITerms] {
        lappend loads $iterm
    }
    set buffer_y [expr {[[$block getCoreArea] yMax] - int(0.54 * $dbu)}]
    set root_net [dwu_clock_buffer clkbuf_port_$clock_port $port_net $pin_x $buffer_y]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $root_net
    }
    puts "post_cts: $clock_port buffered at its pin, [llength $loads] loads moved"
}

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# Leaf nets of one clock: reached from its root through the tree's buffers
# only, so that a gated or inverted branch is never chosen, and driving flops.
proc dwu_leaf_nets {root_net} {
    set leaves {}
    set queue [list $root_net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set drives_flops 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                set out [[[$iterm getInst] findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend queue $out
                }
            } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
                set drives_flops 1
            }
        }
        if {$drives_flops} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Each SRAM gets a leaf buffer of its own beside its clock pin, fed by the
# net that feeds the nearest leaf buffer, so that it is clocked with the
# flops around it and its clock wire stays short.
set index 0
foreach entry $::dwu_macro_clock_pins {
    lassign $entry inst_name net_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm clk]
    set root [$block findNet $net_name]
    if {$net_name eq "core_clk"} {
        set root [$block findNet clkbuf_port_core_clk_net]
    }
    lassign [dwu_center [$iterm getBBox]] pin_x pin_y

    set best ""
    set best_distance 0
    foreach net [dwu_leaf_nets $root] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [dwu_center [[$driver getInst] getBBox]] driver_x driver_y
        set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf net of $net_name for $inst_name"
    }
    set parent [[[$best getInst] findITerm A] getNet]

    # The buffer goes just outside the macro on its pin side
    lassign [dwu_center [$inst getBBox]] macro_x macro_y
    set side [expr {$pin_x > $macro_x ? 1 : -1}]
    set buffer_x [expr {$pin_x + $side * int(2.0 * $dbu)}]
    set clock_net [dwu_clock_buffer clkbuf_sram_$index $parent $buffer_x $pin_y]
    $iterm connect $clock_net
    puts [format "post_cts: %s clk on clkbuf_sram_%d, fed by %s" $inst_name $index [$parent getName]]
    incr index
}

global_connect
detailed_placement

# ------------------------------------------------------------------------------
# Constraints against the built tree
# ------------------------------------------------------------------------------

# The SDC is read again once the tree exists, so that at_mean_arrival gives
# each port delay the mean register arrival as its reference pin.
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(DWU_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
