# ==============================================================================
# route_steps.tcl
# Detailed routing pass by pass, with wide rip-up windows
# ==============================================================================

# The router works the die in windows of 7 by 7 global-route cells, in four
# interleaved sets, and keeps every window of a set in memory until the set
# ends. Each window is read with 2 um of its surroundings on every side, so
# with windows of 4 um most of the memory goes to the margins: the first two
# passes peaked at 43.8 GB (run R11). The passes that rip up every net are
# therefore run with 14-cell windows, which need about half the memory for
# the same area. On R11's global-route database the first quarter of the die
# took 16.0 GB with them, while with 5-cell windows its first 1,024 windows,
# a sixth of the die, took 32.4 GB (route trials of run R12). Every
# other pass keeps the router's own schedule, typed in below with its costs
# (shape 8, marker 32).
#
# Run this way, the router cannot widen the windows of a pass after a
# congested one, as its own loop does.

# size offset maze  drc marker fixed decay ripup guide
# ripup: 0 violations only, 1 every net, 2 near violations, 3 incremental
set ::dwu_route_schedule {
    {14   0  3    8   0    8 0.950 1 1}
    {14  -4  3    8   8    8 0.950 1 1}
    {14 -10  3    8   8    8 0.950 1 1}
    {7    0  8    8  32   16 0.950 0 0}
    {7   -1  8    8  32   16 0.950 0 0}
    {7   -2  8    8  32   16 0.950 0 0}
    {7   -3  8    8  32   16 0.950 0 0}
    {7   -4  8    8  32   16 0.950 0 0}
    {7   -5  8    8  32   16 0.950 0 0}
    {7   -6  8    8  32   16 0.950 0 0}
    {7    0  8   16  32   24 0.950 0 0}
    {7   -1  8   16  32   24 0.950 0 0}
    {7   -2  8   16  32   24 0.950 0 0}
    {7   -3  8   16  32   24 0.950 0 0}
    {7   -4  8   16  32   24 0.950 0 0}
    {7   -5  8   16  32   32 0.950 0 0}
    {7   -6  8   16  32   32 0.950 0 0}
    {14  -7  8    8  32   32 0.950 1 0}
    {7    0  8   32  32   32 0.950 0 0}
    {7   -1  8   32  32   32 0.950 0 0}
    {7   -2  8   32  32   80 0.950 0 0}
    {7   -3  8   32  32   80 0.950 0 0}
    {7   -4  8   32  32   80 0.950 0 0}
    {7   -5  8    8  32   80 0.950 2 0}
    {7   -6  8   32  32   80 0.950 0 0}
    {14  -2  8    8  32   80 0.950 1 0}
    {7    0  8   64  64   80 0.950 0 0}
    {7   -1  8   64  64   80 0.950 0 0}
    {7   -2  8   64  64   80 0.950 0 0}
    {7   -3  8   64  64   80 0.950 0 0}
    {7   -4  8    8  32  400 0.950 2 0}
    {7   -5  8   64  64  400 0.950 0 0}
    {7   -6  8   64  64  400 0.950 0 0}
    {3   -1  8    8  32  400 0.950 1 0}
    {7    0  8  128 128  400 0.950 0 0}
    {7   -1  8  128 128  400 0.950 0 0}
    {7   -2  8  128 128  400 0.950 0 0}
    {7   -3  8    8  32  400 0.950 2 0}
    {7   -4  8  128 128  400 0.950 0 0}
    {7   -5  8  128 128  400 0.950 0 0}
    {7   -6  8  128 128  800 0.990 0 0}
    {3   -2  8    8  32  800 0.990 1 0}
    {7    0 16  128 128  800 0.990 0 0}
    {7   -1 16  128 128  800 0.990 0 0}
    {7   -2 16    8  32  800 0.990 2 0}
    {7   -3 16  128 128  800 0.990 0 0}
    {7   -4 16  128 128  800 0.990 0 0}
    {7   -5 16  128 128  800 0.990 0 0}
    {7   -6 16  128 128  800 0.990 0 0}
    {3    0  8    8  32  800 0.990 1 0}
    {7    0 32  256 256  800 0.999 0 0}
    {7   -1 32    8  32  800 0.999 2 0}
    {7   -2 32  256 256  800 0.999 0 0}
    {7   -3 32  256 256  800 0.999 0 0}
    {7   -4 32  256 256  800 0.999 0 0}
    {7   -5 32  256 256  800 0.999 0 0}
    {7   -6 32  256 256  800 0.999 0 0}
    {3   -1  8    8  32  800 0.999 1 0}
    {7    0 64    8  32  800 0.999 2 0}
    {7   -1 64  512 512  800 0.999 0 0}
    {7   -2 64  512 512  800 0.999 0 0}
    {7   -3 64  512 512  800 0.999 0 0}
    {7   -4 64  512 512  800 0.999 0 0}
    {7   -5 64  512 512  800 0.999 0 0}
    {7   -6 64  512 512  800 0.999 0 0}
}

# On a routed database the first three passes rip up only the nets whose
# routing changed, as the router's own loop does there.
# DETAILED_ROUTE_END_ITERATION caps the number of passes.
proc dwu_detailed_route {route_args incremental} {
    detailed_route {*}$route_args -single_step_dr

    set schedule $::dwu_route_schedule
    if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
        set schedule [lrange $schedule 0 [expr {$::env(DETAILED_ROUTE_END_ITERATION) - 1}]]
    }
    set pass 0
    foreach step $schedule {
        lassign $step size offset maze drc marker fixed decay ripup guide
        if {$incremental && $pass <= 2 && $ripup == 1} {
            set ripup 3
        }
        puts "route_steps: pass $pass, windows of $size cells, offset $offset, rip-up mode $ripup"
        drt::detailed_route_step_drt $size $offset $maze $drc $marker $fixed $decay $ripup $guide
        incr pass
        if {[drt::detailed_route_num_drvs] == 0} {
            break
        }
    }
    drt::step_end
    puts "route_steps: $pass passes, [drt::detailed_route_num_drvs] violations"
}

# Options as in the flow's own detailed routing, with the violation report
# given
proc dwu_route_args {drc_report} {
    set route_args [list -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze.log]
    append_env_var route_args dbProcessNode -db_process_node 1
    append_env_var route_args OR_SEED -or_seed 1
    append_env_var route_args OR_K -or_k 1
    append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
    append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
    lappend route_args -verbose 1 -drc_report_iter_step 5
    return $route_args
}

# Antenna repair. As in the flow's script, each round of diodes is routed
# again.
proc dwu_route_antennas {route_args} {
    if {[env_var_equals SKIP_ANTENNA_REPAIR_POST_DRT 1] ||
        ![env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
        return
    }
    set rounds 1
    if {[repair_antennas]} {
        dwu_detailed_route $route_args 1
    }
    while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
        repair_antennas
        dwu_detailed_route $route_args 1
        incr rounds
    }
}
