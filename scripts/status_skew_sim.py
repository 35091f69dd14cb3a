#!/usr/bin/env python3
# ==============================================================================
# status_skew_sim.py
# Status crossings at the skew that the constraints allow
# ==============================================================================
"""Usage: python3 scripts/status_skew_sim.py [--sdc FILE] [--skew FILE]

Runs tb/dwu_status_skew_tb.sv with each status level, or the two others,
late by its path bound from the constraints, both clocks' skew limits and a
sampling window. Exits 0 only when every step of every case passes."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
OUT = os.path.join(ROOT, "build", "status_skew")

# Level, its register in dwu_cfg_cdc, its synchronizer's first flop and the
# bench's plusarg
LEVELS = [
    ("start_ack", "u_cdc.u_start_ack_sync.u_meta/D", "ack_ps"),
    ("frame_running", "u_cdc.u_frame_busy_sync.u_meta/D", "frame_ps"),
    ("exposure_running", "u_cdc.u_exposure_busy_sync.u_meta/D", "exposure_ps"),
]

# The synchronizer's first flop (DFFHQNx1, LVT) has a setup and hold window of
# at most 88 ps over its Liberty table at SS, and the 5% derate on clock
# arrivals of about 390 ps (core_clk) and 200 ps (fab_clk) at SS moves the two
# ends by up to 30 ps each. The bench's flops have no window, so the delay
# carries it.
WINDOW_PS = 150

PHASES = 250
STEP_PS = 10

SOURCES = ["tb/dwu_status_skew_tb.sv", "rtl/dwu_cfg_cdc.v", "rtl/dwu_cfg_event.v",
           "rtl/dwu_sync_cell.v"]


def fail(message):
    print(f"status_skew: FAIL, {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

def sdc_commands(path):
    """Commands of a Tcl file, continuation lines joined, comments left out."""
    commands = []
    current = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not current and (not stripped or stripped.startswith("#")):
                continue
            if stripped.endswith("\\"):
                current += stripped[:-1] + " "
                continue
            commands.append(current + stripped)
            current = ""
    if current:
        fail(f"{path} ends inside a continued line")
    return commands


def number(text, variables, where):
    text = text.strip()
    if text.startswith("$"):
        name = text[1:]
        if name not in variables:
            fail(f"{where}: ${name} is not set ahead of it")
        text = variables[name]
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: {text!r} is not a number")


def crossing_bounds(path):
    """Maximum delay (ps) from core_clk that binds at each level's synchronizer."""
    variables = {}
    clock_bound = None
    pin_bounds = {}
    for command in sdc_commands(path):
        words = command.split()
        if words[0] == "set" and len(words) == 3:
            variables[words[1]] = words[2]
            continue
        if words[0] != "set_max_delay":
            continue
        if not re.search(r"-from\s+\[get_clocks\s+\{?core_clk\}?\]", command):
            continue
        if "-ignore_clock_latency" not in command:
            fail(f"{path}: a maximum delay from core_clk counts clock latency: {command}")
        value = number(words[1], variables, path)
        target = re.search(r"-to\s+\[(get_clocks|get_pins)\s+(\{[^}]*\}|\S+)\]", command)
        if not target:
            fail(f"{path}: unparsed set_max_delay: {command}")
        names = target.group(2).strip("{}").split()
        if target.group(1) == "get_clocks":
            if names == ["fab_clk"]:
                clock_bound = value
            continue
        for name in names:
            pin_bounds[name] = value
    bounds = {}
    for level, pin, _ in LEVELS:
        if pin in pin_bounds:
            bounds[level] = (pin_bounds[pin], "its own set_max_delay")
        elif clock_bound is not None:
            bounds[level] = (clock_bound, "the core_clk to fab_clk set_max_delay")
        else:
            fail(f"{path}: no maximum delay binds {pin}")
    return bounds


def skew_limits(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^set skew_limits \{([^}]*)\}", text, re.M)
    if not match:
        fail(f"{path}: no skew_limits line")
    words = match.group(1).split()
    limits = dict(zip(words[0::2], (float(w) for w in words[1::2])))
    for clock in ("core_clk", "fab_clk"):
        if clock not in limits:
            fail(f"{path}: no skew limit for {clock}")
    return limits


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

def run_case(name, delays):
    args = ["vvp", "-n", os.path.join(OUT, "tb.vvp"), f"+phases={PHASES}", f"+step_ps={STEP_PS}"]
    args += [f"+{plusarg}={delays[level]}" for level, _, plusarg in LEVELS]
    try:
        result = subprocess.run(args, cwd=OUT, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        fail(f"case {name} did not end in 600 s")
    with open(os.path.join(OUT, f"{name}.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    summary = re.search(r"^status_skew: (\d+) steps, (\d+) failed$", result.stdout, re.M)
    if result.returncode != 0 or not summary:
        fail(f"case {name} ended without its summary line (exit {result.returncode}, {OUT}/{name}.log)")
    steps, failed = int(summary.group(1)), int(summary.group(2))
    if steps != PHASES:
        fail(f"case {name} ran {steps} of {PHASES} steps")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--sdc", default=os.path.join(ROOT, "flow", "constraints", "func.sdc"))
    parser.add_argument("--skew", default=os.path.join(ROOT, "scripts", "clock_skew.tcl"))
    options = parser.parse_args()

    bounds = crossing_bounds(options.sdc)
    limits = skew_limits(options.skew)
    skews = limits["core_clk"] + limits["fab_clk"]
    budget = {level: int(round(bounds[level][0] + skews + WINDOW_PS)) for level, _, _ in LEVELS}
    print(f"status_skew: constraints {options.sdc}, skew limits {options.skew}")
    for level, pin, _ in LEVELS:
        print(f"status_skew: {level} to {pin}: {bounds[level][0]:.0f} ps from {bounds[level][1]}, "
              f"+ {skews:.0f} ps skew + {WINDOW_PS} ps window = {budget[level]} ps")

    os.makedirs(OUT, exist_ok=True)
    compile_args = ["iverilog", "-g2012", "-o", os.path.join(OUT, "tb.vvp")]
    compile_args += [os.path.join(ROOT, source) for source in SOURCES]
    result = subprocess.run(compile_args, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"iverilog: {result.stdout}{result.stderr}")

    # One level late against the other two, then the other two late against it
    cases = []
    for level, _, _ in LEVELS:
        delays = {other: 0 for other, _, _ in LEVELS}
        delays[level] = budget[level]
        cases.append((f"{level}_late", delays))
        delays = {other: budget[other] for other, _, _ in LEVELS}
        delays[level] = 0
        cases.append((f"{level}_early", delays))

    total = 0
    print(f"{'case':24} {'start_ack':>10} {'frame':>10} {'exposure':>10}   phases failed")
    for name, delays in cases:
        failed = run_case(name, delays)
        total += failed
        print(f"{name:24} {delays['start_ack']:>7} ps {delays['frame_running']:>7} ps "
              f"{delays['exposure_running']:>7} ps   {failed} of {PHASES}")
    if total:
        fail(f"{total} phases broke an order of the status crossings (logs in {OUT})")
    print(f"status_skew: pass, {len(cases)} cases of {PHASES} phases")


if __name__ == "__main__":
    main()
