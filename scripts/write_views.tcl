# ==============================================================================
# write_views.tcl
# Timing models of one corner and the abstract LEF
# ==============================================================================

# One corner is loaded a session. With several loaded, the fast model takes
# the slow corner's clock-to-output and would hide hold misses at the top.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(SPEF_FILE)

set corner $::env(CORNERS)
set design $::env(DESIGN_NAME)
file mkdir $::env(OBJECTS_DIR)
set slews $::env(OBJECTS_DIR)/views_slews_$corner.tcl

# ------------------------------------------------------------------------------
# Port slews
# ------------------------------------------------------------------------------

# The model's arcs are scalar in the input slew, so they are written at the
# slew that the SDC's driver gives each input. From an ideal edge a clock
# root buffer at SS switched 15 ps early, and every clock arc was short by as
# much. A first session under the whole SDC records the slews.
if {$::env(VIEWS_STEP) eq "slews"} {
    set ::clock_tree_built 1
    read_sdc $::env(DWU_SDC)
    set_propagated_clock [all_clocks]
    set file [open $slews w]
    foreach port [all_inputs] {
        foreach side {max min} {
            foreach edge {rise fall} {
                set slew [get_property $port slew_${side}_$edge]
                puts $file [format "set_input_transition -%s -%s %.3f \[get_ports {%s}\]" \
                    $edge $side $slew [get_name $port]]
            }
        }
    }
    close $file
    puts "write_views: input slews of $corner written to $slews"
    exit
}

if {$::env(VIEWS_STEP) ni {models arcs}} {
    error "write_views: VIEWS_STEP is slews, models or arcs, not '$::env(VIEWS_STEP)'"
}
if {![file exists $slews]} {
    error "write_views: no input slews $slews"
}
set written $::env(OBJECTS_DIR)/views_written_$corner.lib

# ------------------------------------------------------------------------------
# Model and abstract
# ------------------------------------------------------------------------------

# The model leaves the port drivers and loads to the user, so the SDC is read
# without its driving cells and loads. A driving cell on the clock port would
# be counted into every arc, and set_drive does not replace one in OpenSTA. A
# load on an input port is written into the pin's capacitance, and a later
# set_load 0 does not clear it.
set file [open $::env(DWU_SDC)]
set constraints [read $file]
close $file
regsub -all {\\\n} $constraints " " constraints
if {![regexp -line {^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]} $constraints -> output_load]} {
    error "write_views: no set_load on all outputs in $::env(DWU_SDC)"
}
regsub -all -line {^\s*set_driving_cell\s.*$} $constraints "" constraints
regsub -all -line {^\s*set_load\s.*$} $constraints "" constraints
foreach command {set_driving_cell set_load} {
    if {[string match *$command* $constraints]} {
        error "write_views: a $command command was left in the view constraints"
    }
}

# The arcs step times the block at zero port delay and without uncertainty,
# as a chip applies its own. The SDC's port delays count from a register's
# clock pin, and unset_input_delay leaves such a delay in place, so they are
# not read at all.
if {$::env(VIEWS_STEP) eq "arcs"} {
    regsub -all -line {^\s*set_(input|output)_delay\s.*$} $constraints "" constraints
    regsub -all -line {^\s*set_clock_uncertainty\s.*$} $constraints "" constraints
    foreach command {set_input_delay set_output_delay set_clock_uncertainty} {
        if {[string match *$command* $constraints]} {
            error "write_views: a $command command was left in the arc constraints"
        }
    }
}
set view_sdc $::env(OBJECTS_DIR)/views_$::env(VIEWS_STEP)_$corner.sdc
set file [open $view_sdc w]
puts -nonewline $file $constraints
close $file

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
source $slews
set_clock_latency -source 0 [all_clocks]

if {$::env(VIEWS_STEP) eq "models"} {
    write_timing_model -scene $corner $written
    if {$corner eq "slow"} {
        file mkdir $::env(VIEWS_DIR)
        write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$design.lef
    }
    puts "write_views: model of $corner written to $written"
    exit
}
if {![file exists $written]} {
    error "write_views: no model $written"
}

# The clock-to-output tables are matched to flat timing at the SDC's load
set_load $output_load [all_outputs]

# ------------------------------------------------------------------------------
# Port arcs from flat timing
# ------------------------------------------------------------------------------

# write_timing_model leaves the SDC's derates out of the setup and hold
# constraints, and writes one clock-to-output arc from the latest path, which
# a chip's hold check would then use too. In run R11 the models so read up
# to 39 ps more input slack and 135 ps more output hold than flat timing.
# Each constraint is therefore replaced by its flat value with derates, since
# a chip derates no constraint. The clock-to-output tables, which a chip
# derates, are shifted to the flat late arrival without derates in the model
# for setup, and to the early arrival in a second model for hold, both at
# the SDC's output load. The flat values are taken at zero port delay and
# zero uncertainty, as a chip applies its own.
proc read_file {name} {
    set file [open $name]
    set text [read $file]
    close $file
    return $text
}

# {pin {{related_pin timing_type} ...}} of a Liberty cell
proc lib_arcs {file} {
    set arcs {}
    set pin ""
    set related ""
    foreach line [split [read_file $file] "\n"] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set related ""
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        } elseif {[regexp {^\s*timing_type\s*:\s*(\S+);} $line -> type] &&
                  $type in {setup_rising hold_rising rising_edge}} {
            dict lappend arcs $pin [list $related $type]
        }
    }
    return $arcs
}

