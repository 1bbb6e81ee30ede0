#!/bin/bash
# Sign-off of every level and the project's own checks, after the flow has built the GDS of each.
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
jobs=${SIGNOFF_JOBS:-4}
top_jobs=${SIGNOFF_TOP_JOBS:-8}
# SIGNOFF_ARGS=--record writes each level's figures to runs/signoff.csv.
extra=(${SIGNOFF_ARGS:-})
failures=()

run() {
  local name=$1
  shift
  echo "=== $name"
  "$@" || failures+=("$name")
}

# PARTITIONS, THEN THE TOP
# The top's levels check reads the partitions' reports, so they run first.
signoff run signoff/mre_slice.toml -j "$jobs" "${extra[@]}" --out build/signoff/mre_slice > build/signoff-mre_slice.log 2>&1 &
signoff run signoff/mre_lookup.toml -j "$jobs" "${extra[@]}" --out build/signoff/mre_lookup > build/signoff-mre_lookup.log 2>&1
wait
signoff run signoff/mre_top.toml -j "$top_jobs" "${extra[@]}" --out build/signoff/mre_top > build/signoff-mre_top.log 2>&1
for level in mre_slice mre_lookup mre_top; do
  tail -n 1 build/signoff-$level.log
  verdict=$(python3 -c "import json; print(json.load(open('build/signoff/$level/report.json'))['verdict'])" 2>/dev/null)
  [ "$verdict" = "PASS" ] || failures+=("signoff-$level:${verdict:-no report}")
done

# OWN CHECKS
run checks make --no-print-directory -k checks
run scan make --no-print-directory SIM_STAGE=6_final check-scan
run xreset make --no-print-directory check-xreset

echo
if [ ${#failures[@]} -eq 0 ]; then
  echo "signoff: every level and every own check passed"
else
  echo "signoff: not passed: ${failures[*]}"
  exit 1
fi
