# ==============================================================================
# post_cts.tcl
# Clock port buffers, SRAM clock pins, port budgets, repair
# ==============================================================================

# ORFS sources hooks inside a procedure, so shared names are global
set ::dwu_block [ord::get_db_block]
set ::dwu_clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set block $::dwu_block
set dbu   [$block getDbUnitsPerMicron]

source $::env(DWU_FLOW)/clock_walk.tcl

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
    foreach {net sinks} [dwu_clock_walk $root_net] {
        foreach iterm $sinks {
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] && ![string match ICG* [$master getName]]} {
                lappend leaves $net
                break
            }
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
# Leaf slew
# ------------------------------------------------------------------------------

# Leaf buffers behind the tile buffer's entry gates drive up to 15 flops
# spread over 40 um around the macros. Routed, their clock-pin slew reached
# 84 ps at SS and 77 ps at TT (run R09), where 60 ps at TT is allowed. Each
# leaf net whose estimated sink slew at SS exceeds 40 ps is split in two
# along its longer side, with a copy of its buffer driving the far half.
set leaf_slew_ps 40.0

proc dwu_sink_slews {} {
    set slews [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set slews [get_full_name $pin] [get_property $pin slew_max]
    }
    return $slews
}

set splits 0
for {set pass 1} {$pass <= 2} {incr pass} {
    estimate_parasitics -placement
    set slews [dwu_sink_slews]
    set split_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set sinks {}
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {[dict exists $slews $name]} {
                set worst [expr {max($worst, [dict get $slews $name])}]
            }
            lappend sinks $iterm
        }
        if {$worst > $leaf_slew_ps && [llength $sinks] >= 4} {
            lappend split_nets [list $net $driver $sinks $worst]
        }
    }

    foreach entry $split_nets {
        lassign $entry net driver sinks worst
        set buffer [$driver getInst]

        # Sinks ordered along the longer side of their box
        set places {}
        foreach iterm $sinks {
            lappend places [list $iterm {*}[dwu_center [[$iterm getInst] getBBox]]]
        }
        set xs [lmap place $places {lindex $place 1}]
        set ys [lmap place $places {lindex $place 2}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set places [lsort -integer -index $axis $places]
        set half [expr {[llength $places] / 2}]

        set copy [odb::dbInst_create $block [$buffer getMaster] clksplit_$splits]
        set copy_net [odb::dbNet_create $block clksplit_${splits}_net]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect [[$buffer findITerm A] getNet]
        [$copy findITerm Y] connect $copy_net
        foreach place [lrange $places $half end] {
            [lindex $place 0] disconnect
            [lindex $place 0] connect $copy_net
        }

        # Each buffer moves to the middle of its own half
        foreach {item first last} [list $buffer 0 [expr {$half - 1}] $copy $half end] {
            set part [lrange $places $first $last]
            set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap place $part {lindex $place 1}]]] / [llength $part])}]
            set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap place $part {lindex $place 2}]]] / [llength $part])}]
            $item setLocation $x $y
            $item setPlacementStatus PLACED
        }
        puts [format "post_cts: %s split, %d sinks, %.1f ps" [$net getName] [llength $sinks] $worst]
        incr splits
    }
    if {![llength $split_nets]} {
        break
    }
}
puts "post_cts: $splits clock leaf nets split"
global_connect

# ------------------------------------------------------------------------------
# Gated branch balance
# ------------------------------------------------------------------------------

# The tree builder balances the branches behind clock gates only coarsely.
# After routing in run R09 their mean arrivals at SS lay 70 ps apart, and the
# earliest gate's registers came 87 ps before the latest core_clk sink (the
# specification allows 80). A buffer ahead of an early gate's clock pin
# delays its whole branch, as long as the branch's last register stays
# inside the window.
set skew_window_ps 68.0
set delay_cell     BUFx2_ASAP7_75t_L

# Mid arrival (between early and late) of every core_clk register and SRAM
# clock pin at the slow corner, in ps
proc dwu_sink_arrivals {} {
    sta::worst_slack_cmd max
    set arrivals [dict create]
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set arrival [dwu_clock_arrival $pin core_clk]
        if {[dict exists $arrival slow max] && [dict exists $arrival slow min]} {
            set late  [expr {[dict get $arrival slow max] * 1e12}]
            set early [expr {[dict get $arrival slow min] * 1e12}]
            dict set arrivals [get_full_name $pin] [expr {($late + $early) / 2}]
        }
    }
    if {![dict size $arrivals]} {
        error "no core_clk arrival found at any register"
    }
    return $arrivals
}

