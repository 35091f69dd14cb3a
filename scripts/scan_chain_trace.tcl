# ==============================================================================
# scan_chain_trace.tcl
# Scan chain lengths and inversions from a database
# ==============================================================================

read_db $::env(ODB_FILE)

set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Next scan input or scan output behind a net, with the inverters on the way
proc next_stages {net} {
    set found {}
    set pending [list $net 0]
    while {[llength $pending]} {
        set pending [lassign $pending net inversions]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst $inversions]
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output [expr {$inversions + [string match INV* $master]}]
                }
            }
        }
    }
    return $found
}

# Clock port behind a net, through buffers, inverters and clock gates
proc clock_port {net} {
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return none
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return $master
        }
    }
    return none
}

# ------------------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------------------

# A chain that branches, ends elsewhere or mixes clocks is written with
# length -1, so the simulation cannot match it.

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

set output [open $::env(CHAIN_FILE) w]
puts $output "# chain clock flops inversions"
for {set index 0} {$index < 16} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set inversions 0
    set clocks {}
    while {$net ne "NULL"} {
        set stages [next_stages $net]
        if {[llength $stages] != 1} {
            puts "chain $index: [llength $stages] scan loads after stage $length"
            set length -1
            break
        }
        lassign [lindex $stages 0] kind item count
        incr inversions $count
        if {$kind eq "port"} {
            if {$item ne "scan_out\[$index\]"} {
                puts "chain $index: ends at $item"
                set length -1
            }
            break
        }
        set clock_net [[$item findITerm CLK] getNet]
        if {![info exists ports($clock_net)]} {
            set ports($clock_net) [clock_port $clock_net]
        }
        dict incr clocks $ports($clock_net)
        incr length
        incr inversions
        if {$length > $scan_flops} {
            puts "chain $index: loops"
            set length -1
            break
        }
        set net [[$item findITerm QN] getNet]
    }
    if {$net eq "NULL"} {
        puts "chain $index: open after stage $length"
        set length -1
    }
    if {[dict size $clocks] != 1} {
        puts "chain $index: clocks $clocks"
        set length -1
    }
    set clock [lindex [dict keys $clocks] 0]
    puts $output "$index [expr {$clock eq "" ? "none" : $clock}] $length $inversions"
}
puts $output "# scan flops $scan_flops"
close $output
