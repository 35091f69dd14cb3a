# ==============================================================================
# clock_skew.tcl
# Clock arrival spread over the registers of each clock
# ==============================================================================

# Skew here is the spread of the clock's rising arrival over every register
# and SRAM clock pin of a clock, at each corner, so it bounds the skew of
# every path within it. The specification allows 80 ps within core_clk. The
# bound on the status crossings in the functional constraints counts 80 ps
# within each clock, fab_clk too.
set skew_limits {core_clk 80.0 fab_clk 80.0}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(DWU_FLOW)/clock_walk.tcl
read_db $::env(ODB_FILE)
source $::env(LAYER_PARASITICS_FILE)

set ::clock_tree_built 1
read_sdc $::env(DWU_SDC)
set_propagated_clock [all_clocks]

# A routed database is timed with its extracted parasitics, an earlier one
# with placement estimates
if {[info exists ::env(SPEF_FILE)]} {
    if {![file exists $::env(SPEF_FILE)]} {
        puts "clock_skew: FAIL $::env(SPEF_FILE) is missing"
        exit 1
    }
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(SPEF_FILE)
    }
    puts "clock_skew: parasitics from $::env(SPEF_FILE)"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "clock_skew: parasitics estimated from placement"
}

# ------------------------------------------------------------------------------
# Arrivals and report, one clock at a time
# ------------------------------------------------------------------------------

# Each sink's arrival is taken midway between its early and late arrival, so
# that the 5% derates do not count as skew.
sta::worst_slack_cmd max
set failures 0
foreach {clock_name limit_ps} $skew_limits {
    # Arrivals
    set sinks 0
    foreach name {latest earliest latest_pin earliest_pin} {
        array unset $name
        array set $name {}
    }
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        incr sinks
        set arrival [dwu_clock_arrival $pin $clock_name]
        foreach corner $::env(CORNERS) {
            if {![dict exists $arrival $corner max] || ![dict exists $arrival $corner min]} {
                continue
            }
            set time [expr {([dict get $arrival $corner max] + [dict get $arrival $corner min]) / 2}]
            if {![info exists latest($corner)] || $time > $latest($corner)} {
                set latest($corner) $time
                set latest_pin($corner) [get_full_name $pin]
            }
            if {![info exists earliest($corner)] || $time < $earliest($corner)} {
                set earliest($corner) $time
                set earliest_pin($corner) [get_full_name $pin]
            }
        }
    }

    if {$sinks == 0 || [array size latest] == 0} {
        puts "clock_skew: FAIL no arrival of $clock_name found at any register"
        incr failures
        continue
    }

    # Report
    puts "clock_skew: $sinks sinks of $clock_name"
    foreach corner [lsort [array names latest]] {
        set spread_ps [expr {($latest($corner) - $earliest($corner)) * 1e12}]
        puts [format "%-6s earliest %7.1f ps  %s" $corner [expr {$earliest($corner) * 1e12}] $earliest_pin($corner)]
        puts [format "%-6s latest   %7.1f ps  %s" $corner [expr {$latest($corner) * 1e12}] $latest_pin($corner)]
        puts [format "%-6s spread   %7.1f ps  (limit %.0f ps)" $corner $spread_ps $limit_ps]
        if {$spread_ps > $limit_ps} {
            puts "clock_skew: FAIL $clock_name spread over $limit_ps ps at $corner"
            incr failures
        }
    }
}
report_clock_skew -digits 1

if {$failures} {
    puts "clock_skew: FAIL, $failures spreads over their limit or clocks without arrivals"
    exit 1
}
puts "clock_skew: pass"
