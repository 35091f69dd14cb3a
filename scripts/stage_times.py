#!/usr/bin/env python3
# ============================================================================
# stage_times.py
# Wall time and peak memory of each flow stage
# ============================================================================

import os
import re
import sys

STAGES = ["synth", "floorplan", "place", "cts", "grt", "route", "eco", "final", "gds"]


def read_records(path):
    records = []
    record = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("Command being timed:"):
                record = {"command": line.split(":", 1)[1].strip()}
                records.append(record)
            elif line.startswith("Elapsed (wall clock) time"):
                record["wall"] = parse_clock(line.rsplit(" ", 1)[1])
            elif line.startswith("Maximum resident set size (kbytes):"):
                record["rss_kb"] = int(line.rsplit(" ", 1)[1])
            elif line.startswith("Exit status:"):
                record["status"] = int(line.rsplit(" ", 1)[1])
    return records


def parse_clock(text):
    seconds = 0.0
    for part in text.split(":"):
        seconds = seconds * 60 + float(part)
    return seconds


def format_duration(seconds):
    seconds = int(round(seconds))
    hours, rest = divmod(seconds, 3600)
    minutes, seconds = divmod(rest, 60)
    if hours:
        return f"{hours} h {minutes} min {seconds} s"
    return f"{minutes} min {seconds} s"


def main():
    stamps = sys.argv[1] if len(sys.argv) > 1 else "build/flow/stamps"
    total = 0.0
    peak = 0
    failed = False
    print(f"{'stage':10} {'commands':>8} {'wall':>18} {'peak GB':>8}")
    for stage in STAGES:
        path = os.path.join(stamps, stage + ".time")
        if not os.path.exists(path):
            print(f"{stage:10} {'':>8} {'missing':>18}")
            failed = True
            continue
        records = read_records(path)
        complete = all(key in record for record in records for key in ("wall", "rss_kb", "status"))
        if not records or not complete:
            print(f"{stage:10} {len(records):>8} {'incomplete':>18}")
            failed = True
            continue
        wall = sum(record["wall"] for record in records)
        rss = max(record["rss_kb"] for record in records) / 1e6
        if any(record["status"] for record in records):
            failed = True
        total += wall
        peak = max(peak, rss)
        print(f"{stage:10} {len(records):>8} {format_duration(wall):>18} {rss:>8.1f}")
    print(f"{'total':10} {'':>8} {format_duration(total):>18} {peak:>8.1f}")
    if failed:
        print("stage_times: a stage is missing or exited with an error")
        sys.exit(1)


if __name__ == "__main__":
    main()
