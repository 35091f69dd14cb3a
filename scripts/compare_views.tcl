# ==============================================================================
# compare_views.tcl
# Liberty model port timing against flat timing
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    error "compare_views: one corner a session, not '$corner'"
}
set design $::env(DESIGN_NAME)
set folder $::env(COMPARE_DIR)
# The flat step runs first and leaves its slacks and constraints to the model
# step of the same corner
set step   $::env(COMPARE_STEP)
set flat_file $folder/flat_$corner.tcl
set groups [dict create input $::env(COMPARE_INPUTS) output $::env(COMPARE_OUTPUTS)]
file mkdir $folder

# Worst slack of each group and check, empty where no path is constrained
proc group_slacks {groups} {
    set found {}
    dict for {direction members} $groups {
        dict for {group patterns} $members {
            set ports [get_ports -quiet -filter "direction == $direction" $patterns]
            foreach {check side} {setup max hold min} {
                set worst ""
                if {[llength $ports]} {
                    if {$direction eq "input"} {
                        set ends [find_timing_paths -from $ports -path_delay $side -group_path_count 1]
                    } else {
                        set ends [find_timing_paths -to $ports -path_delay $side -group_path_count 1]
                    }
                    foreach end $ends {
                        set slack [get_property $end slack]
                        if {$worst eq "" || $slack < $worst} {
                            set worst $slack
                        }
                    }
                }
                dict set found $direction $group $check $worst
            }
            dict set found $direction $group ports [llength $ports]
        }
    }
    return $found
}

# Early and late arrival of a clock's rising edge at a pin
proc rise_arrivals {pin clock} {
    worst_slack -max
    set times {}
    foreach side {min max} {
        set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[string match "* $clock ^ (clock *" [$path tag]]} {
                lappend times [sta::time_sta_ui [$path arrival]]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        error "compare_views: $clock reaches [get_full_name $pin] with no rising edge"
    }
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# ------------------------------------------------------------------------------
# Flat block
# ------------------------------------------------------------------------------

if {$step eq "flat"} {
    read_db $::env(ODB_FILE)
    read_spef $::env(SPEF_FILE)
    set ::clock_tree_built 1
    read_sdc $::env(COMPARE_SDC)
    set_propagated_clock [all_clocks]

    set ports {}
    foreach port [get_ports *] {
        set direction [get_property $port direction]
        if {$direction in {input output}} {
            lappend ports [list [get_name $port] $direction]
        }
    }
    set file [open $flat_file w]
    puts $file [list set flat_slacks [group_slacks $groups]]
    puts $file [list set top_ports $ports]
    close $file

    # The SDC counts the port delays from the clock pin of a register inside
    # the block, which the model does not have. The constraints as read are
    # written out with the reference arrival folded into each delay, late
    # into the maximum and early into the minimum, as the timer takes them.
    write_sdc -no_timestamp $folder/flat_$corner.sdc
    set file [open $folder/flat_$corner.sdc]
    set constraints [read $file]
    close $file
    regsub -all {\\\n\s*} $constraints " " constraints

    set arrivals {}
    set reference_clocks {}
    set output_late {}
    set lines {}
    foreach line [split $constraints "\n"] {
        if {[string match "current_design *" $line]} continue
        if {![regexp {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
                $line -> direction delay before pin after]} {
            lappend lines $line
            continue
        }
        if {![regexp {\[get_clocks \{([^\}]+)\}\]} $before -> clock]} {
            error "compare_views: no clock in '$line'"
        }
        if {![dict exists $arrivals $pin]} {
            dict set arrivals $pin [rise_arrivals [get_pins $pin] $clock]
            dict set reference_clocks $pin $clock
        }
        lassign [dict get $arrivals $pin] early late
        if {$direction eq "output" && [regexp {\[get_ports \{([^\}]+)\}\]} $after -> port]} {
            dict set output_late $port $late
        }
        set words " $before $after "
        set sign [expr {$direction eq "input" ? 1 : -1}]
        # A delay with neither -max nor -min holds for both, so it is split
        if {[string match "* -max *" $words]} {
            lappend lines [format "set_%s_delay %.4f %s %s" $direction \
                [expr {$delay + $sign * $late}] $before $after]
        } elseif {[string match "* -min *" $words]} {
            lappend lines [format "set_%s_delay %.4f %s %s" $direction \
                [expr {$delay + $sign * $early}] $before $after]
        } else {
            lappend lines [format "set_%s_delay %.4f -max %s %s" $direction \
                [expr {$delay + $sign * $late}] $before $after]
            lappend lines [format "set_%s_delay %.4f -min %s %s" $direction \
                [expr {$delay + $sign * $early}] $before $after]
        }
    }
    if {![dict size $arrivals]} {
        error "compare_views: no port delay of $::env(COMPARE_SDC) has a reference pin"
    }

    # A maximum delay that ignores clock latency from an input also ignores
    # the reference arrival of an output's delay, which the model's folded
    # delay holds. In run R15 the reset's path to axi_arvalid so read 415 ps
    # more slack on the model. Each such path to an output gets its own
    # maximum delay, shortened by the arrival that was folded in.
    foreach line $lines {
        if {![regexp {^set_max_delay -ignore_clock_latency -from (\[get_ports \{[^\}]+\}\]) ([-0-9.]+)$} \
                $line -> from limit]} {
            continue
        }
        dict for {port late} $output_late {
            lappend lines [format "set_max_delay -ignore_clock_latency -from %s -to \[get_ports {%s}\] %.4f" \
                $from $port [expr {$limit - $late}]]
        }
    }

    # Insertion delay at the port registers, from the clock pin with its SDC driver
    set file [open $folder/clock_reference_$corner.csv w]
    puts $file "corner,clock,reference_pin,early_ps,late_ps"
    dict for {pin times} $arrivals {
        set clock [dict get $reference_clocks $pin]
        puts $file [join [list $corner $clock $pin {*}[lmap time $times {format %.2f $time}]] ,]
        puts [format "reference %-10s %-50s early %8.2f late %8.2f" $clock $pin {*}$times]
    }
    close $file
    set file [open $folder/model_$corner.sdc w]
    puts $file [join $lines "\n"]
    close $file
    puts "compare_views: flat $corner written to $flat_file"
    exit
}