# Register and SRAM clock pins behind a net, through buffers only
proc dwu_branch_sinks {net} {
    set pins {}
    foreach {branch_net sinks} [dwu_clock_walk $net] {
        foreach iterm $sinks {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
                lappend pins [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return $pins
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}

# Arrivals of the registers behind a gate
proc dwu_branch_times {gate arrivals} {
    set times {}
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
        return $times
    }
    foreach sink [dwu_branch_sinks $gated_net] {
        if {[dict exists $arrivals $sink]} {
            lappend times [dict get $arrivals $sink]
        }
    }
    return $times
}

# Late delay of a clock buffer at the slow corner, in ps
proc dwu_stage_delay {buffer} {
    set input  [dwu_clock_arrival [get_pins "[$buffer getName]/A"] core_clk]
    set output [dwu_clock_arrival [get_pins "[$buffer getName]/Y"] core_clk]
    if {![dict exists $input slow max] || ![dict exists $output slow max]} {
        return 0.0
    }
    return [expr {([dict get $output slow max] - [dict get $input slow max]) * 1e12}]
}

# A gate whose last register ends past the window that the earliest core_clk
# sink opens cannot be helped by delaying the others. Its clock pin moves to
# the input of the buffer that drives it, one stage up the tree, as long as
# its first register then stays after that earliest sink. In run R22 three
# tile buffer entries ended 40 ps after the rest at SS, and the spread reached
# 117 ps after routing. The window opens at the earliest sink after the
# first 16, so that a few early registers, which get delay buffers below, do
# not set it.
set straggler_count 16
estimate_parasitics -placement
set advances 0
for {set pass 1} {$pass <= 3} {incr pass} {
    set arrivals [dwu_sink_arrivals]
    set earliest [lindex [lsort -real [dict values $arrivals]] $straggler_count]
    set late_limit [expr {$earliest + $skew_window_ps}]
    set moved 0
    foreach gate $gates {
        set times [dwu_branch_times $gate $arrivals]
        if {![llength $times]} {
            continue
        }
        set first [tcl::mathfunc::min {*}$times]
        set last  [tcl::mathfunc::max {*}$times]
        if {$last <= $late_limit} {
            continue
        }
        set clock_iterm [$gate findITerm CLK]
        set driver [[$clock_iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set buffer [$driver getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} {
            continue
        }
        set upper_net [[$buffer findITerm A] getNet]
        if {$upper_net eq "NULL" || [$upper_net getSigType] ne "CLOCK"} {
            continue
        }
        set gain [dwu_stage_delay $buffer]
        if {$first - $gain < $earliest} {
            continue
        }
        $clock_iterm disconnect
        $clock_iterm connect $upper_net
        puts [format "post_cts: %s moved ahead of %s, branch %.1f to %.1f ps, window %.1f to %.1f ps" \
            [$gate getName] [$buffer getName] $first $last $earliest $late_limit]
        incr advances
        incr moved
    }
    estimate_parasitics -placement
    if {!$moved} {
        break
    }
}
puts "post_cts: $advances clock gates moved up the tree"

estimate_parasitics -placement
set delays 0
for {set pass 1} {$pass <= 3} {incr pass} {
    set arrivals [dwu_sink_arrivals]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set early_limit [expr {$latest - $skew_window_ps}]
    set inserted 0
    foreach gate $gates {
        set times [dwu_branch_times $gate $arrivals]
        if {![llength $times]} {
            continue
        }
        set first [tcl::mathfunc::min {*}$times]
        set last  [tcl::mathfunc::max {*}$times]
        if {$first >= $early_limit || $last + 20.0 > $latest} {
            continue
        }
        lassign [dwu_center [$gate getBBox]] gate_x gate_y
        set name clkdly_$delays
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins "[$gate getName]/CLK"] \
            -location [list [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}]] \
            -buffer_name $name -net_name ${name}_net
        set delayed_net [[$gate findITerm CLK] getNet]
        $delayed_net setSigType CLOCK
        puts [format "post_cts: %s ahead of %s, branch %.1f to %.1f ps, latest %.1f ps" \
            [[[$delayed_net getFirstOutput] getInst] getName] [$gate getName] $first $last $latest]
        incr delays
        incr inserted
    }
    estimate_parasitics -placement
    if {!$inserted} {
        break
    }
}
puts "post_cts: $delays delay buffers ahead of clock gates"

# A register that still arrives before the window, on a net that a buffer
# drives, gets a delay buffer ahead of its clock pin. In run R22 one register
# hung on a trunk buffer beside four leaf buffers came 30 ps before every
# other core_clk sink.
set early_registers {}
set arrivals [dwu_sink_arrivals]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set early_limit [expr {$latest - $skew_window_ps}]
foreach pin [all_registers -clock core_clk -clock_pins] {
    set name [get_full_name $pin]
    if {![dict exists $arrivals $name] || [dict get $arrivals $name] >= $early_limit} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isSequential]} {
        continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        lappend early_registers [list $pin $iterm [dict get $arrivals $name]]
    }
}
if {[llength $early_registers] > $straggler_count} {
    puts "post_cts: [llength $early_registers] registers before the window, more than $straggler_count, none delayed"
    set early_registers {}
}
set early_delays 0
foreach entry $early_registers {
    lassign $entry pin iterm time
    lassign [dwu_center [[$iterm getInst] getBBox]] reg_x reg_y
    set name clkdly_reg_$early_delays
    insert_buffer -buffer_cell $delay_cell -load_pins $pin \
        -location [list [expr {$reg_x / double($dbu)}] [expr {$reg_y / double($dbu)}]] \
        -buffer_name $name -net_name ${name}_net
    [$iterm getNet] setSigType CLOCK
    puts [format "post_cts: %s ahead of %s at %.1f ps, window from %.1f ps" $name [get_full_name $pin] $time $early_limit]
    incr early_delays
}
estimate_parasitics -placement
puts "post_cts: $early_delays delay buffers ahead of early registers"

global_connect
detailed_placement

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
