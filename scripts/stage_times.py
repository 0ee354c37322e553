#!/usr/bin/env python3
# ============================================================================
# stage_times.py : wall time of each check step and layout stage
# ============================================================================
# Run as: scripts/stage_times.py BUILD
# Reads the step lines of BUILD/check_times.txt as they are. A layout stage
# is timed from the end of the stage that it reads to the last write of its
# own log, which holds while the job count leaves no stage waiting.

import os
import sys
import time

CHAIN = {
    "lmon_port": ["synth", "1_floorplan", "2_grid", "3_scan", "4_gplace", "5_stitch", "6_place",
                  "7_cts", "7_shift", "8_groute", "8_shift", "9_route", "final", "abstract_ss"],
    "lmon": ["synth", "1_floorplan", "2_grid", "3_scan", "4_gplace", "5_stitch", "6_place"],
}

# Stages off the chain, with the stage each one reads.
SIDE = [
    ("lmon_port", "checks_func", "5_stitch"),
    ("lmon_port", "checks_shift", "5_stitch"),
    ("lmon_port", "eq_job", "5_stitch"),
    ("lmon_port", "eq/run", "eq_job"),
    ("lmon_port", "abstract_ff", "final"),
    ("lmon_port", "abstract_tt", "final"),
]


def log_end(build, level, stage):
    path = os.path.join(build, level, stage + ".log")
    return os.path.getmtime(path) if os.path.exists(path) else None


def main():
    build = sys.argv[1] if len(sys.argv) > 1 else "build"
    times_file = os.path.join(build, "check_times.txt")
    start = None
    if os.path.exists(times_file):
        with open(times_file) as steps:
            for line in steps:
                words = line.split()
                if words and words[0] == "start":
                    start = float(words[1])
                    print(f"check started {time.strftime('%H:%M:%S', time.gmtime(start))}, load {words[3]}")
                else:
                    print(line.rstrip())

    rows = []
    previous = start
    for level, stages in CHAIN.items():
        for stage in stages:
            end = log_end(build, level, stage)
            if end is None:
                continue
            rows.append((level, stage, end, previous))
            previous = end
    for level, stage, before in SIDE:
        end = log_end(build, level, stage)
        if end is not None:
            rows.append((level, stage, end, log_end(build, level, before)))

    print(f"{'level':<10} {'stage':<14} {'end':>8}  {'seconds':>7}")
    for level, stage, end, before in sorted(rows, key=lambda row: row[2]):
        seconds = f"{end - before:7.0f}" if before else "      -"
        print(f"{level:<10} {stage:<14} {time.strftime('%H:%M:%S', time.gmtime(end))}  {seconds}")
    if start and rows:
        print(f"layout from the start of the check to the last stage: {max(row[2] for row in rows) - start:.0f} s")


if __name__ == "__main__":
    main()
