# ==============================================================================
# eco1_paths.tcl
# Paths through the nets that ECO 1 touches
# ==============================================================================

package require json

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
source $::env(LAYER_PARASITICS_FILE)

set ::clock_tree_built 1
read_sdc $::env(DWU_SDC)
set_propagated_clock [all_clocks]
if {![file exists $::env(SPEF_FILE)]} {
    puts "eco1_paths: FAIL $::env(SPEF_FILE) is missing"
    exit 1
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(SPEF_FILE)
}
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set handle [open $::env(ECO1_PATCH)]
set patch  [json::json2dict [read $handle]]
close $handle

# The nets driven anew, the new nets, and the inputs that the new cells read
set block [ord::get_db_block]
set names {}
foreach item [dict get $patch drive] {
    lappend names [dict get $item net]
}
foreach item [dict get $patch add] {
    dict for {pin name} [dict get $item pins] {
        if {[lsearch -exact $names $name] < 0} {
            lappend names $name
        }
    }
}

set report [open $::env(ECO1_PATHS_REPORT) w]
puts $report [format "%-34s %-6s %10s %10s" net corner setup_ps hold_ps]
set worst_setup ""
set worst_hold ""
set missing 0
foreach name $names {
    if {[$block findNet $name] eq "NULL"} {
        puts $report [format "%-34s %-6s %10s %10s" $name - absent absent]
        incr missing
        continue
    }
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        puts "eco1_paths: FAIL net $name is in the database but not found by the timer"
        exit 1
    }
    foreach corner $::env(CORNERS) {
        # A search frees the path ends of the one before it
        set ends [find_timing_paths -through $net -path_delay max -corner $corner]
        set setup_slack [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "none"}]
        set ends [find_timing_paths -through $net -path_delay min -corner $corner]
        set hold_slack  [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "none"}]
        puts $report [format "%-34s %-6s %10s %10s" $name $corner $setup_slack $hold_slack]
        if {$setup_slack ne "none" && ($worst_setup eq "" || $setup_slack < $worst_setup)} {
            set worst_setup $setup_slack
        }
        if {$hold_slack ne "none" && ($worst_hold eq "" || $hold_slack < $worst_hold)} {
            set worst_hold $hold_slack
        }
    }
}

close $report

# The worst path of each kind in full, through any of the nets
set nets {}
foreach name $names {
    if {[$block findNet $name] ne "NULL"} {
        lappend nets [get_nets $name]
    }
}
foreach corner $::env(CORNERS) {
    foreach kind {max min} {
        report_checks -through $nets -path_delay $kind -corner $corner -fields {slew cap} \
            >> $::env(ECO1_PATHS_REPORT)
    }
}
puts "eco1_paths: [llength $names] nets, $missing absent, worst setup $worst_setup ps, worst hold $worst_hold ps"
puts "eco1_paths: report in $::env(ECO1_PATHS_REPORT)"