if {$step ne "model"} {
    error "compare_views: COMPARE_STEP is flat or model, not '$step'"
}
if {![file exists $flat_file]} {
    error "compare_views: no flat result $flat_file"
}
source $flat_file

# ------------------------------------------------------------------------------
# Model in a wrapper
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_lef $::env(MODEL_LEF)
read_liberty -corner $corner -max $::env(MODEL_LIB)
read_liberty -corner $corner -min $::env(MODEL_MIN_LIB)

set library [file rootname [file tail $::env(MODEL_LIB)]]
set model_cell [get_lib_cells -quiet $library/$design]
if {[llength $model_cell] != 1} {
    error "compare_views: $::env(MODEL_LIB) has no single cell $design"
}
set model_pins {}
foreach pin [get_lib_pins $library/$design/*] {
    lappend model_pins [get_name $pin]
}

# Buses of the flat block, so that the wrapper has every port it had
set directions {}
set bits {}
foreach item $top_ports {
    lassign $item name direction
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> name index]} {
        dict lappend bits $name $index
    }
    dict set directions $name $direction
}

# A port that the model lacks stays open in the wrapper, so its group shows
# no path there.
set declarations {}
set connections {}
dict for {name direction} $directions {
    set direction [expr {$direction eq "input" ? "input " : "output"}]
    set range ""
    if {[dict exists $bits $name]} {
        set indices [dict get $bits $name]
        set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    lappend declarations "    $direction wire $range$name"
    if {$name in $model_pins} {
        lappend connections "        .$name\($name\)"
    } else {
        puts "compare_views: the model has no port $name"
    }
}
set wrapper ${design}_views_top
set file [open $folder/$wrapper.v w]
puts $file "module $wrapper \("
puts $file [join $declarations ",\n"]
puts $file "\);\n\n    $design u_model \("
puts $file [join $connections ",\n"]
puts $file "    \);\n\nendmodule"
close $file

read_verilog $folder/$wrapper.v
link_design $wrapper
read_sdc $folder/model_$corner.sdc

set model_slacks [group_slacks $groups]

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

# The tolerance is in ps, the time unit of the kit's Liberty and the SDC
set tolerance 4.0
if {[info exists ::env(COMPARE_TOLERANCE)] && $::env(COMPARE_TOLERANCE) ne ""} {
    set tolerance $::env(COMPARE_TOLERANCE)
}

set table $folder/compare_views_$corner.csv
set file [open $table w]
puts $file "corner,direction,group,ports,check,flat_ps,model_ps,model_minus_flat_ps,result"
set failures 0
puts [format "%-6s %-9s %-10s %5s %-6s %10s %10s %10s  %s" \
    corner direction group ports check flat model difference result]
dict for {direction members} $groups {
    dict for {group patterns} $members {
        set ports [dict get $flat_slacks $direction $group ports]
        foreach check {setup hold} {
            set flat  [dict get $flat_slacks $direction $group $check]
            set model [dict get $model_slacks $direction $group $check]
            set difference ""
            if {$flat eq "" || $model eq ""} {
                set result "no paths"
            } else {
                set difference [format %.2f [expr {$model - $flat}]]
                set result [expr {abs($difference) > $tolerance ? "over" : "pass"}]
            }
            foreach name {flat model} {
                if {[set $name] ne ""} {
                    set $name [format %.2f [set $name]]
                }
            }
            if {$result ne "pass"} {
                incr failures
            }
            puts $file [join [list $corner $direction $group $ports $check $flat $model $difference $result] ,]
            puts [format "%-6s %-9s %-10s %5s %-6s %10s %10s %10s  %s" \
                $corner $direction $group $ports $check $flat $model $difference $result]
        }
    }
}
close $file

if {$failures} {
    error "compare_views: $failures of the $corner checks failed (tolerance $tolerance ps), see $table"
}
puts "compare_views: $corner within $tolerance ps, table in $table"
