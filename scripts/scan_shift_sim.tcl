# ==============================================================================
# scan_shift_sim.tcl
# Scan shift simulation of every chain on a netlist
# ==============================================================================

# Netlist and database, by default those of the finish stage
set root    [file dirname [file dirname [file normalize [info script]]]]
set results [file join $root build flow results asap7 comber_dwu base]
set netlist  [file normalize [expr {$argc > 0 ? [lindex $argv 0] : "$results/6_final.v"}]]
set database [file normalize [expr {$argc > 1 ? [lindex $argv 1] : "[file rootname $netlist].odb"}]]
set work     [file join $root build scan_sim]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set openroad  [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]

proc stop {message} {
    puts "scan_shift_sim: FAIL, $message"
    exit 1
}

# Runs a command under a time limit, with its output in a log
proc run {limit log args} {
    if {[catch {exec timeout $limit {*}$args >& $log} message options]} {
        set code [lindex [dict get $options -errorcode] end]
        if {$code eq "124"} {
            stop "[lindex $args 0] ran past $limit s, see $log"
        }
        stop "[lindex $args 0] failed, see $log"
    }
}

foreach file [list $netlist $database \
        $root/tb/dwu_scan_shift_tb.v \
        $root/tests/models/fakeram_256x64.v \
        $root/tests/models/fakeram7_256x32.v] {
    if {![file isfile $file]} {
        stop "$file is missing"
    }
}
file mkdir $work

# ------------------------------------------------------------------------------
# Expected chains
# ------------------------------------------------------------------------------

# Lengths and inversions come from the database, not from the simulation

set ::env(ODB_FILE)   $database
set ::env(CHAIN_FILE) $work/chains.txt
file delete $work/chains.txt
run 600 $work/trace.log $openroad -no_init -exit -threads 1 $root/scripts/scan_chain_trace.tcl
if {![file isfile $work/chains.txt]} {
    stop "no chain list, see $work/trace.log"
}

set expected {}
set scan_flops 0
set channel [open $work/chains.txt]
foreach line [split [read $channel] \n] {
    if {[regexp {^(\d+) (\S+) (-?\d+) (\d+)$} $line -> index clock length inversions]} {
        dict set expected $index [list $clock $length [expr {$inversions % 2}]]
    }
    regexp {^# scan flops (\d+)} $line -> scan_flops
}
close $channel
if {[dict size $expected] != 16} {
    stop "[dict size $expected] chains in $work/chains.txt"
}

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# Yosys builds the models from the Liberty functions. It leaves out the clock
# gates, whose function is a state table, so they are written here.

set libraries {}
foreach library [lsort [glob -nocomplain $flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_*_TT_nldm_*.lib*]] {
    if {[regexp {_(AO|OA|SIMPLE|INVBUF|SEQ)_(L|SL|R)VT_} [file tail $library]]} {
        lappend libraries $library
    }
}
if {[llength $libraries] != 15} {
    stop "found [llength $libraries] of 15 Liberty files under $flow_home"
}

set script {}
foreach library $libraries {
    append script "read_liberty -ignore_miss_func $library\n"
}
append script "write_verilog -noattr $work/cells_liberty.v\n"
set channel [open $work/cells.ys w]
puts -nonewline $channel $script
close $channel
run 600 $work/yosys.log yosys -q -s $work/cells.ys

set gates {}
foreach library $libraries {
    if {[string match *_SEQ_* $library]} {
        set channel [open $library]
        foreach {-> name} [regexp -all -inline {cell\s*\(\s*"?(ICG\w+)} [read $channel]] {
            lappend gates $name
        }
        close $channel
    }
}
set channel [open $work/cells_gate.v w]
foreach name $gates {
    puts $channel "module $name (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enable;
    always @(CLK or ENA or SE)
        if (!CLK)
            enable = ENA | SE;
    assign GCLK = CLK & enable;
endmodule
"
}
close $channel

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

# DFG optimization and optimized C++ take most of the build at this size and
# gain little for a few thousand cycles, so both are off.

file delete $work/obj/Vdwu_scan_shift_tb
run 3600 $work/verilator.log verilator --binary --timing -j 4 -fno-dfg \
    -MAKEFLAGS OPT_FAST=-O0 -Wno-fatal -Wno-lint -Wno-style \
    --top-module dwu_scan_shift_tb -Mdir $work/obj \
    $root/tb/dwu_scan_shift_tb.v $netlist $work/cells_liberty.v $work/cells_gate.v \
    $root/tests/models/fakeram_256x64.v $root/tests/models/fakeram7_256x32.v

# ------------------------------------------------------------------------------
# Shift
# ------------------------------------------------------------------------------

set longest 0
dict for {index chain} $expected {
    set longest [expr {max($longest, [lindex $chain 1])}]
}
set window [expr {$longest + 64}]
run 1200 $work/shift.log $work/obj/Vdwu_scan_shift_tb +window=$window

set simulated {}
set channel [open $work/shift.log]
set log [read $channel]
close $channel
foreach {-> index length parity errors} \
        [regexp -all -inline -line {^chain (\d+) length (-?\d+) parity (\d) errors (\d+)$} $log] {
    dict set simulated $index [list $length $parity $errors]
}
if {![regexp -line {^shift done$} $log] || [dict size $simulated] != 16} {
    stop "the simulation did not finish, see $work/shift.log"
}

# ------------------------------------------------------------------------------
# Compare
# ------------------------------------------------------------------------------

set polarity {non-inverting inverting}
set failures 0
set total 0
dict for {index chain} $expected {
    lassign $chain clock length parity
    lassign [dict get $simulated $index] measured measured_parity errors
    set pass [expr {$length >= 0 && $measured == $length && $measured_parity == $parity && $errors == 0}]
    if {!$pass} {
        incr failures
    }
    incr total [expr {max($length, 0)}]
    set result [format "%5d %-13s" $measured [lindex $polarity $measured_parity]]
    if {$measured < 0} {
        set result [format "%-19s" "marker lost"]
    }
    puts [format "chain %2d  %-8s  expected %5d %-13s  simulated %s  %5d errors  %s" \
        $index $clock $length [lindex $polarity $parity] \
        $result $errors [expr {$pass ? "pass" : "FAIL"}]]
}

if {[lsearch -index 1 [dict values $expected] -1] >= 0} {
    puts "broken chains in the database, see $work/trace.log"
}
if {$total != $scan_flops} {
    puts "$total flops on chains, $scan_flops scan flops in the database"
    incr failures
}
if {$failures} {
    stop "$failures failures, netlist $netlist"
}
puts "scan_shift_sim: pass, 16 chains, $total flops, netlist $netlist"
