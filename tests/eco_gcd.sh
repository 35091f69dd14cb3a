#!/bin/bash
# ==============================================================================
# eco_gcd.sh
# Closure-edit stage on the stock gcd
# ==============================================================================

# The stock asap7 gcd is routed with its own settings, then the eco stage's
# two scripts run on it as make runs them (flow/eco.tcl, then
# flow/eco_route.tcl with jemalloc): with nothing to repair, with hold margins
# that force buffers, and with detailed routing cut to one iteration, which
# must fail.
set -u
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
NUM_CORES=${NUM_CORES:-4}
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/eco_test
results=$work/results/asap7/gcd/base
jemalloc=/usr/lib/x86_64-linux-gnu/libjemalloc.so.2
if [ ! -f "$jemalloc" ]; then
    echo "eco_gcd: FAIL $jemalloc is missing (Debian package libjemalloc2)"
    exit 1
fi
orfs=(make --no-print-directory -C "$FLOW_HOME" FLOW_HOME="$FLOW_HOME" WORK_HOME="$work" NUM_CORES="$NUM_CORES")
mkdir -p "$work"
status=0

# ------------------------------------------------------------------------------
# Routed database and its parasitics
# ------------------------------------------------------------------------------

if ! "${orfs[@]}" DESIGN_CONFIG="$FLOW_HOME/designs/asap7/gcd/config.mk" route \
        > "$work/route.log" 2>&1; then
    echo "eco_gcd: FAIL gcd did not route ($work/route.log)"
    exit 1
fi
if ! "${orfs[@]}" DESIGN_CONFIG="$root/tests/cases/eco_gcd.mk" run \
        RUN_SCRIPT="$root/flow/extract.tcl" RUN_LOG_NAME_STEM=5_4_extract \
        ODB_FILE="$results/5_3_fillcell.odb" SPEF_FILE="$results/5_3_fillcell.spef" \
        > "$work/extract.log" 2>&1; then
    echo "eco_gcd: FAIL extraction ($work/extract.log)"
    exit 1
fi

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

# case name, expected exit (0 or 1), settings
run_case() {
    local name=$1 expected=$2
    shift 2
    local log=$work/eco_$name.log
    rm -f "$results/5_route.odb" "$results/5_4_eco_repaired.odb"
    "${orfs[@]}" DESIGN_CONFIG="$root/tests/cases/eco_gcd.mk" run \
        RUN_SCRIPT="$root/flow/eco.tcl" RUN_LOG_NAME_STEM="5_4_eco_$name" \
        SPEF_FILE="$results/5_3_fillcell.spef" "$@" > "$log" 2>&1 &&
    LD_PRELOAD=$jemalloc "${orfs[@]}" DESIGN_CONFIG="$root/tests/cases/eco_gcd.mk" run \
        RUN_SCRIPT="$root/flow/eco_route.tcl" RUN_LOG_NAME_STEM="5_5_eco_route_$name" \
        "$@" >> "$log" 2>&1
    local code=$?
    if [ $expected -eq 0 ] && [ $code -ne 0 ]; then
        echo "eco_gcd: FAIL $name exited with $code ($work/eco_$name.log)"
        status=1
        return 1
    fi
    if [ $expected -ne 0 ] && [ $code -eq 0 ]; then
        echo "eco_gcd: FAIL $name passed where it must fail ($work/eco_$name.log)"
        status=1
        return 1
    fi
    return 0
}

if run_case pass 0; then
    if grep -q "database passed through unchanged" "$work/eco_pass.log" &&
       grep -q "nothing to route" "$work/eco_pass.log" &&
       cmp -s "$results/5_3_fillcell.odb" "$results/5_route.odb"; then
        echo "eco_gcd: pass   nothing to repair, 5_route.odb equals the routed database"
    else
        echo "eco_gcd: FAIL pass did not copy the routed database through"
        status=1
    fi
fi

# case name, log line that must appear
check_repair() {
    local name=$1 line=$2
    local log=$work/eco_$name.log
    local added violations
    added=$(awk '/eco:   cells added/ {print $4}' "$log")
    violations=$(awk '/eco:   routing violations/ {print $4}' "$log")
    if [ "${added:-0}" -gt 0 ] && [ "$violations" = 0 ] && [ -f "$results/5_route.odb" ] &&
       grep -q "$line" "$log"; then
        echo "eco_gcd: pass   $name added $added cells and routed with 0 violations"
    else
        echo "eco_gcd: FAIL $name added ${added:-no} cells, ${violations:-unknown} violations ($log)"
        status=1
    fi
}

# Thirteen hold buffers fit beside their loads. Forty-two do not, and every
# cell is legalised.
if run_case repair 0 ECO_SETUP_MARGIN=450 ECO_HOLD_MARGIN=70; then
    check_repair repair "Total Placement Failures: *0"
fi
if run_case dense 0 ECO_SETUP_MARGIN=450 ECO_HOLD_MARGIN=80; then
    check_repair dense "legalising every cell"
fi

if run_case cut 1 ECO_SETUP_MARGIN=450 ECO_HOLD_MARGIN=80 DETAILED_ROUTE_END_ITERATION=1; then
    if grep -q "eco: FAIL .* routing violations" "$work/eco_cut.log" &&
       [ ! -f "$results/5_route.odb" ]; then
        echo "eco_gcd: pass   routing cut to one iteration fails: $(grep 'eco: FAIL' "$work/eco_cut.log")"
    else
        echo "eco_gcd: FAIL cut failed for another reason ($work/eco_cut.log)"
        status=1
    fi
fi

exit $status
