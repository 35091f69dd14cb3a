#!/usr/bin/env tclsh
# ==============================================================================
# reset_x_sim.tcl
# Icarus run for unknown control outputs after reset
# ==============================================================================

# ------------------------------------------------------------------------------
# Options
# ------------------------------------------------------------------------------

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

set rtl_dir rtl
set netlist ""
set orders  {together core_first fab_first}
set limit   600

foreach {option value} $argv {
    switch -- $option {
        -rtl     { set rtl_dir [file normalize $value] }
        -netlist { set netlist [file normalize $value] }
        -orders  { set orders $value }
        -timeout { set limit $value }
        default {
            puts stderr "usage: tclsh scripts/reset_x_sim.tcl ?-rtl DIR? ?-netlist FILE? ?-orders LIST? ?-timeout SECONDS?"
            exit 2
        }
    }
}

set start [clock seconds]

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

set sources  {tb/dwu_reset_x_tb.sv tb/dwu_tb_axi_memory.sv tests/models/fakeram_256x64.v tests/models/fakeram7_256x32.v}
set plusargs {}

if {$netlist eq ""} {
    set out build/reset_x/[file tail $rtl_dir]
    file mkdir $out
    lappend sources {*}[lsort [glob $rtl_dir/*.v]] tests/models/asap7_cells.v
} else {
    if {![file exists $netlist] || ![info exists ::env(FLOW_HOME)]} {
        puts "reset_x_sim: FAIL, no netlist $netlist or no FLOW_HOME"
        exit 1
    }
    set out build/reset_x/[file rootname [file tail $netlist]]
    file mkdir $out
    set cells $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell

    # The kit models only the RVT cells, and the LVT and SLVT cells of the same
    # name have the same function, so the copy of the netlist is renamed to RVT.
    set file [open $netlist]
    set text [read $file]
    close $file
    set stitched [regexp {SDF[HL]x[0-9]_ASAP7} $text]
    regsub -all {_ASAP7_75t_S?L } $text {_ASAP7_75t_R } text
    set file [open $out/netlist.v w]
    puts -nonewline $file $text
    close $file
    unset text
    lappend sources $out/netlist.v

    # Flops get a 20 ps clock-to-output in the copy of the sequential models.
    # At zero delay a flop behind a clock gate is clocked a delta cycle late
    # and can take the new value of an ungated flop.
    set file [open $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v]
    set text [read $file]
    close $file
    regsub -all -line {^(\s*)buf \((QN?), } $text {\1buf #0.02 (\2, } text
    set file [open $out/seq_cells.v w]
    puts -nonewline $file $text
    close $file
    lappend sources $out/seq_cells.v
    foreach group {AO INVBUF OA SIMPLE} {
        lappend sources [glob $cells/asap7sc7p5t_${group}_RVT_TT_*.v]
    }
    lappend sources $cells/empty.v

    # A stitched netlist drives scan_out from the chain tails
    if {$stitched} {
        lappend plusargs +scan_chains
    }
}

# ------------------------------------------------------------------------------
# Compile
# ------------------------------------------------------------------------------

# Icarus has no concurrent assertions. The RTL's are checked in the bench.
if {[catch {exec iverilog -g2012 -gsupported-assertions -s dwu_reset_x_tb -o $out/sim.vvp {*}$sources >& $out/compile.log}]} {
    puts [exec tail -n 20 $out/compile.log]
    puts "reset_x_sim: FAIL, compile error (see $out/compile.log)"
    exit 1
}

# ------------------------------------------------------------------------------
# Runs, one process for each reset order
# ------------------------------------------------------------------------------

# Every control output must be known in every cycle. The AR address and burst
# fields, px_data and ahb_hrdata are data, and are checked only while
# axi_arvalid or px_valid is high or an AHB read completes.

foreach order $orders {
    set run($order) [open "|timeout $limit vvp -n $out/sim.vvp +order=$order $plusargs >& $out/$order.log" w]
}

set failures 0
set rows {}
foreach order $orders {
    if {[catch {close $run($order)} message]} {
        puts "$order: $message"
    }
    set file [open $out/$order.log]
    set text [read $file]
    close $file
    foreach line [split $text \n] {
        if {[regexp {^RESULT ([^:]+): (.*)} $line -> row status]} {
            if {$row ni $rows} {
                lappend rows $row
            }
            set cell($row,$order) $status
        }
    }
    if {[regexp -line {^RESET-X (PASS|FAIL)} $text -> verdict]} {
        set cell(verdict,$order) $verdict
    } else {
        set cell(verdict,$order) "no end in $limit s"
    }
    if {$cell(verdict,$order) ne "PASS"} {
        incr failures
    }
}

# One line for each output, one column for each reset order
set width 24
foreach key [array names cell] {
    set width [expr {max($width, [string length $cell($key)] + 2)}]
}
set line [format "%-24s" output]
foreach order $orders {
    append line [format "%-${width}s" $order]
}
puts [string trimright $line]
foreach row [concat $rows verdict] {
    set line [format "%-24s" $row]
    foreach order $orders {
        if {[info exists cell($row,$order)]} {
            append line [format "%-${width}s" $cell($row,$order)]
        } else {
            append line [format "%-${width}s" -]
        }
    }
    puts [string trimright $line]
}

set seconds [expr {[clock seconds] - $start}]
if {$failures == 0} {
    puts "reset_x_sim: PASS, [llength $orders] reset orders in $seconds s, logs in $out"
} else {
    puts "reset_x_sim: FAIL, $failures of [llength $orders] reset orders, logs in $out"
    exit 1
}
