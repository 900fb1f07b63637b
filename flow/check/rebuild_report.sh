#!/usr/bin/env bash
# usage: rebuild_report.sh LEVEL STAMP_DIR LOG_DIR
# Each stage's last wall time from the stamps, their sum, and the largest peak memory in the
# flow's logs of the level. A level without times or logs fails.
set -euo pipefail
level=$1
stamps=$2
logs=$3

times=$stamps/times.txt
if [ ! -s "$times" ]; then
  echo "$level: no stage times in $times"
  echo "REBUILD REPORT FAIL"
  exit 1
fi
if ! compgen -G "$logs/*.log" >/dev/null; then
  echo "$level: no logs in $logs"
  echo "REBUILD REPORT FAIL"
  exit 1
fi

# last run of each stage
awk -v level="$level" '
  $2 !~ /^[0-9]+$/ || $3 != "s" { print level ": unparsed line: " $0; bad = 1; next }
  { stage = substr($1, 1, length($1) - 1); if (!(stage in seconds)) order[++count] = stage; seconds[stage] = $2 }
  END {
    if (bad) exit 1
    for (i = 1; i <= count; i++) { total += seconds[order[i]]; printf "%s %-14s %6d s\n", level, order[i], seconds[order[i]] }
    printf "%s %-14s %6d s (%d h %02d min)\n", level, "total", total, total / 3600, (total % 3600) / 60
  }' "$times" || { echo "REBUILD REPORT FAIL"; exit 1; }

peak=$(grep -ho 'Peak memory: [0-9]*KB' "$logs"/*.log | awk '{ value = $3 + 0; if (value > peak) peak = value } END { print peak + 0 }')
if [ "$peak" -eq 0 ]; then
  echo "$level: no peak memory in $logs"
  echo "REBUILD REPORT FAIL"
  exit 1
fi
awk -v level="$level" -v peak="$peak" 'BEGIN { printf "%s %-14s %6.1f GB\n", level, "peak memory", peak / 1048576 }'
echo "REBUILD REPORT PASS"