# Worst setup and hold slack of the selected paths, empty where there is
# none. Inner leaves out paths that end at a port.
proc worst_slacks {inner args} {
    set worst [dict create max "" min ""]
    foreach end [find_timing_paths {*}$args -path_delay min_max \
                     -group_path_count 20 -endpoint_path_count 1] {
        if {$inner && [[$end pin] is_top_level_port]} {
            continue
        }
        set side [$end min_max]
        set slack [get_property $end slack]
        if {[dict get $worst $side] eq "" || $slack < [dict get $worst $side]} {
            dict set worst $side $slack
        }
    }
    return [list [dict get $worst max] [dict get $worst min]]
}

set arcs [lib_arcs $written]

# Clocks of each port's arcs
set port_clocks {}
dict for {name list} $arcs {
    dict set port_clocks $name [lsort -unique [lmap arc $list {lindex $arc 0}]]
}

# Zero delay at a port, for one clock
proc port_delay {port clock} {
    if {[get_property $port direction] eq "output"} {
        unset_output_delay $port
        set_output_delay 0 -clock $clock $port
    } else {
        unset_input_delay $port
        set_input_delay 0 -clock $clock $port
    }
}

dict for {name clocks} $port_clocks {
    port_delay [get_ports $name] [lindex $clocks 0]
}

# {pin clock type edge} value in ps: constraints with derates, then the
# clock-to-output without. A port with arcs of two clocks (scan_en) is timed
# from one clock at a time, because a path from the other clock's delay
# crosses between the asynchronous clocks. The inputs are left without delays
# for the outputs, so that only register paths reach them and not the
# reset's path to the valid outputs.
set flat {}
foreach pass {constraints outputs} {
    if {$pass eq "outputs"} {
        unset_timing_derate
        unset_input_delay [all_inputs]
    }
    set count 0
    dict for {name clocks} $port_clocks {
        set port [get_ports $name]
        set output [expr {[get_property $port direction] eq "output"}]
        if {$output != ($pass eq "outputs")} {
            continue
        }
        foreach clock $clocks {
            if {[llength $clocks] > 1} {
                port_delay $port $clock
            }
            set period [get_property [get_clocks $clock] period]
            foreach edge {rise fall} {
                if {$output} {
                    lassign [worst_slacks 0 -from [get_clocks $clock] -${edge}_to $port] late early
                    if {$late ne "" && $early ne ""} {
                        dict set flat [list $name $clock rising_edge $edge] \
                            [list [expr {$period - $late}] $early]
                    }
                } else {
                    lassign [worst_slacks 1 -${edge}_from $port -to [get_clocks $clock]] setup hold
                    if {$setup ne ""} {
                        dict set flat [list $name $clock setup_rising $edge] [expr {$period - $setup}]
                    }
                    if {$hold ne ""} {
                        dict set flat [list $name $clock hold_rising $edge] [expr {-$hold}]
                    }
                }
            }
        }
        if {[incr count] % 50 == 0} {
            puts "write_views: $pass of $count ports timed flat"
        }
    }
}

# Rewrites the model with the flat values. Side is late or early.
# Linear interpolation in a table of one index
proc table_value {index values at} {
    set last [expr {[llength $index] - 2}]
    for {set point 0} {$point < $last && [lindex $index [expr {$point + 1}]] < $at} {incr point} {}
    lassign [lrange $index $point [expr {$point + 1}]] x0 x1
    lassign [lrange $values $point [expr {$point + 1}]] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
}

proc flat_model {written flat side library output load} {
    set index {}
    set lines {}
    set pin ""
    set related ""
    set type ""
    set table ""
    set shifts {}
    set changes {}
    foreach line [split [read_file $written] "\n"] {
        if {[regexp {^library \(} $line]} {
            set line "library ($library) \{"
        } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set related ""
            set type ""
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        } elseif {[regexp {^\s*timing_type\s*:\s*(\S+);} $line -> type]} {
        } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> index]} {
            set index [split [string map {" " ""} $index] ,]
        } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge] ||
                  [regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
            set table [list $pin $related $type $edge]
        } elseif {[regexp {^(\s*)values\("([^"]+)"\)(.*)$} $line -> indent values rest] &&
                  $table ne "" && [lindex $table 2] in {setup_rising hold_rising rising_edge}} {
            if {![dict exists $flat $table]} {
                error "write_views: no flat path for the model's table $table"
            }
            set value [dict get $flat $table]
            set numbers [split [string map {" " ""} $values] ,]
            if {[lindex $table 2] eq "rising_edge"} {
                lassign $value late early
                set target [expr {$side eq "late" ? $late : $early}]
                set shift [expr {$target - [table_value $index $numbers $load]}]
                lappend shifts $shift
                set numbers [lmap number $numbers {format %.5f [expr {$number + $shift}]}]
            } else {
                lappend changes [expr {$value - [lindex $numbers 0]}]
                set numbers [list [format %.5f $value]]
            }
            set line "${indent}values(\"[join $numbers ,]\")$rest"
            set table ""
        }
        lappend lines $line
    }
    set file [open $output w]
    puts -nonewline $file [join $lines "\n"]
    close $file
    foreach {label list} [list constraints $changes clock-to-output $shifts] {
        if {[llength $list]} {
            puts [format "write_views: %s %s moved by %.1f to %.1f ps" $library $label \
                [tcl::mathfunc::min {*}$list] [tcl::mathfunc::max {*}$list]]
        }
    }
}

file mkdir $::env(VIEWS_DIR)
flat_model $written $flat late  ${design}_$corner     $::env(VIEWS_DIR)/${design}_$corner.lib $output_load
flat_model $written $flat early ${design}_${corner}_min $::env(VIEWS_DIR)/${design}_${corner}_min.lib $output_load
