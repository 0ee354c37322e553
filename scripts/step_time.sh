#!/usr/bin/env bash
# ============================================================================
# step_time.sh : run one check step and log its wall time
# ============================================================================
# Run as: scripts/step_time.sh LOG NAME COMMAND..
# Appends the step's name, start, wall seconds, one-minute load at start and
# exit status to LOG, and exits with the command's status.

log=$1
name=$2
shift 2

mkdir -p "$(dirname "$log")"
load=$(cut -d' ' -f1 /proc/loadavg)
start=$(date +%s)
"$@"
status=$?
end=$(date +%s)

printf '%-24s %s  %6d s  load %5s  exit %d\n' "$name" "$(date -u -d @"$start" +%H:%M:%S)" \
    $((end - start)) "$load" "$status" >> "$log"
exit $status
